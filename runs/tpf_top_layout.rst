tpf_top to GDS
==============

The second pass over the top started from the congestion of the first
(``runs/tpf_top_route.rst``): 3,573 global routing cells over capacity,
nearly all of them over the slices. It used the routed and ECO'd slice of
commit 35667d3 (``runs/tpf_slice_eco.rst``) through its views.

Abstract on M6
--------------

The congestion report of the first pass listed 2,297 cells, and 2,001 of
them had no capacity at all, over the west slices::

    violation type: Horizontal congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (47.8800, 64.4100) - (48.4500, 64.9800) on Layer -

The abstract's M6 obstructions were meant to be the slice's own wires. The
1,851 shapes that ``write_abstract_lef`` gave are merged blocks up to 3.7 um
high, which cover the reserved tracks, and the global router widens every
obstruction of a block by the layer's widest spacing (0.072 um on M6), which
closes a reserved track beside any slice wire. The abstract now writes M6
from the routed wires, one rectangle for each run along a track, and the
top's flow reads the slice without M6 and places those shapes as routing
blockages after its grid (``flow/tpf_top/pdn_post.tcl``). While the grid is
built each slice is covered on M6. The first grid had put 3,314 vias on
pieces of the core's M6 straps between the merged blocks, over the slices.

========================== ============ ============
global routing resources   first pass   second pass
========================== ============ ============
M6                         773,574      996,832
M7                         860,016      1,389,307
cells over capacity, ten   3,573        488
rounds
========================== ============ ============

Channels
--------

The rows crossed the channels between the north and south slices, and the
placer put 3,105 cells there, which the plan keeps for routing. Those rows
now keep only their part in the spine, and ``scripts/check_floorplan.tcl``
fails on any cell in a channel (it reported 3,332 cells, taps included, on
the first pass's placement). The global placer still leaves about 150 cells
over a channel, up to 70 um from a row, so detailed placement may move a
cell up to 1,500 um, which took five minutes. The placed top has no cell in
a channel.

Skid buffers
------------

After the clock tree the worst setup paths ended on the enables of the skid
buffers' clock gates::

    u_link.u_in_buffer.u_tail_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  999.88 1445.54 -445.65 (VIOLATED)
    u_link.u_out_buffer.u_tail_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1133.86 1494.00 -360.14 (VIOLATED)

The enables come from the handshakes, through the link's header decode on
the buffer's own head, and a gate samples its enable at its own clock, here
270 ps, while the registers below it were clocked at 627 ps. The data
registers became enable registers (commit 02953c8). The port valids then
selected 129 and 64 bit loads, at -465 ps, so the loads now follow the
registered ready instead of the valid (commit c4c07c2). Bench, coverage and
mutants passed after each change.

Clock tree
----------

The top's own gate moves (``flow/tpf_top/cts_post.tcl``) were kept: on the
same placement, the tree without them left 2,423 endpoints with hold
violations before repair and the tree with them 1,256. Figures at SS with
placement parasitics, from ``4_1_cts.log`` of the run of commit c4c07c2:

=================================== ==========================
figure                              value
=================================== ==========================
clock gates moved                   121
free registers' mean arrival        440.1 ps
slice clock pins                    164.5 to 249.1 ps (191 to 276 ps ahead, target 295)
lookup ways                         29.7 and 48.0 ps ahead
registers of both clocks            130.9 to 600.1 ps, mean 458.3 ps
before repair                       setup -302.6 ps, hold -175.7 ps
hold endpoints, hold buffers        4,309 and 9,396
after repair, both corners          setup -78.8 ps, hold -5.1 ps
=================================== ==========================

The north slices hang 100 ps short of their lead: near their clock pins the
tree has no net earlier than about 236 ps. The remaining setup misses at
SS are on the fabric interface (``fab_out_ready`` into the output buffer's
loads, ``fab_in_data`` into the input buffer, and the output buffer to
``fab_out_data``, whose registers stand in the east margin and are clocked
at 720 ps) and inside the crossbar lanes.

Global routing
--------------

The stock step's rounds slowed to 90 to 180 s each after the fortieth, and
its incremental route after power recovery stops on any overflow, so the
top routes globally by its own step (``flow/tpf_top/global_route.tcl``)
with forty rounds and leaves the rest to the detailed router.

============== ======================
rounds         cells over capacity
============== ======================
10             183
20             74
30             35
40             12
50             7
============== ======================

The router's last report after forty rounds (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          5482877       1110418           20.25%             4 / 24 / 467
    [INFO GRT-0018] Total wirelength: 728734 um

Repair after global routing
---------------------------

The top goes to detailed routing without repair after global routing.
Estimated from the global routes at SS, the worst setup slack was
-1,180.5 ps, total -158,323.5 ps, and the worst hold slack -44.3 ps, with
465 slew and 4 capacitance misses. Two repairs were tried on the same
clock tree database (run top_layout_2, commits 9b1a35a and bdd1b90):

============================================ ==============================================
try                                          result
============================================ ==============================================
incremental route opened, then               ``repair_design`` in under two minutes;
``repair_design`` and ``repair_timing``      ``repair_timing`` stopped after 475 iterations
                                             at -268.7 ps on an edge usage of 65535
                                             (GRT-0228)
stock order: repairs, then the incremental   ``repair_design`` about 30 minutes, 900 buffers
route around legalization only               on 465 nets; 967 endpoints then missed setup,
                                             worst -1,248.9 ps; ``repair_timing`` at
                                             -1,211.8 ps after 875 iterations, stopped
============================================ ==============================================

In the second try the worst endpoints were the crossbar's skid buffer
outputs (``u_crossbar.g_lane[1].u_skid.out_data``), which the repair did
not move. The slice's ECO stage, run on the routed top in the earlier pass,
stopped in its first incremental route (GRT-0703). The routed top therefore
carries every miss that routing added; they are listed under sign-off
below.

Detailed routing
----------------

Detailed routing ended with no violation after six passes (14,459, 1,968,
1,492, 30, 7, 7, 0) in 19.2 minutes on eight threads: 637,263 um of wire and
487,929 vias. The same database came out of the run of commit 4e65110 and
of run top_layout_3 (commit 167df2f), whose figures are equal.

GDS merge
---------

Sign-off of the first GDS (run top_signoff_1) found the slice not drawn as
in its library and traced no LVS: the flow's merge had drawn every standard
cell twice and joined the two levels' ``VIA_VIA56_2_2_66_58``, whose M5 ends
differ (0.32 and 0.36 um), and the joined via gave 1,589 M6.AUX.3 markers.
``scripts/gds_merge`` (commit c091fe5) keeps the slice's cells as drawn; on
its GDS, DRC and LVS pass (run top_gds_1, then top_signoff_3).

Sign-off
--------

Run top_signoff_3 (commit c091fe5): ``SIGNOFF OPEN tpf_top (not signed off):
23 passed; open: rtl, macros, ir, slack, clocks, electrical``. The items
that fail are in ``runs/tpf_top_signoff.txt`` and, with their causes where
known, in ``signoff/pending``. The project's own checks on the same
databases are in ``runs/own_checks.txt``.
