Port faults mended and the design rebuilt
=========================================

Three faults of the RTL lost or corrupted data at the ports, and the shift
constraints left ``scan_en`` untimed. The RTL and the constraints were
mended together, and both levels are being laid out again (run
clean_signoff_3) rather than patched as an ECO on release 1.0's databases.
The slice is signed off with the mends. The top's sign-off had not ended
when this record was written.

Late updates after a resample
-----------------------------

A downsample freed the resident children other than the first without a
GEN beat, and an upsample sent its parent's GEN only before the last of its
eight reads, or not at all when the last child's set called for another
slot. Every GEN also set the slot live. Updates with a source's handle
therefore passed the slice's check after the source had been chosen, and
were written into a slot that no longer held a brick, or into the parent
after its half-row had been copied.

``tpf_alloc`` now retires every source that was resident before the request
before the request's fills and before its first read: an upsample's parent
once the plan stands, ahead of the evictions, and a downsample's resident
children in the order of their number among the evictions for the other
children (``S_EXEC``). A retire is a GEN beat with the next generation and the live bit cleared (slot command
``SLOT_RETIRE``), except for a downsample's first child, whose slot takes
the parent's generation and stays live. Children filled for a downsample
are retired the same way after their fills, since their slots are freed.
When the last child of an upsample takes its parent's slot, that slot gets
a GEN of its own after the parent's retire. ``seq_cmd_live`` is now a real
control, so the ``[[retimed]]`` entry that took it as a constant 1 is gone.

This record first said that every such source was retired as soon as the
plan stood, ahead of all evictions. For a downsample that was not so: a
late update with the handle of a resident child that leaves its slice's
input FIFO before the child's turn in ``S_EXEC`` is fused into the child
before the child is read, so it is part of the downsampled brick and counted
in ``UPDATE_COUNT``. Nothing is lost. The text was corrected on 2026-12-27,
with no change to the RTL or the runs.

Flush reported done early
-------------------------

``S_FLUSH_FINISH`` cleared ``flushing`` once the sequencer had handed the
last EVICT's 64 beats to the link, while up to two of them still waited in
the link's output skid buffer. CTRL bit 0 now stays 1 until ``fab_out_valid``
is low as well.

Register request after a port reset
-----------------------------------

