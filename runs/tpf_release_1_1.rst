Release 1.1 run
===============

Release 1.1 is one ``make signoff`` of the release commit in a clone of the
repository whose build folder starts empty, so that no stage is reused from
another make. Run clean_signoff_4 made it at commit 3e7bd8f. Both levels
were built from the empty folder in one piece and passed the sign-off
command. Of the own checks, scan shift, four-state and the rules check had
run when this record was written, the last failing on the clock trunk rule
alone as before.

How it ran
----------

* Commit 3e7bd8f, cloned into a folder of its own with an empty build
  folder and the locked limits beside it. ``make signoff`` with the
  Makefile's thread counts (four threads up to placement, eight from the
  clock tree on, four sign-off jobs), started at 09:06:57 UTC. CI ran
  beside it for its first 28 minutes (ci_run_20), and a probe of the
  router at three threads for about two hours (``runs/tpf_drt1231.rst``).
* Stage ends, counted from the start:

  =================================== ==========
  slice views                          58 min
  slice sign-off (beside the top)      2 h 12 min
  top detailed route                   1 h 57 min
  top first ECO pass                   2 h 35 min
  top second ECO pass                  2 h 52 min
  top skew stage                       3 h 20 min
  top hold stage                       3 h 34 min
  top final                            3 h 39 min
  top sign-off                         5 h 28 min
  =================================== ==========

* The skew stage's route stopped on DRT-1231 at the scan input of
  ``u_link.u_in_buffer.out_data[121]``, and the retry took the wires off
  164 nets and routed again, as in run top_mend_2. The hold stage's route
  ended with 0 violations.

Results
-------

Every database matches the earlier builds:

* The slice's final database and netlist equal clean_signoff_3's byte for
  byte, and so do its views for the top.
* The top's databases up to its second ECO pass (``5_route.odb``,
  ``5_5_eco.odb``, ``5_7_swap.odb``, ``5_9_eco.odb``) equal top_mend_2's
  byte for byte. From the skew stage on the binary databases differ, but
  the final database written as DEF equals top_mend_2's line for line, and
  the final netlist is the same.

=================== ============================================== ===============
level               sign-off                                        run
=================== ============================================== ===============
``tpf_slice``       SIGNOFF PASS, 29 passed                         slice_signoff_15
``tpf_top``         SIGNOFF PASS, 30 passed                         top_signoff_16
=================== ============================================== ===============

The lock check passed at both levels, and the ``record`` check found every
main figure within its tolerance of ``runs/signoff.csv``. The figures are
those of slice_signoff_14 and top_signoff_15 (``runs/tpf_slice_signoff_15.txt``,
``runs/tpf_top_signoff_16.txt``): top setup +9.8, +99.8 and +142.8 ps at
SS, TT and FF, hold +16.4, +8.1 and +2.8 ps, port register skew 40.1 ps at
SS, DRC 0.

Not done
--------

* The own checks, which the make runs after the top's sign-off, had not
  ended when this record was written. Scan shift passed at both levels (4
  chains and 4,144 flops in the slice, 21 chains and 23,993 flops at the
  top), four-state passed at both, and the rules check failed at both on
  the clock trunk rule alone, as before: 19 of 2,751 segments (14.2 um) in
  the slice and 245 of 6,781 (371.5 um) at the top, with hold buffers at
  5.26% and 7.04%. The clock tree, flat timing and IR checks had not
  ended.
* ``make handoff`` was not run in the clone. The hand-off views of run
  handoff_7 come from databases whose netlists and DEF equal this run's.

First attempt (run clean_signoff_2)
-----------------------------------

The first attempt (run clean_signoff_2, commit 72c8210) did not reach the
top's sign-off.

How it ran
~~~~~~~~~~

* Commit 72c8210, cloned into a folder of its own, with ``build`` a link to
  an empty folder. ``make signoff`` with the Makefile's thread counts (four
  threads up to placement, eight from the clock tree on, four sign-off
  jobs), started at 01:54:56 UTC.
* From three minutes after the start until 05:28 UTC, trial runs of the
  top's input stage and first ECO pass ran beside it on four threads (runs
  top_dev_2 to top_dev_4, below), so its stage times are not those of an
  idle machine.
* Stage ends, counted from the start:

  =================================== ==========
  slice views                          1 h 18 min
  slice sign-off (beside the top)      2 h 05 min
  top clock tree                       1 h 49 min
  top global route                     2 h 06 min
  top detailed route                   2 h 47 min
  top first ECO pass                   3 h 42 min
  top swaps and their extraction       3 h 45 min
  top second ECO pass, stopped         4 h 03 min
  =================================== ==========

