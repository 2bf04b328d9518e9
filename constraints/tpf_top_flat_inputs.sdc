# Flow constraints of the top's second ECO pass (flow/tpf_top/eco_second.tcl):
# the flow's own constraints, with the functional input budgets counted from
# the clock arrival that flat timing through the hierarchy sees.
#
# The input budgets count from the mean clock arrival at the registers
# (Requirements, 6. Targets: 365 ps at the projection unit, 500 ps on the
# fabric links). At the top alone the slices are macros, so the mean takes
# the top's own registers only; flat, it takes the slices' registers too,
# and the chip balances its tree to that flat insertion delay
# (doc/integration.rst, Clocks). On the release top (runs top_release_3 and
# slice_release_2, slow corner) the reference register's late arrival was
# 455.0 ps flat against 447.1 ps at the top alone (means 424.1 and 419.0 ps),
# so the inputs came 7.9 ps later flat, and three fab_out_ready paths that
# kept +5.6 ps at the top read -2.3 ps flat. The repair here counts them
# 10 ps later, which keeps 2.1 ps for the drift of the arrivals between runs.
# Outputs and hold only gain from the later flat arrival and are left as
# they are.
source [file join [file dirname [info script]] tpf_top.sdc]

set flat_input_lag 10
set_input_delay {*}$core -max [expr {365 + $flat_input_lag}] $projection_inputs
set_input_delay {*}$core -max [expr {500 + $flat_input_lag}] $fabric_inputs