The port reset returned the register side to idle with ``request_forward``
low, which the core takes as ``csr_req`` low, and the idle state forwarded
the held request again as soon as the reset ended. The register side now
forwards a request only once ``csr_req`` has been low at a ``csr_clk`` edge
since the reset's first edge, the reset's own edges included. A first
version armed the port on ``request_reg``'s reset value in the first cycle
after the reset and still took the held request again (20 of 20 trials of
the bench's new case). That cycle no longer arms it.

Tests
-----

The cases went into existing runs of the bench, since sign-off takes at most
twelve. Each fails on commit 7cc22bb and passes on the mended RTL.

=================== ===================================================== ==============================================
run                 case                                                  on 7cc22bb
=================== ===================================================== ==============================================
``levels``          three children downsampled with their windows         ``DROP_COUNT 4, expected 12``,
                    closed, four late updates with each of their handles  ``UPDATE_COUNT 8, expected 0``
``levels``          an upsample of a level-1 brick among 55 others, one   13 of 14 counted as fused, then the child's
                    late update with its handle every 40 cycles           EVICT differs in 208 voxels
``csr``             five flushes with ``fab_out_ready`` held low at 64,   CTRL reads 0 with 2 and with 1 beats left
                    4, 3, 2 and 1 data beats left of the last EVICT
``transfer``        ``csr_req`` held through ``csr_rst_n``: a CTRL write, ``csr_ack rose without csr_req``, 20 of 20 ID
                    HYST writes, 20 ID reads and 20 THRESH1 writes after  reads and THRESH1 writes wrong
                    them
=================== ===================================================== ==============================================

On the mended RTL (commit 85dc958) the bench passed 16 of 16 items (run
bench_mend_2). The seam run's throughput went from 8.474 to 8.415 voxels a
cycle for the added GEN beats.

``scan_en`` in shift mode
-------------------------

Both shift constraint files held ``scan_en`` at 1 by case analysis, and the
func files at 0, so no sign-off mode timed a path from it. The shift files
now leave it free, so its paths to every scan enable are timed for setup
and hold at the 10 ns shift period. At the top it is also counted against
``csr_clk`` for the scan enables of chain 20, whose hold the crossing's
false path would otherwise take, and both launches are bounded by one shift
period in place of the crossing's 909 ps. ``scripts/scan_shift`` now holds
``scan_en`` at 1 itself, and stops when the shift constraints hold it at 0
(seen once on such a file).

DRT-1231 in the top's ECO passes
--------------------------------

The ECO passes of the top now load ``flow/tpf_top/route_retry.tcl``. When
``detailed_route`` stops on DRT-1231 it takes the wires off the signal nets
of the cells within 2 um of the pin that the log names and routes again; on
a second stop it routes every signal net again from its guide, and a third
stop ends the stage.

The run
-------

Run clean_signoff_3 started from an empty build folder on an idle machine,
at the Makefile's thread counts, in makes of its own:

=============================================== ============= ==================
step                                            commit        ended (UTC)
=============================================== ============= ==================
``make slice-views`` from 21:52                 7cc22bb       22:41
``make top-synth``, ``make top-early``          51f5455       22:20
``make signoff`` (first mends), stopped         51f5455       23:36, in the top's
                                                              detailed route
slice sign-off of that make (slice_signoff_13)  51f5455       23:29, PASS
``make signoff`` again                          85dc958       see below
=============================================== ============= ==================

The first ``make signoff`` was stopped when the bench's new ``transfer``
case showed that the register port still took a held request again, and
the top was started again from synthesis with the mended port. The slice's
stages were reused, since the slice's RTL and flow had not changed.

The second ``make signoff`` ran the slice's sign-off again (run
slice_signoff_14, ``runs/tpf_slice_signoff_14.txt``)::

    SIGNOFF PASS tpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are release 1.0's (setup +7.2 ps at SS, hold +6.4 ps at FF,
54.11 mW, drop 0.74%, 0 DRC violations), with ``scan_en`` now timed in
shift mode: setup +6.42 ns at SS at the scan enable of
``u_ops.u_read_gate``. The run wrote its figures to ``runs/signoff.csv``
(``--record``), where the exceptions went from 3 to 2 and the timed
endpoints from 18,146 to 22,330 with the case analysis gone. The slice's
own checks (own_mend_1, ``runs/own_checks_mend_1.txt``) read as release
1.0's: scan shift and four-state pass, 19 trunk segments off M5 and M6, and
the banks 32.5 to 81.2 ps ahead at SS.

The top (run top_mend_1), stage by stage, with worst setup in the flow's
own view (input budgets from the flat clock mean):

=============================== ========== =====================================
stage                           ended      worst setup, flow's view
=============================== ========== =====================================
placement                       23:53
clock tree                      00:03      -69.73 ps after its repair
global route                    00:16      -40.9 ps after its repair
detailed route                  00:42
first ECO pass                  01:20      -20.60 ps on its global routes
swaps, extracted                01:23      -31.91 ps, 327 cells to SLVT
second ECO pass                 01:38      -31.91 ps, 63 nets routed again
input stage                     stopped    -28.90 ps before it
skew stage                      02:50      -8.32 ps by estimate before its route
hold stage, fast corner alone   03:03      19 hold buffers, hold +3.16 ps at FF
final                           03:05
=============================== ========== =====================================

Every path under -10 ps after the swaps ran from ``fab_out_ready`` to the
registers of the link's output buffer, ``u_link.u_out_buffer.out_data`` and
``tail``. At the top alone, with the sign-off mode's constraints and the
second pass's extraction, ``out_data[2]`` read -17.0 ps at SS. The input's
port buffer, its repeater, two buffers of the repair and four gates take
313 ps from the port, and the register's clock arrives 378.7 ps after the
edge, early by the derate, against 437.4 ps at the reference register. The fabric outputs that those registers drive
kept +17.7 ps, through an RVT port repeater of 114 ps.

