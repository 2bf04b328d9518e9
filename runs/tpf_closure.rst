Closure on the outlines of RTL freeze
=====================================

This pass rebuilt the slice on the outline of RTL freeze (doc/plan.rst)
with its RTL findings settled, a tree of SLVT buffers that starts beside the
clock pin, and a new floorplan of the top with the side ports buffered
beside their pins. The slice was routed (run slice_freeze_1). The top was
placed and routed globally only as trials in scratch folders, on the placed
and then the routed slice's views (runs top_trial_1 and top_trial_2), since
the slice's detailed routing and ECO took 2.5 hours of the pass. Runs
before it are top_signoff_5 (``runs/tpf_top_spine.rst``) and
slice_signoff_2 (``runs/tpf_slice_route.rst``).

Slice RTL findings
------------------

``st_busy`` drove nothing at the top, and neither the requirements nor
"Interface of tpf_slice" give it a function, so it was removed with the ops
unit's ``busy`` and the input FIFOs' ``empty`` outputs, which only fed it
(commit b2bef23). The three control survivors that changed only ``st_busy``
went with it.

The two slice survivors that had not been analysed are caught by new
directed runs (``runs/function.rst``). The SEAM case was a hazard of the
mutant and not of the RTL: the slice takes no beat in the cycle after a
SEAM beat, which "Interface of tpf_slice" (Ops) now states. The slice's own
draw (``--only mutants``, folder smut3, commit 66ec423) then caught all 30
mutants and 18 of 20 in control logic. Of its two control survivors, the
lost reset of ``slot_gen`` is caught by the longer ``churn`` run (commit
d88e2bf, shown on a mutant made by hand), and ``s5_result_port`` stuck at 1
is still a survivor.

======================================== ====================== ======================================
figure                                   before                 after
======================================== ====================== ======================================
bench runs                               8 runs, 12 items       12 runs, 16 items (tb-bench2)
slice mutants, all                       28 of 30               30 of 30 (smut3)
slice mutants, control                   15 of 20               18 of 20 (smut3), 19 with churn by hand
======================================== ====================== ======================================

The check also prints that the slice's own bench (``designs/tpf_slice.json``,
one run) catches 56.7% of the draw alone, and that only the own bench counts
at a release. The top's bench reaches the slice through ``[[extra_bench]]``.

Slice outline
-------------

The slice's core is 137.484 x 137.43 um and its die 139.644 x 139.616 um
(19,497 um2, goal at most 19,550). Placement put 53.3% of the core in
cells, taps and banks (padded density 35.9%), and the routed slice measures
56.2% (padded 40.0%), so the core sized from the routed area of the first
pass lands on its target.

======================================== ====================== ======================
figure                                   slice_signoff_2        slice_freeze_1, routed
======================================== ====================== ======================
die                                      136.188 x 136.352 um   139.644 x 139.616 um
utilization, routed                      58.8%                  56.2%
standard cells, routed                   36,043                 36,580
hold buffers                             5.73% of cell area     6.65% (4,486)
SLVT share                               10.7%                  13.1%
clock trunk segments off M5 and M6       69 (98.6 um)           27 (16.5 um)
reserved-track signal wire, padding      0, 0                   0, 0
detailed route                           0 violations           0 violations, 1 h 31 min
======================================== ====================== ======================

The routed figures are from ``scripts/check_routed.tcl`` on ``5_route.odb``,
before the ECO. After the ECO (``runs/own_checks_slice_freeze_1.txt``) the
slice measures the same utilization, hold buffers and SLVT share, and 49
trunk segments (47.3 um) off M5 and M6, since the ECO's detailed route
passes over the whole slice.
Detailed routing took 1 h 31 min on eight threads, with 12,519 violations
after its first pass, while other runs shared the machine. Its cause was not
looked into.

Slice clock tree
----------------

The tree is built of SLVT buffers and starts at a BUFx12f beside the clock
pin (``FLW-0967 clock port buffer at 138.6 69.8 um``). After the tree::

    [INFO FLW-0961] free registers' mean clock arrival 313.2 ps, macro target 273.2 ps
    [INFO FLW-0962] u_bank0.u_ram/clk at 277.5 ps, 35.7 ps ahead of the mean
    [INFO FLW-0964] registers: 4144, clock arrival 256.0 to 331.5 ps, mean 301.6
    [INFO FLW-0965] macros: 8, clock arrival 267.6 to 279.1 ps

