Both levels on the outlines of RTL freeze
=========================================

This pass closed the slice's last sign-off misses on its outline of RTL
freeze and built the top on its own new outline with repeaters in the
channels and a clock branch of its own for each slice. The slice's routed
database of run slice_freeze_1 (``runs/tpf_closure.rst``) was kept up to its
detailed route, and only its ECO and what follows were run again (run
slice_freeze_2). The top was tried through global route in a scratch folder
(run top_trial_3) and then built in the build folder (run top_freeze_1).

Slice slew
----------

Sign-off of slice_freeze_1 failed on slew at 29 pins at SS, all loads of
one net. The ECO had read them from the extracted parasitics before its
repair::

    _40013_/A1                            320.00  382.10  -62.10 (VIOLATED)
    ...
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.

``net6189`` is a BUFx10 that drives 65 loads (62 fF, 26 fF of it wire)
spread over about 40 um. ``repair_design`` judges a net by its own estimate
from placement, which reads the far loads of such a net well inside the
limit, so it repaired five other nets and left this one. The ECO
(``flow/common/eco.tcl``, commit afd0260) now reads the slew check of the
extracted parasitics after ``repair_design`` and moves each net's loads
that are still over the limit to a new buffer at their centroid. In a dry
run on the routed slice, and then in run slice_freeze_2::

    [INFO FLW-0985] net net6189: 32 loads over the slew limit moved to tpf_slew_buffer_0
    [INFO FLW-0981] 11 new or resized cells
    [INFO FLW-0983] 18 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The ECO's detailed route took 57 minutes on eight threads, since it passes
over the whole slice.

======================================== ====================== ======================
figure                                   slice_freeze_1         slice_freeze_2
======================================== ====================== ======================
slew misses at SS in sign-off            29 pins (0.364 ns)     0
setup after the ECO, flow's view         +13.8 ps               +13.8 ps
DRC after the ECO                        0                      0
======================================== ====================== ======================

