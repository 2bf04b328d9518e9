import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb

WIDTH = 800

UNIT_COLOURS = [
    0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2,
    0x17BECF, 0xBCBD22, 0xFFD92F, 0x393B79, 0xA6D854, 0x7F3B08, 0x66C2A5,
]
OTHER_COLOUR = 0xA0A0A0
CLOCK_COLOUR = 0x202020
ROW_COLOUR = 0xE6E6E6
PORT_ROW_COLOUR = 0xF2DDB6
MEMORY_COLOUR = 0x8C96A6
MEMORY_LINE_COLOUR = 0x4A5262
LINE_COLOUR = 0x303030
BACKGROUND = 0xFFFFFF

# share of white mixed into a partition's unit colours
PARTITION_TINT = 0.6

# odb orientation as KLayout rotation and x-axis mirror
ORIENTATIONS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

# nets wider than this (resets, enables, selects) would carry one unit's
# vote into every unit that reads them, so they vote only for the cells
# that nothing else reaches
FANOUT_LIMIT = 24


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)
    if len(parts) == 1:
        return None
    head = re.sub(r"(\[\d+\])+$", "", parts[0])
    return re.sub(r"\d+$", "", head)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"{path} can't be read ({error})")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def lighten(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(channel + (255 - channel) * PARTITION_TINT) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def read_insts(block, path):
    cells = []
    memories = []
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if master.getName().startswith("fakeram"):
                memories.append(inst)
            else:
                partitions.append(inst)
        elif master.isCore() and not master.isFiller() and not master.getType().startswith(PHYSICAL):
            cells.append(inst)
    if not cells:
        fail(f"{path} holds no standard cells")
    unplaced = sum(not cell.isPlaced() for cell in cells)
    if unplaced:
        fail(f"{path} has {unplaced} of {len(cells)} cells not placed")
    return cells, memories, partitions


def spread_units(cells, units, fanout_limit):
    # synthesis names only the registers by their hierarchy, so every other
    # cell takes the unit that most of its neighbours have, working outward
    # from the registers
    index = {cell.getName(): number for number, cell in enumerate(cells)}
    waiting = [number for number in range(len(cells)) if units[number] is None]
    neighbours = {}
    for number in waiting:
        neighbours[number] = []
        for iterm in cells[number].getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            members = net.getITerms()
            if fanout_limit is not None and len(members) > fanout_limit:
                continue
            for member in members:
                other = index.get(member.getInst().getName())
                if other is not None and other != number:
                    neighbours[number].append(other)

    while waiting:
        found = {}
        for number in waiting:
            votes = collections.Counter(units[other] for other in neighbours[number] if units[other] is not None)
            if votes:
                found[number] = votes.most_common(1)[0][0]
        if not found:
            break
        for number, unit in found.items():
            units[number] = unit
        waiting = [number for number in waiting if number not in found]


def assign_units(cells, name):
    # the clock tree builder names its buffers after the nets that they
    # drive, so only a prefix that some register carries counts as a unit
    own = f"{name} itself"
    registers = [cell.getName() for cell in cells if "$_" in cell.getName()]
    known = {unit_of(register) for register in registers} - {None}
    units = []
    for cell in cells:
        unit = unit_of(cell.getName())
        if unit not in known:
            unit = None
        if unit is None and "$_" in cell.getName():
            unit = own
        if unit is None and any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in cell.getITerms()):
            unit = "clock tree"
        units.append(unit)
    spread_units(cells, units, FANOUT_LIMIT)
    spread_units(cells, units, None)
    units = [unit or "other" for unit in units]
    counts = collections.Counter(units)
    extra = (own, "clock tree", "other")
    order = sorted((unit for unit in counts if unit not in extra), key=lambda unit: (-counts[unit], unit))
    order += [unit for unit in extra if unit in counts]
    # colours go by name, so a unit keeps its colour from stage to stage
    colours = {unit: UNIT_COLOURS[number % len(UNIT_COLOURS)] for number, unit in enumerate(sorted(order))}
    colours["clock tree"] = CLOCK_COLOUR
    colours["other"] = OTHER_COLOUR
    return units, counts, order, colours


def box(rect):
    return db.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def placement(inst, die):
    transform = inst.getTransform()
    rotation, mirror = ORIENTATIONS[transform.getOrient()]
    x, y = transform.getOffset()
    # the abstract's origin is the lower left corner of the partition's die
    return db.Trans(rotation, mirror, db.Vector(x, y)) * db.Trans(db.Vector(-die.left, -die.bottom))