Estimated at placement, the latest register is clocked 331.5 ps after the
clock pin, and the banks lead the free registers by 34.1 to 45.6 ps. Against
all registers, gated ones included, they lead by only 22.5 to 34.0 ps. The
fix (aim at all registers) was written but taken back out, since a change to
``clock_balance.tcl`` restarts the slice from its tree, and it waits for the
next slice build. On the routed slice with its SPEF::

    pass  insertion/max  289.2 ps at g_queue[2].u_queue.g_entry[2].data_q[57]$_DFF_P_/CLK (at most 350)
    pass  skew  67.6 ps over the registers, between g_queue[2].u_queue.g_entry[2].data_q[57]$_DFF_P_/CLK and u_ops.read_word_q[79]$_DFF_P_/CLK (at most 80)
    info  macros/lead  -10.6 to 48.3 ps ahead of the registers' mean of 266.5 ps

======================================== ====================== ======================
figure                                   slice_signoff_2        slice_freeze_1
======================================== ====================== ======================
insertion at SS, with the port           372.5 ps (29.7 port)   298.8 ps (9.6 port)
insertion at FF                          192.0 ps               188.0 ps
skew over the registers, SS and FF       70.6 ps, 40.2 ps       67.6 ps, 48.9 ps
banks ahead of the registers, SS         26.5 to 78.7 ps        -10.6 to 48.3 ps
banks ahead of the registers, FF         20.4 to 39.3 ps        -22.0 to 29.4 ps
======================================== ====================== ======================

The insertion delay now meets its limit with the port. The bank lead is
worse after routing than its estimate at the tree, and still misses the
plan's 30 to 50 ps.

Every tree net was a clock net already (``FLW-0976 629 clock tree nets, 0
of them given the clock type``), so typing the nets did not reduce the
trunk segments. The guides keep trunk nets on M5 and M6 away from their
pins (``delaynet_8_clk`` has only a 6.84 um M6 guide between its two pin
cells), and detailed routing still leaves them on M2 to M4 near pins. The
new offenders include ``clk``: the port buffer stands inside the core, more
than 1 um from the M4 pin, so the port net's M4 wire lies outside the pin
allowance. The fix is a clock pin on M6.

ECO order
---------

The ECO was rewritten to open the incremental global route only after the
repair, with the changed nets' wires removed and each net reconnected to
mark it for the router, because the old order had stopped on the routed top
with GRT-0703. On the routed slice it repaired the 4 setup misses and 5
slews (``worst slack max -0.99`` to ``13.82``, 10 cells, 24 nets) and then,
after 58 min 50 s of detailed routing::

    [ERROR FLW-0984] unrouted nets after the ECO

The reconnected nets were not all given guides. The ECO is back in its old
order (commit 93ff289), with which the slice had passed before. In that
order it repaired 10 cells on the routed slice again (17 nets), and its
detailed route ended with 0 violations. The top's GRT-0703 stays open,
since the top was not routed in this pass.

Top floorplan and port rows
---------------------------

The top's die is 375.246 x 298.62 um (112,056 um2, goal at most 112,400).
Port rows in the side margins, 32 um either side of the channel's middle,
hold each side port's buffer beside its pin. In run top_trial_1 (the
placed slice's views, scratch folder ``topfp``) the floorplan check was
first run on the resized database before legalization, where it failed as
it should::

    FAIL  margins/plain  158 cells beside the slices, outside the spine and the channels, other than 1423 port buffers and taps
    FAIL  ports/beside  111 side ports with their buffer within 5 um of the edge and 3 um of the pin, 483 without; fab_in_data[0], ...

and on the placed database it passed::

    pass  margins/plain  0 cells beside the slices, outside the spine and the channels, other than 1535 port buffers and taps
    pass  ports/beside  591 side ports with their buffer within 5 um of the edge and 3 um of the pin, 0 without

The first placement stopped in the placer's row check, because every fixed
cell under a placement blockage fails it (DPL-0004 on 1,535 cells). The
blockages now give way to an exclusive region of the port buffers before
detailed placement.

At placement with ideal clocks, the worst fabric input path has +16.3 ps
(``fab_in_data[33]`` through its BUFx4 at the pin, 123 ps of slew at the
spine, into ``u_link.u_in_buffer``), where top_signoff_5 had -77.7 ps after
routing. The fabric outputs and ``fab_out_ready`` are still short before
repair: ``fab_out_data[47]`` -154.0 ps, with an INVx1 in the spine driving
the 30 fF wire to the pin (472 ps of slew), and ``fab_out_ready`` into the
128 load enables of ``u_link.u_out_buffer`` -156.9 ps.

