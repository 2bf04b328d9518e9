# klayout -zz -r scripts/picture.py -rd design=DEF -rd lefs="LEF ..." -rd png=PNG
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# cell rails, macros (their M3 obstruction), pins and upper supply straps
shown = {"OUTLINE": (0x8080ff, 0x303060), "M1": (0x707070, None), "M3": (0x4060c0, 0x203060), "M6": (0xd0a000, None), "M7": (0x40c040, None), "M4": (0xff6060, None)}
layout = view.cellview(0).layout()
view.clear_layers()
for layer in layout.layer_infos():
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layer.layer
    properties.source_datatype = layer.datatype
    properties.source_name = layer.name
    name = layer.name.split(".")[0] if layer.name else ""
    colours = shown.get(name)
    properties.visible = colours is not None and (name == "OUTLINE" or layer.datatype == 0 or "PIN" in layer.name)
    if colours:
        properties.frame_color = colours[0]
        properties.fill_color = colours[1] if colours[1] is not None else colours[0]
        properties.dither_pattern = 1 if colours[1] is not None else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 1200)
