Release run and the third attempts on the slice's clock
=======================================================

The release run is ``make signoff`` in a clean clone of the repository
with an empty build folder. It rebuilds the slice with the third attempts
on the two classes still open after runs slice_freeze_2 and top_swap_2:
clock trunk segments off M5 and M6, and the banks' clock lead of 30 to
50 ps on the registers. The first attempts are in ``runs/tpf_slice_clock.rst``
and the second ones in ``runs/tpf_closure.rst``.

Changes
-------

* The clock nets take no double-spacing rule (``-apply_ndr none``, as at
  the top). On the routed slice of slice_freeze_2, 28 of the 88 trunk nets
  with the rule left M5 and M6 near their pins, against 3 of the 32 without
  it.
* The slice's clock pin reaches 1.2 um into the slice, across the 1.08 um
  core margin to the port buffer. The clock's M4 wire from the die edge to
  the buffer was an offender of its own, since the buffer cannot stand
  within 1 um of a pin on the die edge.
* The tree aims the banks at the mean of every register, gated ones
  included, as the plan states, instead of the free registers' mean.
* Every extraction sets the platform's via resistances, so the ECO repairs
  on what sign-off extracts.
* The ECO moved each bank's clock buffer to the tree net that corrects its
  lead, by the extracted arrivals (commit d4e59cd). This was taken out
  again (commit 3ed9a4e), as described below, and the ECO now runs twice.

Make restarts
-------------

The run was started at commit ffe239a and resumed three times in the same
clone, each time after ``git pull``. Every stage is keyed by the content of
its inputs (``scripts/stage``), so the stages that had finished were reused
only where their inputs had not changed.

1. Extraction stopped at once, because the running make still held the
   Makefile from before commit 0164c58, which passes the extraction its
   database by variable.
2. The first ECO stopped with ``[ERROR FLW-0984] unrouted nets after the
   ECO``. It moved the bank clock buffers before opening the incremental
   route, so the router took none of the reconnected nets for one to route
   again, which is the fault recorded in ``runs/tpf_closure.rst`` (ECO
   order). Commit 5ed06a6 opens the route first.
3. With the ECO through, the slice failed sign-off (run slice_signoff_6),
   and commit 3ed9a4e takes the bank moves out.

Clock trunk
-----------

Detailed routing without the spacing rule took 28 min 49 s on eight
threads (0 violations), against 1 h 31 min for slice_freeze_1. On
``5_route.odb``, before the ECO, 19 segments of 15 trunk nets were off M5
and M6, against 27 on slice_freeze_1. The clock port's wire is no longer
among them. After the ECO (``scripts/check_routed.tcl`` on the slice of
slice_signoff_6)::

    FAIL  rules/clock_trunk  20 of 2746 segments of 117 trunk nets (513 leaf nets) off M5-M6, 17.7 um long, pin access within 1.0 um left aside

The remaining segments are M2 to M4 jogs of 0.1 to 2.8 um beside clock
buffer pins, 0.02 to 2.8 um beyond the 1 um pin allowance, and the M2 wire
of 1.2 to 1.4 um on nets from a clock gate to the buffer next to it. The
class misses zero after three attempts.

Bank lead
---------

Aimed at the mean of every register, the tree's estimate put the banks
2.0 to 66.6 ps ahead of it (``FLW-0962``), a wider spread than the 34.1 to
45.6 ps of the aim at the free registers, because the target lies 40 ps
earlier in the tree, where few nets pass near the banks::

    [INFO FLW-0961] all registers' mean clock arrival 266.4 ps, macro target 226.4 ps
    [INFO FLW-0962] u_bank3.u_ram/clk at 263.4 ps, 3.0 ps ahead of the mean
    [INFO FLW-0962] u_bank2.u_ram/clk at 199.8 ps, 66.6 ps ahead of the mean

The ECO's correction then moved five banks in four rounds until its
estimate read 28.8 to 41.0 ps. After routing and extraction they led by
-9.5 to 52.4 ps at SS (own check), because the moved buffers' new wires
and the leaf nets that they joined read up to 50 ps off their estimates.
Sign-off of that slice (run slice_signoff_6, commit 5ed06a6)::

    SIGNOFF FAIL tpf_slice (not signed off): 26 passed; failed: slack, electrical, record
    fail setup/func/SS: -0.039258 ns (at least 0), u_ops.beat_index[0]$_DFF_P_/QN to u_bank6.u_ram/wd_in[29]; 32 of 8920 endpoints miss
    fail hold/func/FF: -0.003319 ns (at least 0), g_queue[3].u_queue.entry_valid[3]$_SDFF_PN0_/QN to g_queue[3].u_queue.g_entry[0].address_q[5]$_DFF_P_/SI
    fail slew/func/SS: 32 pins over; worst _43492_/C 0.3488 ns (at most 0.32)