The input stage swapped 235 registers to SLVT and moved 5 gates, and its
detailed route stopped on DRT-1231 at the scan input of
``u_link.u_in_buffer.out_data[121]``. The retry (``route_retry.tcl``) did
not find the cell, whose name the log gives with escaped brackets, and took
the wires off all 37,643 signal nets, and the stage was stopped in that
route. The skew stage (``port_skew.tcl``) took its place on the second
pass's result: 251 cells on the fabric output paths and every register of
the output buffer to SLVT, and 35 leaf groups of those registers behind
clock buffers of their own. It met DRT-1231 at the same pin, and its retry again
routed every signal net, in 24 minutes on eight threads, and left 26
violations of the router's rules after 60 iterations: spacing on M3 beside
the supply rails, 7 shorts on M2 and M3, end-of-line keep-outs on M2 and one
cut spacing on V5 (``5_eco_drc.rpt``). On its extraction, an sta session with
the sign-off mode's constraints at SS read setup +2.36 ps at the top alone,
at ``u_link.u_out_buffer.out_data[2]``, and no endpoint below 0.

Trial run top_dev_7 ran the skew stage without the registers' SLVT twins on
a copy of the second pass's result, on four threads in a folder of its own:
-28.90 ps before and -13.71 ps after, by estimate, with TNS from -2,742 to
-275 ps. It was stopped in its detailed route.

The hold stage's detailed route started from the skew stage's 26
violations and ended with none, without DRT-1231. The final top holds
39,309 standard cells (own_mend_1).

Its sign-off (run top_signoff_14, eight jobs) had passed these checks when
this record was written: lock, design, placement, size, structure, grid,
equiv, parasitics, electrical, slack (39 of 39), corners, crossings, lvs,
macros, power and bench (16 of 16). Its timing reports read:

====== ================================ ================================
corner setup, func                      hold, func
====== ================================ ================================
SS     +2.0 ps                          +13.0 ps
TT     +92.1 ps                         +9.1 ps
FF     +134.5 ps                        +3.2 ps
====== ================================ ================================

Drc, coverage, mutants, gate-level runs, drop, clocks and the constraint
checks were still running. The top's own checks (own_mend_1):

* four-state passes, and scan shift passes through 21 chains of 23,993
  flops;
* rules: reserved tracks and padding 0, clock trunk 239 of 6,550 segments
  (363.4 um) off M6 and M7 (release 1.0: 246, 357.1 um), SLVT 14.1%, hold
  buffers 6.93% of cell area (5,597), channels 9.192 um;
* clocks: insertion 468.9 ps and skew 83.9 ps at SS, 295.0 ps and 62.3 ps at
  FF;
* flat timing: setup -11.3 ps at SS (TNS -130.5 ps), +121.1 ps at FF, hold
  +7.7 ps at SS and +3.2 ps at FF. The misses are the paths from
  ``fab_out_ready`` into the output buffer, ``out_data[2]`` the worst, which
  read +2.0 ps at the top alone: flat, the slices' flops move the mean clock
  arrival 13.7 ps later.

What is open
------------

* The end of the top's sign-off, the drop shares, and the hand-off views
  from the new databases.
* Flat setup at SS, -11.3 ps on the paths from ``fab_out_ready``.
* The retry's lookup of the cell that DRT-1231 names, so that it takes the
  wires off the nets beside the pin alone before it routes every net.
* Why the scan input of ``u_link.u_in_buffer.out_data[121]`` loses its
  access point in every detailed route after the second ECO pass, which
  routed it without error.
* The 26 violations that the skew stage's full route left, which the
  detailed routes after it must clear before DRC can pass.
* ``port_skew.tcl`` repeats the legalization and rerouting lines of
  ``flat_inputs.tcl``, which is now outside the chain.
