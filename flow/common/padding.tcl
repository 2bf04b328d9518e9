source $::env(TPF_ROOT)/flow/common/procs.tcl

# cells with five or more signal pins keep one site free on each side, as the
# product's rules require. The padding lives only in this session, so every
# step that legalizes sources this file.
set padded [tpf_padded_masters 5]
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 950 "placement padding on [llength $padded] masters"