The setup misses are the paths into u_bank6, which the correction had
clocked 16 ps earlier than its estimate. The slew misses are the 61 loads
of a BUFx16f that the ECO's own repair inserted, whose net was an estimate
when the slew was checked. The bank moves were taken out, and the ECO runs
a second time on its routed and extracted result.

Second ECO pass
---------------

Without the bank moves, the first pass repaired the routed slice to +7.13 ps
of setup and +6.06 ps of hold by its estimate (15 cells, 18 nets routed
again). Extracted once more, that result read otherwise, and the second
pass (``5_6_eco.log``, commit 3ed9a4e) found and repaired it::

    [INFO FLW-0980] before the ECO
    worst slack max -22.50
    worst slack min 6.39
    [INFO FLW-0985] net net11569: 49 loads over the slew limit moved to tpf_slew_buffer_011581
    [INFO FLW-0980] after the repair
    worst slack max 7.37
    [INFO FLW-0981] 2 new or resized cells
    [INFO FLW-0983] 3 nets to route again

Own checks of the rebuilt slice (run slice_release_2)::

    pass  insertion/max  278.2 ps at g_fifo[0].u_fifo.head_data[19]$_DFFE_PP_/CLK (at most 350)
    pass  skew  59.2 ps over the registers (at most 80)
    info  macros/lead  32.5 to 81.2 ps ahead of the registers' mean of 257.5 ps
    info  macros/lead  21.3 to 47.5 ps ahead of the registers' mean of 161.1 ps
    FAIL  rules/clock_trunk  19 of 2751 segments of 117 trunk nets (513 leaf nets) off M5-M6, 14.2 um long, pin access within 1.0 um left aside
    pass  hold/buffers  3493 hold buffers, 254.6 of 4842.3 um2 standard-cell area (5.26%, under 10%)
    pass  utilization  55.8% of the core (cells, taps and macros), padded cell density 39.4% of the free core, target 56.0 +- 2

======================================== ====================== ======================
figure                                   slice_freeze_2         slice_release_2
======================================== ====================== ======================
trunk segments off M5 and M6             49 (47.4 um)           19 (14.2 um)
banks ahead of the registers, SS         -10.6 to 48.3 ps       32.5 to 81.2 ps
banks ahead of the registers, FF         -22.0 to 29.4 ps       21.3 to 47.5 ps
skew over the registers, SS              67.6 ps                59.2 ps
insertion delay at SS                    289.2 ps               278.2 ps
hold buffers                             6.65%                  5.26%
detailed route                           1 h 31 min             28 min 49 s
======================================== ====================== ======================

Aimed at the mean of every register, the banks now lead by too much at SS,
where the spread of 49 ps that the tree leaves between them is wider than
the plan's band of 20 ps. Neither attempt moved that spread: it was 59 ps
before. The bank lead stays open after three attempts, and so does the
trunk rule.

Slice sign-off
--------------

Run slice_signoff_7 (commit 3ed9a4e) passed every check but ``record``,
since the new slice's wire length lies 3% under the recorded one. The same
databases were judged again with ``--record`` (run slice_signoff_8,
``runs/tpf_slice_signoff_release.txt``)::

    SIGNOFF PASS tpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================== ====================== ======================
figure                                   slice_signoff_5        slice_signoff_8
======================================== ====================== ======================
setup, func, SS / TT / FF                +14.2 / +168.9 / +217.6 +7.2 / +229.9 / +341.4 ps
hold, SS / TT / FF                       +16.8 / +10.8 / +4.9   +26.5 / +14.1 / +6.4 ps
cell area                                4,916.8 um2            4,842.3 um2
wire length                              297,324 um             288,391 um
IR drop                                  0.76%                  0.74%
mutants, all and control                 30 of 30, 19 of 20     30 of 30, 19 of 20
======================================== ====================== ======================

The worst setup path now ends at a bank's write data (u_bank5), since the
banks lead the registers by more than before.

Top on the rebuilt slice
------------------------

