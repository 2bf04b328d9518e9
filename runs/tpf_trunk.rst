Clock trunk rule, fourth attempt
================================

The rules report counts every wire of a clock trunk net that lies off the
trunk layers (M5 and M6 in the slice, M6 and M7 at the top) and farther than
1 um from every pin of its net. Release 1.0 left 19 such segments (14.2 um)
in the slice and 246 (357.1 um) at the top (own_release_2). The three earlier
attempts changed how the nets were routed. This one changed what detailed
routing is given: the trunk nets are routed first and alone, and in two of
its runs the layers below the trunk layers were closed outside a window
around each trunk pin.

Causes on the release slice
---------------------------

A read of the routed slice of release 1.0 (slice_release_2) by segment gave
three kinds of offender.

- M2 links between two pins of one trunk net that stand 1.0 to 1.4 um apart,
  such as a clock gate's output and the buffer beside it
  (``g_queue[5].u_queue.g_entry[0].entry_clk``, 1.24 um) and two leaf
  buffers side by side (``clknet_4_5_0_clk_regs``, 1.42 um). Detailed
  routing joins such pins on M2 rather than through two via stacks.
- Short M4 jogs where M5 wires meet an M6 wire, 2 to 3 um from any pin. At
  ``clknet_0_g_queue[4].u_queue.g_entry[2].entry_clk`` (22.56, 58.66 um) one
  M5 wire moves two tracks over by a 0.12 um M4 jog, because its via up to
  M6 would stand 48 nm from another via of the net, between the M6 supply
  straps at 57.40 and 59.96 um.
- M2 to M4 pin access wires of 1.1 to 2.2 um beside clock buffer inputs.

Runs
----

Every slice run starts from the global route of release 1.0's slice
(``5_1_grt.odb`` of slice_release_2), or from its tree, whose results the
flow's scripts reproduce (7 clock gates moved, the same summary).

================ ============================================== ======================= =========================
run              trunk pass                                     segments off the layers detailed route
================ ============================================== ======================= =========================
slice_release_2  none (release 1.0)                             19 after route and at   28 min 49 s
                                                                final (14.2 um)
slice_trunk_1    trunk nets first and alone, others held        12 after route          26 min, 0 violations
slice_trunk_2    as slice_trunk_1, with M1 to M4 closed outside 2 after the pass alone  not run
                 windows of 0.3 to 1.0 um around trunk pins
slice_trunk_3    as slice_trunk_2, in four batches              not finished            second batch kept 685
                                                                                        violations
slice_dev_1      as slice_trunk_2 (at most 0.9 um), in the flow not finished            20% of its first iteration
                                                                                        after 45 min
slice_dev_2      as slice_trunk_1, in the flow from the tree    11 after route and at   0 violations
                                                                final (16.7 um)
top_release_4    none (release 1.0)                             363 after route, 246 at 39 min
                                                                final
top_dev_1        as slice_trunk_1, on the top from the tree     401 after route         45 min, after a 10 min pass
================ ============================================== ======================= =========================

The closed layers did what they were meant to in the trunk pass alone: 2
segments were left, one of them the gate and buffer of
``g_queue[5].u_queue.g_entry[0]``, whose windows are joined by the window of
the buffer's own output pin, 0.10 um from its input. Batches that kept nets
with touching windows apart could not be routed, since the first batch's via
stacks took the access room of pins in the later batches' windows. With the
closed layers, the full route that follows ran about 30 times slower
(1 min 20 s to 20% of the first iteration without them), although the pass
had destroyed its obstructions before the route began.

Without closed layers the full route rerouted many trunk nets, and the
offenders of the first and third kinds came back: slice_dev_2 kept both
gate links of ``g_queue[5]``, four pin access wires beside leaf buffers, and
three M4 jogs at junctions. Its other figures:

=================================== ================ =================
quantity                            slice_release_2  slice_dev_2
=================================== ================ =================
setup at SS, final netlist and SPEF +7.21 ps         -2.57 ps
hold at SS                          +26.5 ps         +25.7 ps
clock insertion at SS               278.2 ps         276.9 ps
clock skew at SS                    59.2 ps          58.2 ps
banks ahead of the registers' mean  32.5 to 81.2 ps  34.8 to 84.9 ps
=================================== ================ =================

The setup figures come from one ``sta`` session at SS on each final netlist
and its SPEF with ``constraints/tpf_slice_func.sdc``, which reads +7.21 ps
on release 1.0's slice as its sign-off did. The two paths that miss end at
``u_bank6.u_ram/wd_in[35]`` and ``u_bank5.u_ram/wd_in[26]``. After the
second ECO pass's ``repair_timing`` read +7.13 ps on its estimates, the
pass's new read of the extraction put the first at -0.46 ps.

At the top the trunk wires off their layers lie mostly along the spine,
several um from any pin (148 on M5 and 134 on M4 in top_dev_1), and the
pass did not lower their count. The top's first ECO pass routes every wire
again from new guides in any case.

Result
------

The trunk pass is not part of the flow: it lowered the slice's count from 19
to 11 but broke the slice's setup, and it raised the top's. Its script,
``flow/common/route_trunks.tcl``, stands at commit 708e9cb without the closed
layers and at 8abfc4e with them. Both levels
route as in release 1.0, and the rule stays open (``signoff/pending``,
clock_trunk). The causes left are detailed routing's own choices once the
signal nets are present: M2 links between two pins of a trunk net that
stand 1.0 to 1.4 um apart, jogs at M5 and M6 junctions between supply
straps, and at the top the M6 and M7 room along the spine. Sign-off was not
run on the slice or the top of the trunk pass.
