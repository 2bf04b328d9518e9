tpf_top with every cell in the spine
====================================

The third pass over the top (run top_layout_4, commits 3e6f487 and
703cf23) started from the sign-off of the second (run top_signoff_3), in
which global routing had left 467 cells over capacity and added about
1.1 ns to the worst setup path. It used the slice of run slice_signoff_2
through its views.

Cells in the side margins
-------------------------

The worst path at sign-off came in on the west edge::

     1   80.5451    0.2916    0.4272    1.2173 ^ prj_upd_data[111] (in)
     1    1.5503    0.0575    0.1922    1.4095 ^ hold14416/Y (BUFx2_ASAP7_75t_R)
     ...
     2   89.3934    0.5875    0.0936    1.5758 ^ input259/Y (BUFx2_ASAP7_75t_L)
     1    1.2071    0.1723    0.4395    2.0153 v _35433_/Y (NAND2x1_ASAP7_75t_R)

The port stands at (0, 159.0) um and its first hold buffer at (1.2, 177.7)
um, yet the port net carried 80.5 fF, about 400 um of wire. The rows of the
3.9 um margin between the die edge and the west slices held 1,680 cells
(175 port buffers, 906 hold buffers and 578 others, the first logic on the
projection inputs), and the east margin 1,900. Their nets had only the
margin's few vertical tracks and detoured over the slices on M7. Every row
now keeps only its part in the spine (``flow/tpf_top/floorplan.tcl``), and
``scripts/check_floorplan.tcl`` fails on a cell beside the slices
(``margins/plain``). Port nets cross the channels and the slices' reserved
M6 tracks as single wires. The global placer leaves about 500 cells over
the slices, which detailed placement moves to the spine in about eleven
minutes.

Grid
----

The top's drop of 4.09% on VDD in run top_signoff_3 was over the slices.
Sign-off feeds each slice's 54 mW in at the middle of each of its M6 supply
pins, so 30 mA of the 77 mA of slice SE went down one M7 strap, the one
nearest its centre, and the V6 cuts under it (``ir/VDD.current.csv``):

============= ===============
M7 strap x    current
============= ===============
285.3 um      5.7 mA
290.4 um      13.0 mA
295.6 um      29.9 mA
300.7 um      9.3 mA
305.8 um      5.0 mA
============= ===============

M7 straps now come in pairs every 4.096 um (every eight reserved tracks)
rather than every 10.24 um, and the M8 and M9 straps in pairs every 6.4 um
rather than 20 um (``flow/tpf_top/pdn.tcl``).

Synthesis
---------

The rtl check could not pair 131 registers, and the next states of 331
others differed through them. Yosys's FSM pass had recoded ``flow``,
``slot_command`` and ``lookup_code`` of the allocator in one-hot
(``u_alloc.flow[2]`` and ``u_alloc.flow[3]`` stood only in the netlist). The
top is now synthesized with ``-nofsm``. Two registers, ``seq_cmd_live`` and
``u_sequencer.live``, are only ever loaded with 1 and have no reset, so
synthesis replaces them by a constant, and they stand under ``[[retimed]]``
in ``signoff/tpf_top.toml`` with that reason.

Clock tree and routing
----------------------

Free port registers more than 25 ps from the registers' mean clock arrival
move to a leaf net within 20 um that corrects them
(``flow/tpf_top/cts_post.tcl``). With the cells in the spine only 71 of
1,221 port registers were that far off, 66 of them on ``csr_clk`` or behind
a clock gate, and 5 moved. With no overflow left, the top's global route
step now repairs slew, setup and hold on the global routes.

=============================== ================== ==================
figure (estimates at SS)        top_layout_3       top_layout_4
=============================== ================== ==================
register clock arrivals         130.9 to 600.1 ps  131.5 to 524.5 ps
tree, before repair             -302.6 / -175.7 ps -209.7 / -71.7 ps
(setup / hold)
hold buffers after the tree     9,396              7,658
tree, after repair              -78.8 / -5.1 ps    -76.6 / +12.0 ps
global route overflow           467                0
global route wire               728,734 um         592,119 um
after global route              -1,180.5 / -44.3   -325.7 / -53.7 ps
after repair on global routes   none               -67.6 / +11.3 ps,
                                                   TNS -9.8 ns