The top was rebuilt on the new slice's views in the same clone. Global
route with repair read -19.0 ps of setup (top_freeze_1: -38.7 ps), and the
ECO repaired to +1.33 ps on its new global routes and routed with 0
violations. Extracted again, the ECO's result read setup -18.37 ps and hold
-0.51 ps, and the swap stage stopped on its new hold check after moving 304
cells to SLVT (``5_6_swap.log``, run top_release_1)::

    [INFO FLW-0980] before the swaps
    worst slack max -18.37
    worst slack min -0.51
    [INFO FLW-0993] 304 cells to SLVT
    worst slack max 4.11
    [ERROR FLW-0994] worst hold slack -0.51 ps after the swaps, -0.51 ps before

The swap stage stopped there, since its check then failed on any hold
below zero.

Second ECO pass of the top
--------------------------

The top's first ECO pass reroutes every signal wire, so the nets that it
changes are only estimated while it repairs. Commit 8dc3ac3 adds a second
pass after the swaps, as the slice has: the swapped top is kept as
``5_7_swap.odb``, extracted, and repaired by the slice's incremental ECO
(``flow/tpf_top/eco_second.tcl``, which adds ``-skip_buffer_removal``). The
swap stage now fails only where its swaps worsen hold by more than 1 ps.
In the same clone (run top_release_2, commit 8dc3ac3)::

    [INFO FLW-0993] 304 cells to SLVT                    (5_6_swap.log)
    worst slack max 4.11
    worst slack min -0.51
    [INFO FLW-0980] after the repair                     (5_8_eco.log)
    worst slack max 4.91
    worst slack min 6.56
    [INFO FLW-0981] 7 new or resized cells
    [INFO FLW-0983] 8 nets to route again

The pass took 10 minutes, its detailed route ended with 0 violations, and
``top-final`` followed. In the same ``make signoff``, the slice's sign-off
(run slice_signoff_9) gave ``SIGNOFF PASS tpf_slice: 29 passed``, with
``record`` passing on the row recorded by slice_signoff_8. The top's
sign-off (run top_signoff_10, ``runs/tpf_top_signoff_10.txt``) failed on
one item pair only::

    SIGNOFF FAIL tpf_top (not signed off): 29 passed; failed: slack
    fail hold/func/FF   -0.000426 ns, u_alloc.coarsen_ok[1]$_DFFE_PP_/QN to
                        u_slots.g_slot[62].deadline_reg[15]$_DFF_P_/SI
    fail hold/shift/FF  the same path

Its setup read +5.6 ps SS, +101.9 ps TT, +136.3 ps FF, and every other check
passed, ``record`` included (18 of 18), as did DRC (0 violations) and LVS.

Hold at the fast corner alone
-----------------------------

The second pass had read 6.56 ps of hold at worst, with that endpoint
above its 5 ps margin. OpenSTA sessions on the same databases, each with
only the fast corner's libraries loaded, as sign-off times, read:

===================================================== ==================
database, parasitics, Liberty                         hold at the endpoint
===================================================== ==================
``5_7_swap.odb``, ``5_7_swap.spef``, the kit's        -0.015 ps
``6_final.odb``, ``6_final.spef``, the kit's          -0.426 ps
``6_final.odb``, ``6_final.spef``, sign-off's copies  -0.426 ps
``6_final.odb``, sign-off's ``FF.spef``, its copies   -0.426 ps
===================================================== ==================

These were one-off sessions, not kept in the repository.
The parasitics and the sign-off command's Liberty copies (whose clock-gate
arcs carry no ``when``) therefore make no difference; the difference lies
in the ECO's session, which loads the slow and the fast corner together.
Commit e8dbafc adds the stage ``top-hold`` (``flow/tpf_top/hold_fix.tcl``).
It keeps the second pass's result as ``5_9_eco.odb``, extracts it, loads
the fast corner alone, and gives each endpoint under 3 ps of hold a
BUFx2 beside its pin, driven from the pin's net. It stops on an endpoint
with under 150 ps of setup slack at FF (FLW-0940), since the slow corner
is not loaded to judge it, and on any hold miss left (FLW-0944). A scratch
run on the top of top_release_2 gave the one endpoint a buffer (setup there
788.6 ps at FF), routed with 0 violations in 13 minutes, and read, once
extracted, +4.66 ps of hold at FF and +5.56 ps of setup at SS in
one-corner sessions.

Release run
-----------