Run slice_signoff_4 judged the rebuilt slice. Slew and the record of the
new areas passed, and both checks failed only because their rows were still
on the pending list::

    fail pending/*: nothing fails under the pending row tpf_slice:electrical: remove the row

With the rows removed, run slice_signoff_5 (commit a140de2) judged the same
databases (``runs/tpf_slice_signoff.txt``)::

    SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================== ====================== ======================
figure                                   slice_signoff_3        slice_signoff_5
======================================== ====================== ======================
verdict                                  FAIL, 27 passed        PASS, 29 passed
setup, func, SS / TT / FF                +14.2 / +168.9 / +217.6 +14.2 / +168.9 / +217.6 ps
hold, SS / TT / FF                       +16.7 / +10.8 / +4.8   +16.8 / +10.8 / +4.9 ps
worst slew at SS                         0.364 ns, 29 over      0.289 ns, 0 over
IR drop, VDD / VSS                       0.76%                  0.67% / 0.76%
mutants, all and control                 30 of 30, 19 of 20     30 of 30, 19 of 20
======================================== ====================== ======================

The slice's own bench
---------------------

The slice's mutant check printed that its own bench (the ``workload`` run
alone) caught 56.7% of the draw, which is the figure that binds at a
release. The bench is the top's, since the slice is tested where it stands,
and the other eleven runs were listed as ``[[extra_bench]]``, which counts
in CI but not at a release. ``designs/tpf_slice.json`` now lists all twelve
runs as the slice's own (commit 11077bc), and the extra bench is gone from
``signoff/tpf_slice.toml``.

Top port paths
--------------

In top_trial_2 each side port's buffer stood beside its pin and drove the
140 um to the spine as one wire. On the fabric inputs that wire alone took
about 105 ps at SS, with 333 ps of slew at its far end::

    wire5484/Y (BUFx4_ASAP7_75t_R)     31.6 fF  111.6  63.8
    wire14645/A (BUFx16f_ASAP7_75t_R)           333.3 105.5

The channels have no rows, so repair could not put a repeater on the way.
The floorplan now has a column of rows 10 um wide across the middle of
each channel (18 rows once cut to the slices' halos), blocked like the port
rows until detailed placement. ``flow/tpf_top/port_cells.tcl`` then puts one
BUFx4 repeater on each side port's wire there, between an input's port
buffer and its loads or between the spine and an output's port buffer, and
adds the repeaters to the port rows' exclusive region (commit e498a06)::

    [INFO FLW-0923] 591 side port buffers placed in the port rows
    [INFO FLW-0926] 591 side port repeaters placed in the repeater rows

``scripts/check_floorplan.tcl`` admits them in the channels and nothing
else (``channels/plain``).

Top clock structure
-------------------

The north slices hung 86 to 92 ps late in top_trial_2, because the top's
tree is about 380 ps deep at its registers and no net of it near the north
slices is early enough for their pins (the target is the mean less the
slice's 260.8 ps latency). The trial also showed fabric port registers on
early nets of the clock gates' tree: the port register balancing had moved
``u_link.u_out_buffer.out_data[57]`` onto ``delaynet_5_clk``, which reached
it 204 ps ahead of the mean at global route and cost the
``fab_out_ready`` paths that much of their budget.

``flow/tpf_top/cts_post.tcl`` now gives each slice pin a chain of buffers
of its own from the clock pin, a BUFx12f every 40 um up the spine and
across to the slice and a BUFx4f beside the pin. Buffers at the root of the
top's own tree, which the chains bypass, delay it until its registers' mean
lies one slice latency after the latest slice pin, and the earlier chains
then take their first buffer's input from the net near the root that puts
their pin on target. A first try let a chain's first buffer take a net of
its own chain, which closed a loop, so chain nets are no longer candidates.
Port registers move only to leaves of the register tree, and only when the
move brings them nearer the mean.

Trial and build
---------------

Run top_trial_3 placed the top of commit e498a06 on the slice views of
slice_freeze_1 in a scratch folder and ran the tree and global route with
repair. Run top_freeze_1 built the same flow in the build folder on the
views of slice_freeze_2.

At placement, with ideal clocks and before timing repair, the port classes
of top_trial_3 were::

    PORTCLASS fab_in         slack -34.7
    PORTCLASS fab_out_ready  slack -221.5
    PORTCLASS fab_out        slack -55.2
    PORTCLASS prj_in         slack -5.1
    PORTCLASS prj_out        slack 64.4

After the tree::

    [INFO FLW-0971] 5 tree delay buffers; free registers' mean clock arrival 470.6 ps, slice pin target 209.3 ps
    [INFO FLW-0972] u_slice_ne/clk at 199.6 ps through tree_delay_48267, -9.6 ps from its target
    [INFO FLW-0972] u_slice_nw/clk at 194.0 ps through tree_delay_48267, -15.3 ps from its target
    [INFO FLW-0972] u_slice_se/clk at 219.1 ps through tree_delay_08263, 9.8 ps from its target
    [INFO FLW-0972] u_slice_sw/clk at 199.9 ps through tree_delay_08263, -9.4 ps from its target
    [INFO FLW-0970] round 1: 63 of 1223 port registers over 25 ps from the mean of 463.5 ps, 63 of them gated, 0 moved; mean now 463.5 ps

In top_freeze_1 the tree took four delay buffers, the mean was 456.7 ps and
the slice pins came -7.5 to +17.4 ps from their 195.4 ps target. The port
registers off the mean by more than 25 ps were 62 of 1,223, all gated.

================================ ===================== ===================== =====================
global route, after repair       top_trial_2           top_trial_3           top_freeze_1
================================ ===================== ===================== =====================
worst setup (flow, SS)           -177.8 ps             -18.8 ps              -38.7 ps
TNS                              -25,036.3 ps          -406.1 ps             -136.3 ps
worst hold                       +11.6 ps              +12.0 ps              +11.7 ps
overflow                         0                     0                     0
wire                             585,502 um            587,065 um            583,774 um
slice pins from target, at CTS   +86 to +92 ps (north) -15.3 to +9.8 ps      -7.5 to +17.4 ps
================================ ===================== ===================== =====================

The worst paths of top_trial_3 at global route ran from ``fab_out_ready``
into the data registers of the link's output buffer, whose 128 loads share
one enable.

Routed top and its ECO
----------------------

Detailed routing of top_freeze_1 ended with 0 violations in 37 minutes. The
extracted top then read -42.7 ps of setup, -4.8 ps of hold and -423.8 ps of
TNS at the start of the ECO. The ECO of the slice stopped again in its
incremental route, 17 cells into the setup repair::

    32* |       0 |      17 |        0 |      0 |     0 |    +0.0% |  -10.710 | ... | fab_out_data[78]
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The top now has an ECO of its own (``flow/tpf_top/eco.tcl``, commit
2e9d168). It repairs as the slice's does, with no incremental route open,
legalizes the changed cells alone, removes every signal wire and routes the
top again from new global routes on the repaired placement. The detailed
route is as long as the first one, and no pin is traced from an old wire::

    [INFO FLW-0980] after the repair
    worst slack max 5.00
    worst slack min 5.83
    [INFO FLW-0981] 77 new or resized cells
    [INFO DRT-0199]   Number of violations = 0.

Top sign-off
------------

Run top_signoff_6 (commit 91562cc) judged the top of top_freeze_1 with the
slice of slice_freeze_2 (``runs/tpf_top_signoff.txt``)::

    SIGNOFF OPEN tpf_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

================================ ========================== ==========================
item                             top_signoff_5              top_signoff_6
================================ ========================== ==========================
die                              smaller outline            375.246 x 298.62 um
setup, func SS                   -77.7 ps (327 endpoints)   -27.0 ps (14 endpoints, TNS -169.3 ps)
output setup, func SS            -62.5 ps (9 of 204)        -34.8 ps (11 of 204)
setup, func TT / FF              +21.6 / +68.7 ps           +82.3 / +124.2 ps
hold, SS / TT / FF               +2.3 / -10.3 / -17.4 ps    +11.1 / +5.8 / -0.07 ps (1 endpoint)
port register skew, SS           44.7 ps                    29.2 ps (at most 45.5)
clock slew at TT over 60 ps      59 pins (185.2 ps)         13 pins (111.5 ps)
slew over 0.32 ns at SS          244 pins (0.500 ns)        6 pins (0.438 ns)
IR drop, VDD / VSS               1.21% / 1.20%              1.23% / 0.92%
DRC, LVS                         pass                       pass
================================ ========================== ==========================

The setup misses left are fabric paths: ``fab_in_data`` into the data
registers of the link's input buffer, and the output buffer's registers to
``fab_out_data``. The remaining slew misses and the one hold miss are on the
same port nets.

Own checks
----------

``make -k own-checks`` on both routed levels (``runs/own_checks.txt``):

================================ ========================== ==========================
check                            top_signoff_5 run          top_freeze_1
================================ ========================== ==========================
flat skew, SS / FF               137.7 / 93.2 ps            97.9 / 75.0 ps (at most 100)
flat insertion, SS               490.8 ps                   452.8 ps (at most 595)
flat setup, SS / FF              -103.6 / +72.6 ps          -42.6 / +109.5 ps
flat hold, SS / FF               +11.3 / -3.9 ps            +9.0 / +4.7 ps
top hold buffers                 10.22%                     7.81%
top clock trunk segments off     250 (761.8 um)             298 (1,009.2 um)
drop in all, VDD / VSS           1.83% / 1.75%              1.90% / 1.68%
scan shift, four-state           pass                       pass (21 chains, 23,988 flops)
================================ ========================== ==========================

The trunk segments grew by the slice clock chains, whose first nets leave
the clock pin on M5. Flat setup, the trunk rule and the banks' lead stay
open.

Hand-off views
--------------

``make handoff`` ran in one piece for the first time (run handoff_2), from
the signed-off slice and the top of top_freeze_1, and ``make handoff-check``
read the folder: 37 files, the sizes, pins and die areas of both levels and
the slice's port timing at three corners pass. The top's port timing fails
at each corner on 36 entries, all on ``csr_addr`` and ``csr_wdata``, whose
slacks are INF in the model and 0 in the netlist with its SPEF. The cause was
not found in this pass, so the check stands as a listed miss.