def read_partition(path, top_block, partitions):
    block = read_block(path)
    name = block.getName()
    die = box(block.getDieArea())
    dbu = top_block.getDbUnitsPerMicron()
    if block.getDbUnitsPerMicron() != dbu:
        fail(f"{path} has {block.getDbUnitsPerMicron()} units per micron, {top_block.getName()} has {dbu}")

    def size(width, height):
        return f"{width / dbu:.3f} x {height / dbu:.3f} um"

    filled = [
        partition for partition in partitions
        if partition.getMaster().getName() == name
        and (partition.getMaster().getWidth(), partition.getMaster().getHeight()) == (die.width(), die.height())
    ]
    if not filled:
        masters = sorted({partition.getMaster().getName(): partition.getMaster() for partition in partitions}.items())
        found = ", ".join(f"{master_name} {size(master.getWidth(), master.getHeight())}" for master_name, master in masters)
        fail(f"{path} holds {name} on a {size(die.width(), die.height())} die, "
             f"which matches no partition of {top_block.getName()} ({found or 'none'})")
    return block, die, filled


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: picture ODB PNG [PARTITION_ODB]")
    path, png = sys.argv[1], sys.argv[2]
    block = read_block(path)
    name = block.getName()
    cells, memories, partitions = read_insts(block, path)
    units, counts, order, colours = assign_units(cells, name)

    # partition contents
    filled = []
    if len(sys.argv) == 4:
        inner_path = sys.argv[3]
        inner_block, inner_die, filled = read_partition(inner_path, block, partitions)
        inner_name = inner_block.getName()
        inner_cells, inner_memories, _ = read_insts(inner_block, inner_path)
        inner_units, inner_counts, inner_order, inner_colours = assign_units(inner_cells, inner_name)

    # layers
    layout = db.Layout()
    layout.dbu = 1.0 / block.getDbUnitsPerMicron()
    top = layout.create_cell(name)
    styles = []

    def layer(frame, fill):
        styles.append((layout.layer(len(styles), 0), frame, fill))
        return top.shapes(styles[-1][0])

    rows = layer(ROW_COLOUR, ROW_COLOUR)
    port_rows = layer(PORT_ROW_COLOUR, PORT_ROW_COLOUR)
    if filled:
        inner_shapes = {unit: layer(lighten(inner_colours[unit]), lighten(inner_colours[unit])) for unit in inner_order}
    shapes = {unit: layer(colours[unit], colours[unit]) for unit in order}
    memory_shapes = layer(MEMORY_LINE_COLOUR, MEMORY_COLOUR)
    outlines = layer(LINE_COLOUR, None)
    # texts are drawn in the view's text colour, and the layer's own colour
    # only marks each text's origin, so it is the background's
    texts = layer(BACKGROUND, None)

    die = box(block.getDieArea())
    text_size = die.height() // 34

    def text(string, x, y, horizontal=db.HAlign.HAlignLeft, vertical=db.VAlign.VAlignBottom):
        label = db.Text(string, db.Trans(db.Vector(x, y)))
        label.size = text_size
        label.halign = horizontal
        label.valign = vertical
        texts.insert(label)

    # floorplan
    outlines.insert(die)
    core_rows = db.Region()
    side_rows = db.Region()
    for row in block.getRows():
        target = side_rows if row.getName().startswith("port_") else core_rows
        target.insert(box(row.getBBox()))
    rows.insert(core_rows.merged())
    port_rows.insert(side_rows.merged())
    for cell, unit in zip(cells, units):
        shapes[unit].insert(box(cell.getBBox()))
    for memory in memories:
        memory_shapes.insert(box(memory.getBBox()))
    for partition in filled:
        trans = placement(partition, inner_die)
        for cell, unit in zip(inner_cells, inner_units):
            inner_shapes[unit].insert(box(cell.getBBox()).transformed(trans))
        for memory in inner_memories:
            memory_shapes.insert(box(memory.getBBox()).transformed(trans))
    for partition in partitions:
        outline = box(partition.getBBox())
        outlines.insert(outline)
        text(partition.getName(), outline.center().x, outline.center().y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # legend
    step = text_size * 8 // 5
    x = die.right + 2 * step
    y = die.top - step
    entries = [(shapes[unit], f"{unit}  {counts[unit]:,}") for unit in order]
    entries.append((rows, "rows"))
    if not side_rows.is_empty():
        entries.append((port_rows, "port rows"))
    memory_counts = collections.Counter(memory.getMaster().getName() for memory in memories)
    if filled:
        for memory in inner_memories:
            memory_counts[memory.getMaster().getName()] += len(filled)
    for master, count in sorted(memory_counts.items()):
        entries.append((memory_shapes, f"{master}  {count}"))
    if filled:
        entries.append((None, f"{inner_name}, {len(inner_cells):,} cells each"))
        entries += [(inner_shapes[unit], f"{unit}  {inner_counts[unit]:,}") for unit in inner_order]
    text(f"{name}, {len(cells):,} cells", x, y)
    y -= step * 3 // 2
    for target, string in entries:
        if target is None:
            y -= step // 2
            text(string, x, y)
            y -= step * 3 // 2
            continue
        target.insert(db.Box(x, y, x + text_size, y + text_size))
        text(string, x + text_size * 8 // 5, y)
        y -= step
    legend_width = text_size * (2 + max(len(string) for _, string in entries) * 9 // 10)

    # image
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for source, frame, fill in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = source
        node.frame_color = frame
        node.fill_color = fill if fill is not None else frame
        node.dither_pattern = 0 if fill is not None else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{LINE_COLOUR:06x}")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.max_hier()

    bounds = db.Box(die.left, min(die.bottom, y), x + legend_width, die.top).enlarged(step, step)
    height = round(WIDTH * bounds.height() / bounds.width())
    view.save_image_with_options(png, WIDTH, height, 0, 3, 0, bounds.to_dtype(layout.dbu), False)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        fail(f"{png} was not written")
    print(f"picture: {png}: {len(cells)} cells; " + ", ".join(f"{unit} {counts[unit]}" for unit in order))
    if filled:
        print(f"picture: {len(inner_cells)} cells and {len(inner_memories)} banks of {inner_name} in "
              + ", ".join(f"{partition.getName()} {partition.getOrient()}" for partition in filled))


main()