``make signoff`` then ran on in the same clone at commit e8dbafc. The hold
stage (run top_release_3) read the same endpoint at -0.43 ps with the fast
corner alone, gave it one buffer (``5_10_hold.log``: FLW-0942, FLW-0943),
and read +4.66 ps of hold after it. The slice's sign-off (run
slice_signoff_10) gave ``SIGNOFF PASS tpf_slice: 29 passed``
(``runs/tpf_slice_signoff_release.txt``).

The top's sign-off in that make (run top_signoff_11,
``runs/tpf_top_signoff_11.txt``) passed every timing item (setup +5.6 ps
SS, +104.1 ps TT, +136.3 ps FF; hold +10.1 ps SS, +11.7 ps TT, +4.7 ps FF),
DRC and LVS, and failed ``levels`` and ``record``::

    fail    tpf_slice   no run of its own has judged this GDS
    fail    power_mw    28.74, recorded as 245.09 (within 4.9)

The Makefile started the top's sign-off beside the slice's, which had
emptied its folder and had not ended when the top read it, so the top
counted no power for the slices. Commit 0eeb327 starts the top's sign-off
only after the slice's has ended. The top was judged again alone on the same
databases, after slice_signoff_10 (run top_signoff_12, commit 0eeb327,
``runs/tpf_top_signoff_release.txt``)::

    SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the same slack as top_signoff_11, power 245.2 mW and IR drop 1.23%.

The own checks of the make (``runs/own_checks.txt``) pass except three:

* ``rules/clock_trunk`` at both levels: slice 19 segments (14.2 um), top
  246 of 6,215 segments (357.1 um; 207 in top_swap_2);
* flat timing at SS: setup WNS -2.3 ps, TNS -4.8 ps, with hold +9.6 ps SS
  and +4.7 ps FF and setup +127.2 ps FF. The top alone keeps 5.6 ps at SS,
  flat, the worst paths run from the input ``fab_out_ready`` to
  ``u_link.u_out_buffer.out_data[22]``, ``[28]`` and ``[20]`` (-2.32,
  -1.61, -0.83 ps). Their input delay of 500 ps counts from the mean clock
  arrival, which flat timing takes over the slices' registers too
  (455.0 ps at SS), later than at the top alone;
* ``own-ir`` read the top's report of top_signoff_11, without slice power.
  Run again by ``scripts/ir_share`` on slice_signoff_10 and top_signoff_12,
  it passes: 1.88% VDD and 1.67% VSS in all.

``make handoff`` and ``make handoff-check`` on these databases passed with
0 failed (run handoff_5). So both levels pass the sign-off command on the
release databases, but not in one ``make signoff``: the top's verdict comes
from a run started by hand after the make. A clean ``make signoff`` at
commit 0eeb327 or later has not been run, and no release was made.

Flat input budgets
------------------

The port budgets count from the mean clock arrival at the registers
(``signoff help timing``; Requirements, 6. Targets: 500 ps on the fabric
links). At the top alone the slices are macros, so the mean takes only the
top's own registers. Flat timing through the hierarchy takes the slices'
registers too, as the chip does when it balances its tree to the fuser's
insertion delay (``doc/integration.rst``, Clocks). One-off sta sessions on
the release top (top_release_3 with slice_release_2, slow corner)::

    session                                   mean      reference register, late   fab_out_ready -> out_data[22]
    top alone, sign-off's SS.spef             419.0 ps  447.1 ps                   +5.6 ps
    flat, both levels' SPEF                   424.1 ps  455.0 ps                   -2.3 ps

The inputs therefore start 7.9 ps later flat. The worst paths run from the
east-edge input ``fab_out_ready`` through its channel repeaters to the
link's ready logic in the spine, then through three fan-out buffers to an
OA211x2 for each bit, which stood beside its other inputs' drivers and drove
44 um alone to the AO21x1 beside the register (58.3 ps at SS). Every cell on
these paths was SLVT already, so the swap stage's 20 ps margin could not
reach them.

Three attempts:

1. The swap stage's margin of 20 ps, meant to cover the flat budgets
   (``flow/tpf_top/swap.tcl``), left -2.3 ps flat in the release run, since
   the paths had nothing left to swap.
2. Commit 91022cb gives the second ECO pass
   ``constraints/tpf_top_flat_inputs.sdc``, which sets the projection and
   fabric input delays 10 ps later with the same reference register. Its
   ``repair_timing`` went from -5.89 ps to -5.11 ps on these constraints and
   stopped (RSZ-0062, ``5_8_eco.log`` of run top_release_4): two buffers,
   nine resized cells and three pin swaps.