* The top's second ECO pass stopped 17 minutes in, in the third iteration
  of its detailed route, on ``[ERROR DRT-1231] Pin
  u_link.u_in_buffer.tail\[123\]$_DFFE_PP_/SI does not have access point``
  (see below). ``make top-final`` therefore failed, the top's sign-off was
  left out as the Makefile intends, and the make went on to the own checks,
  whose top targets started the same pass again. The make was stopped at
  06:02 UTC, 4 h 07 min after its start, before any own check had run.

Slice
~~~~~

The slice's final netlist equals release 1.0's (slice_release_2), byte for
byte, and its parasitics differ only in their date line. Its views for the
top (``tpf_slice_slow.lib``, ``tpf_slice_fast.lib``, ``tpf_slice_flow.lef``)
equal release 1.0's too. The changes since release 1.0 that reach the
slice (the shared clock scripts, the ECO's hold step by extraction, the
trunk pass that left the flow again) therefore leave it unchanged, as
slice_dev_3 had found from release 1.0's routed slice.

Its sign-off (run slice_signoff_12, ``runs/tpf_slice_signoff_12.txt``)::

    SIGNOFF PASS tpf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures are release 1.0's: setup +7.2 ps at SS, hold +6.4 ps at FF,
54.11 mW, drop 0.74%, 0 DRC violations, and the ``record`` check found
every main figure within 2% of ``runs/signoff.csv``. The lock check had
nothing to compare with in that clone, so it read not applicable there. A
run of the lock check alone in the same clone, with the locked copies
beside it, passed (run slice_lock_1, 2 of 2 items).

Top: clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree (``4_1_cts.log``) moved no port register and ended at
-35.47 ps after its repair (release 1.0: -38.52 ps), as in the scratch run
top_cts_1. The flat input lag was 0 there, since the top's reference
register came later than the flat mean.

On the extracted route the flow's constraints counted a flat input lag of
10.39 ps (reference register ``u_slots.g_slot[38].location_reg[11]``, late
arrival 445.74 ps at SS), read by an sta session with the flow's
constraints on ``5_route.odb`` and ``5_route.spef``.

Top: first ECO pass
~~~~~~~~~~~~~~~~~~~

=============================== ===================== =====================
report in ``5_5_eco.log``        release 1.0            this run
=============================== ===================== =====================
before the ECO                   -47.61 ps              -44.50 ps
after the repair                 +5.05 ps               -28.52 ps
on the new global routes         -12.34 ps              -43.44 ps
after the repair on them         +1.33 ps               -38.18 ps
total negative slack at the end  0                      -3,265.0 ps
=============================== ===================== =====================

Release 1.0's pass counted the input budgets from the top's own registers;
this one counts them from the flat mean, 10.39 ps later on the route. Every
endpoint under -30 ps at the pass's end is a register of
``u_link.u_out_buffer.out_data``, on the path from the input
``fab_out_ready``. ``repair_timing`` stopped at ``out_data[24]`` at
-28.5 ps (RSZ-0062) after 93 resized gates, 5 buffers and 2 clones.

The path to ``out_data[24]`` on the extracted route, at SS with the flow's
constraints, read -33.37 ps:

* ``fab_out_ready`` enters on the east edge at x = 375 um, and the 129
  registers of the output buffer stand in the spine, at x = 184 to 229 um
  and y = 114 to 153 um, so the input crosses the channel between the
  slices ne and se before it reaches them; the port's two buffers take
  63 ps;
* three gates decode the load enable (71 ps), and a tree of three buffers
  carries it to the 128 multiplexers (67 ps);
* the OA211x2 gate of bit 24 stands 39 um from the AO21x1 beside the
  register and drives 18.9 fF (58.7 ps), and the AO21x1 takes 72.3 ps from
  that slew;
* the register's clock arrives at 396.8 ps at SS against the reference
  register's 445.7 ps, after the early derate.

The pass's estimates on global routes were far from what its detailed route
gave. On the extraction of its result (``5_5_eco.odb`` and ``.spef``, same
sta session) the lag came out 2.88 ps, since the reference register had
changed, and the top read -29.79 ps at the output ``fab_out_data[73]``,
-5.41 ps at ``out_data[14]``, and -120.8 ps of total negative slack.

Top: swaps
~~~~~~~~~~

The swap stage moved 228 cells to SLVT, one of them for the slew at a row
clock gate's enable. Its own report after the swaps read -554.30 ps as the
worst slack while every path group that it listed ended at -5.41 ps or
better; the extraction of its result (``5_7_swap``) read -5.41 ps at
``out_data[14]`` and -19.9 ps of total negative slack with the flow's
constraints (lag 2.88 ps). Release 1.0 read +4.11 ps after its swaps, with
the input budgets counted from the top's own registers.

