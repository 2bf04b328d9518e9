source $::env(TPF_ROOT)/flow/common/padding.tcl

# clock trunks
# clock nets above leaf level stay on the two layers of the clock plan.
# Leaf nets, which reach register pins, use the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TPF_CLOCK_LAYERS)

# clock net types
source $::env(TPF_ROOT)/flow/common/clock_balance.tcl
tpf_mark_clock_nets