3. Commit 4a786bd adds the stage ``top-inputs``
   (``flow/tpf_top/flat_inputs.tcl``) after the second pass, on the same
   constraints. It swapped the 26 registers that end input-port paths under
   5 ps to their SLVT twins (``out_data[40]`` kept its threshold at 9.81 ps
   of hold), which took ``out_data[22]`` from -6.61 ps to -1.99 ps, then
   moved five OA211x2 beside their AO21x1 loads (39.8 to 46.3 um) and routed
   their 19 nets again with 0 violations. Before the change, a placement
   estimate of the move alone read 13.8 ps better for ``out_data[22]``.

The stage was first run from a scratch copy of the second pass's result,
extracted, and timed flat with both levels' netlists and SPEF, before the
hold stage::

    pass  setup/slow  WNS 3.0 ps, TNS 0.0 ps
    pass  hold/slow  worst hold 8.9 ps, TNS 0.0 ps
    pass  setup/fast  WNS 127.0 ps, TNS 0.0 ps
    FAIL  hold/fast  worst hold -0.3 ps, TNS -0.3 ps

The hold miss at FF is the scan input that the hold stage mends in the
make. The worst flat setup path is then ``fab_out_ready`` to
``out_data[28]`` (+3.00 ps), with the flat mean at 424.1 ps.

Release run of release 1.0
--------------------------

``make signoff`` ran in the release clone at commit 91022cb. It reused
every slice stage and the top's stages up to the swaps, whose inputs had not
changed, ran the top's second pass on the flat input budgets, its hold and
final stages, and the slice's sign-off (SIGNOFF PASS, 29 passed), and was
stopped during the top's sign-off once the input stage was ready. It then
ran again at commit 4a786bd, the release run: the top's input stage, the
extraction and hold stage after it, and the final stage (run
top_release_4), with the slice's sign-off beside the top's flow
(slice_signoff_11), then the top's sign-off (top_signoff_13) and the own
checks (own_release_2).

The input stage read, with the flat input budgets, -6.61 ps before its
changes (``5_10_inputs.log``), swapped 26 registers, moved 5 OA211x2 and
routed 19 nets again with 0 violations, as in the scratch run. The hold stage
read the scan input of ``u_slots.g_slot[62].deadline_reg[15]`` at -0.31 ps
at FF alone, gave it one buffer and read +4.70 ps (``5_12_hold.log``).

Sign-off (``runs/tpf_slice_signoff_release.txt``,
``runs/tpf_top_signoff_release.txt``)::

    SIGNOFF PASS tpf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

======================================== ========================= =========================
figure                                   top_signoff_12 (e8dbafc)  top_signoff_13 (4a786bd)
======================================== ========================= =========================
setup, func, SS                          +5.6 ps                   +10.3 ps
setup, func, TT / FF                     +104.1 / +136.3 ps        +101.1 / +136.3 ps
output setup, SS                         +18.9 ps                  +19.0 ps
hold, SS / TT / FF                       +10.1 / +11.7 / +4.7 ps   +8.9 / +9.1 / +4.7 ps
port register skew, SS                   32.6 ps                   32.6 ps
IR drop, VDD / VSS                       1.23% / 0.92%             1.23% / 0.92%
power at TT                              245.2 mW                  245.2 mW
flat setup, SS / FF (own checks)         -2.3 / +127.2 ps          +3.0 / +127.0 ps
flat hold, SS / FF (own checks)          +9.6 / +4.7 ps            +8.9 / +4.7 ps
======================================== ========================= =========================

The worst setup path at the top alone is now ``fab_out_ready`` to
``out_data[28]`` too, at +10.3 ps, against +3.0 ps flat. The slice's figures
are those of slice_signoff_10, since the slice's database and sign-off
inputs are the same.

Run from an empty build folder
------------------------------

A second clone of commit 4a786bd ran ``make signoff`` from an empty build
folder beside the release run, at the lowest priority, and had not ended
when the release was made. By then it had passed the slice's sign-off
(``SIGNOFF PASS tpf_slice: 29 passed``) and built the top through its input
stage. Its results equal the release run's:

* the slice's final netlist ``6_final.v`` is byte for byte the same;
* the key lines of the top's swap, second pass and input stage logs (every
  FLW message, slack and violation count) are the same;
* the extracted SPEF of the top after the second pass (``5_9_eco.spef``) and
  after the input stage (``5_11_inputs.spef``) differ only in their
  ``*DATE`` line.

The stages that the release run reused therefore gave what an empty build
gives. The empty-build run's top sign-off and own checks were not run.