Top: second ECO pass
~~~~~~~~~~~~~~~~~~~~

On the swapped top's extraction the pass read -5.41 ps before its repair
and -5.38 ps after it (RSZ-0062 again on the input paths), and hold went
from -0.55 ps to +5.36 ps with 2 hold buffers from ``repair_timing`` and
none from the step by extraction. Six cells were new or resized and 16 nets
were to be routed again. The detailed route left 9 violations after its
second iteration (7 minutes) and stopped in its third with DRT-1231 at the
scan input of ``u_link.u_in_buffer.tail[123]``, a register of the link's
input buffer. The ECO procedures had no answer to that error, which no
earlier run in ``runs/`` records.

A retry inside the pass, which took the wires off the 110 signal nets
of the cells within 2 um of that pin and ran ``detailed_route`` again in the
same session, met the same stop at the same pin first, and then began its
second route with 13,890 violations, of which 10,222 were left 30% into
its first iteration, when it was stopped (run top_dev_5). It is not in the
flow.

A second change (run top_dev_6) took the wires off every signal net of the
cells within 0.5 um of each pin of the nets to be routed before the route,
clock nets aside: 1,464 nets beside 165 pins. The route then read 3,473
violations after its first iteration and 227 after its second, and stopped
in its third with DRT-1231 at the same pin. So the stop does not come from
the neighbours' wires. What stands at that pin after the pass's placement
was not read, since the pass writes no database before its route; the
next step is to write one there and look. Neither change is in the flow.

Trial runs of the top's input stage and first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These ran on four threads in folders of their own, beside the release run.

top_dev_2: the input stage and the hold stage of 72c8210 on the second ECO
pass of top_dev_1 (release 1.0's slice; top routed with the trunk pass that
has since left the flow).

* The second pass had read -10.26 ps after its repair. On its extracted
  result the input stage read -20.12 ps against the flat input budgets,
  with a lag of 7.05 ps, on the same ``out_data`` paths.
* It swapped 44 registers to SLVT and moved 15 OA211x2 gates beside their
  loads. After routing, the top alone read setup +0.84 ps at SS and hold
  +6.48 ps at FF; flat timing with release 1.0's slice read setup -6.43 ps
  at SS, at ``out_data[51]`` and ``out_data[18]``.
* The hold stage at FF added no buffer (+6.48 ps before and after).
* The moves had no timing feedback: ``setLocation`` leaves a cell's nets on
  their extracted parasitics, so every slack that the stage printed after a
  move was the slack before it. Once routed, one moved gate put 10 fF more
  on the buffer that also drives the gate ahead of ``out_data[51]``
  (``rebuffer8240``, 8.19 to 18.22 fF), and that path lost 10.8 ps.

top_dev_3: as top_dev_2, with each move timed by placement estimates on the
moved gate's nets (``est::estimate_parasitic_net`` once
``estimate_parasitics -placement`` and a new read of the extraction have
set the estimator up) and kept only where the summed shortfall of the input
paths below the 5 ps margin fell. It kept 13 of the 15 moves and read
-2.01 ps by estimate. After routing the top alone read -4.56 ps at SS, and
flat timing -13.69 ps at ``out_data[72]``, whose gate had stayed: the
estimates of the moved nets missed the routed result by up to 12 ps. This
check is not in the repository.

top_dev_4: the first ECO pass on this run's extracted route, with the same
moves made before its repair (37 gates moved, with placement estimates on
their nets). The pass then read -8.84 ps after its repair (this run:
-28.52 ps), but -159.23 ps on its new global routes, at the link's input
buffer registers behind ``fab_in_data``, and -44.92 ps after the repair on
them (this run: -38.18 ps), at ``out_data[26]``, ``[17]``, ``[18]`` and
``[21]``, whose paths had no gate to move. It was stopped before its
detailed route, and the moves are not in the repository.

What this leaves
~~~~~~~~~~~~~~~~

Release 1.1 waits on two faults. First, the top's second ECO pass stops on
DRT-1231 at the scan input of ``u_link.u_in_buffer.tail[123]``, and neither
change tried here clears it; its cause at that pin is not yet read.
Second, the input paths below.

Counted from the flat mean, the input paths from ``fab_out_ready`` to the
link's output buffer are the top's worst paths after the swaps, 9.5 ps
behind release 1.0 at the same stage, and the first pass's estimates on
global routes overstate them by about 30 ps. On the trial top the later
stages left them at +0.84 ps at the top alone, which sign-off times, and at
-6.43 ps in flat timing. Their cause lies in the distance from the east
edge to the spine and in where the placer puts the multiplexers' gates, so
a remedy belongs ahead of routing: a region for the output buffer near the
channel mouth, or placement timed with the flat budgets.