detailed route                  637,263 um,        514,714 um,
                                0 violations       0 violations
=============================== ================== ==================

The repair on the global routes fixed 97 slew misses with 109 buffers, and
its setup repair stopped at -66.7 ps with 396 endpoints left, on the link's
output buffer (``fab_out_ready`` into ``u_link.u_out_buffer.out_data``).
Its hold repair added 870 buffers. The routed top holds 8,528 hold buffers.

Note that the flow's own SDC times ``scan_en`` into the register port's
scan enables under the one-period bound between the clocks, since
``set_max_delay`` takes precedence over the multicycle path that the flow
gives ``scan_en``. Those paths, about -60 ps at the flow's estimate, do not
exist in sign-off's modes, but the flow's repair spends effort on them.

ECO
---

The slice's ECO script (``flow/common/eco.tcl``), run as a ``top-eco``
stage on the routed top, stopped again in the incremental route of its
setup repair, after about 110 iterations at -57.1 ps::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage was not kept, so the top goes from detailed routing to
finishing as before.

Sign-off
--------

Run top_signoff_4 (commit 703cf23) judged the routed top, and run
top_signoff_5 (commit cd336f8, recorded in ``runs/signoff.csv``) the same
databases once the rows of the items that now pass had left
``signoff/pending``: ``SIGNOFF OPEN tpf_top (not signed off): 26 passed;
open: slack, clocks, electrical``.

================================ ===================== =====================
item                             top_signoff_3         top_signoff_5
================================ ===================== =====================
setup, func SS                   -1,098.5 ps (997)     -77.7 ps (327)
setup, func TT and FF            -793.2, -636.8 ps     +21.6, +68.7 ps
output setup, func SS            -261.3 ps             -62.5 ps (9)
hold SS, TT, FF                  -41.8, -43.4, -46.9   +2.3, -10.3, -17.4 ps
slew over the limit, SS          709 pins (1.448 ns)   244 pins (0.500 ns)
capacitance over the limit       3 pins                0
port register skew, SS           98.3 ps               44.7 ps (limit 45.5)
clock slew, TT                   225.4 ps (102 pins)   185.2 ps (59 pins)
drop, VDD and VSS                4.09%, 4.27%          1.21%, 1.20%
rtl                              462 registers differ  pass
routed wire                      637,263 um            514,714 um
================================ ===================== =====================

The remaining slew misses are at the first cell in the spine of side-edge
port nets (``input255/A``, and the ``wire`` buffers that repair put on such
nets), which cross a channel from the edge pins as single wires driven by
the specification's BUFx4 driver. A buffer beside each pin, in rows of the
margin kept for port buffers alone, is the fix that this points to, and it
is not made yet. The setup misses are on the fabric interface
(``fab_in_data`` into the link's input buffer, the link's output buffer to
``fab_out_data``), whose 500 ps budgets leave about 380 ps for the same
crossing and the skid logic.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` ran from a clean checkout of commit 5e7fa73, on eight
cores, while this pass was built in the working build folder (run
clean_signoff_1). It rebuilt both levels from synthesis to GDS, ran the
sign-off command on each and then every own check, in 244.6 minutes:
``SIGNOFF PASS tpf_slice: 28 passed`` and ``SIGNOFF OPEN tpf_top (not signed
off): 24 passed; open: rtl, macros, ir, slack, clocks, electrical``. Its
figures equalled those of runs slice_signoff_2 and top_signoff_3, down to
the flat timing (-1,150.2 ps) and the drop (4.091%). Make failed at the end,
as it should, on the own checks that miss. The ``signoff`` target then ran
the own checks only where the sign-off command had not reported FAIL; it now
runs them in every case and fails if either part does.