Top trial on the routed slice
-----------------------------

Run top_trial_2 placed the top of commit 811a219 on the views of the routed
slice (before its ECO) in a scratch folder and ran the tree and global route
with repair. The first try stopped in repair after global routing, because
the port buffers were then dont_touch::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output697/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net6876

The port buffers are now placed, not fixed, inside their region, and the
second try ran through. The tree could not hang the slices on their target::

    [INFO FLW-0969] 0 root buffers, free registers' mean arrival 378.0 ps
    [INFO FLW-0961] free registers' mean clock arrival 378.0 ps, macro target 117.2 ps
    [INFO FLW-0962] u_slice_ne/clk at 202.8 ps, 175.2 ps ahead of the mean
    [INFO FLW-0962] u_slice_sw/clk at 134.6 ps, 243.5 ps ahead of the mean

The slice's registers are 260.8 ps behind its clock pin, and the top's tree
is already 378 ps deep at its own registers, so each slice pin must be
clocked about 117 ps after the root. No net of the register tree near the
north slices is that early, and the north slices were hung 86 to 92 ps
late, which puts their registers behind the top's by about that much. The
fix is a buffered branch of its own from the root to each slice pin, sized
for the target, in place of a pick among the register tree's nets.

After repair on the global routes (0 overflow, 585,502 um) the worst setup
was -177.8 ps (TNS -25.0 ns) and hold +11.6 ps, against -67.6 ps in
top_layout_4. With placement parasitics on that database the classes were:

======================================== ======================
path group                               worst setup
======================================== ======================
``fab_out_ready`` into ``u_out_buffer``  -142.4 ps
``fab_in_data`` into ``u_in_buffer``     -87.8 ps
``fab_out_data`` outputs                 -32.3 ps
projection inputs into the crossbar      -31.8 ps
======================================== ======================

The buffers beside the pins fix the slew on the port nets, but not the
fabric budgets. ``fab_out_ready`` loads 128 data registers of the link's
output buffer through 140 um of wire, and the input buffer's registers
stand at the spine's edge. The next fix is to place the link's port
registers (``u_link.u_in_buffer`` and ``u_link.u_out_buffer``) in the port
rows, as the floorplan allows, so that the 500 ps budgets cover only the
pin-side wire.

Flow constraints
----------------

In the flow's SDC, ``scan_en`` paths into ``csr_clk`` registers are now
bounded by the shift period (9,999 ps), as into ``clk`` registers, in place
of the one-period bound between the clocks. On the placed top of
top_trial_1 the worst such path (into ``u_csr_port.csr_rdata[25]``) shows
the 9,999 ps ``max_delay``. Neither sign-off mode times these paths, since
``scan_en`` is a constant in both.

Review
------

The port rows and the clock structure were reviewed by working cases
through them (doc/design_review.rst, Third review). Two probes on the placed
top of top_trial_1 showed that repair resized fixed port buffers in place,
which stopped legalization (DPL-0033). The port buffers are now dont_touch,
and the ECO skips dont_touch nets and legalizes with the level's
displacement limit.

Slice sign-off
--------------

Run slice_signoff_3 judged the routed slice of slice_freeze_1
(``runs/tpf_slice_signoff.txt``)::

    SIGNOFF FAIL tpf_slice (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

======================================== ====================== ======================
figure                                   slice_signoff_2        slice_signoff_3
======================================== ====================== ======================
setup, func, SS / TT / FF                +5.6 / +197.9 / +261.2 +14.2 / +168.9 / +217.6 ps
hold, SS / TT / FF                       +20.4 / +9.6 / +5.8    +16.7 / +10.8 / +4.8 ps
IR drop                                  0.61% VDD              0.76%
mutants, all and control                 28 of 30, 15 of 20     30 of 30, 19 of 20
slew over 0.32 ns                        0 pins                 29 pins at SS (0.364 ns)
die area                                 18,570 um2             19,497 um2
======================================== ====================== ======================

The slew misses sit on nets such as ``net6189``, a BUFx10 that drives 65
loads spread over about 40 um (62 fF). The ECO's repair found 5 slew misses
on the routed slice before its own detailed route and left these, and the
cause was not looked into further. The record check fails on the core and
die areas of the new outline, since the run was not repeated with
``--record``.

Not run in this pass
--------------------

The top was not built in ``build/``, so there is no routed top, no top
sign-off and no flat timing on the new outlines. The own checks of the top
(flat timing and skew, hold buffers, clock trunk) and the fabric, clock and
hold classes therefore have no new figures beyond the trials above.
