# second ECO pass on the top: the slice's incremental ECO
# (flow/common/eco.tcl), run on the swapped top's extracted parasitics.
# The first pass reroutes every signal wire from new guides, so its changed
# nets are only estimated while it repairs: in run top_release_1 it read
# +1.33 ps on its global routes, and the extracted top read setup -18.37 ps
# and hold -0.51 ps. The SLVT swaps mend setup without new wire, and this
# pass repairs what is left, routing again only the nets that it changes.
# Every repair keeps the existing buffers, as in the first pass, so that the
# side ports' channel wires keep their repeaters.
rename repair_timing tpf_stock_repair_timing
proc repair_timing {args} {
  tpf_stock_repair_timing -skip_buffer_removal {*}$args
}
source $::env(TPF_ROOT)/flow/tpf_top/eco_top_procs.tcl
source $::env(TPF_ROOT)/flow/common/eco.tcl
