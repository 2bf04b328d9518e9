Flat input budgets and the DRT-1231 retry: the top's last stages again
======================================================================

The top rebuilt with the mended RTL (run top_mend_1, ``runs/tpf_mend.rst``)
passed setup at the top alone by 2.0 ps but missed flat timing through the
hierarchy by 11.3 ps at SS, and its ECO stages' retry after DRT-1231 routed
every signal net where it should have taken the wires off the nets beside
one pin. The flow was mended and the top's stages from the first ECO pass
on were run again (run top_mend_2). The slice and the top's stages up to
its detailed route are those of run clean_signoff_3.

The miss on top_mend_1
----------------------

Read with ``sta`` and ``openroad`` sessions that are not committed, on
top_mend_1's final database and extraction, at SS:

* Flat, the paths under 0 ran from ``fab_out_ready`` into the link's
  output buffer, worst ``out_data[2]`` -11.3 ps, ``out_data[0]`` -9.9 ps,
  ``tail[27]`` -8.3 ps and ``ready_reg`` -5.9 ps, and from the fabric inputs
  into the input buffer's ``out_data``, worst ``out_data[80]`` -3.9 ps.
* At the top alone with the sign-off mode's constraints, ``out_data[2]``
  read +2.0 ps: the port buffer, its repeater, two buffers of the repair
  and four gates took 311 ps from the port, and the register's clock
  arrived at 394.0 ps with the early derate against 440.5 ps at the
  budget's reference register with the late one. The fabric outputs kept +39.1 ps (``fab_out_valid``) and +47.2 ps
  (``fab_out_data[34]``), the paths from the input buffer's registers
  +28.1 ps.
* ``signoff run --only clocks`` on that database (run so_clocks_1) passed,
  with a port register skew of 26.1 ps at SS against the limit of 45.45 ps,
  at ``u_link.u_in_buffer.out_data[27]``.

By placement estimates on the second ECO pass's database, each further
BUFx4f in a register group's clock chain moves the group 12.8 ps later at
SS and costs the fabric outputs 14.3 ps.

Trial top_dev_8 ran the skew stage with chains of three buffers on the
output buffer's registers and a second buffer on the input buffer's,
without the input repairs, on a copy of that database, on six threads in a
folder of its own. Once routed and
extracted, it read at the top alone +31.8 ps at ``out_data[2]`` and
+13.0 ps at the fabric outputs, but its clocks failed sign-off's port
register skew: 52.4 ps at SS, 138 of 1,156 port registers over (run
so_clocks_2, ``signoff run --only clocks`` on the trial's database).

The flow's changes
------------------

Commit 2d42ea1:

* ``flow/tpf_top/route_retry.tcl`` became ``flow/tpf_top/eco_top_procs.tcl``.
  The retry now looks the cell up by the name that the log gives, with its
  escaped brackets, before the name without them. On top_mend_1's database
  the escaped name ``u_link.u_in_buffer.out_data\[121\]$_DFFE_PP_`` is found
  and the plain one is not, which is why the retry of top_mend_1 routed
  every net.
* ``tpf_reroute_insts`` and ``tpf_delay_clock_pins`` have one definition
  there, for ``eco.tcl``, ``port_skew.tcl``, ``flat_inputs.tcl`` and
  ``hold_fix.tcl``. The input stage's two repairs are procedures in
  ``flow/tpf_top/input_paths.tcl``.
* ``port_skew.tcl`` gives each leaf group of the output buffer's data,
  tail and ready registers a chain of two clock buffers, and each group of
  the input buffer's data registers a second one, then runs the input
  stage's repairs on the input paths under 10 ps.

The run
-------

Run top_mend_2 is ``make top-eco-second`` and then ``make top-final`` at
commit 2d42ea1, on the Makefile's eight threads, on the build folder of run
clean_signoff_3. The stages before the first ECO pass were up to date.

=============================== ========== =====================================
stage                           ended      result
=============================== ========== =====================================
first ECO pass                  05:05      -20.60 ps on its global routes
swaps, extracted                05:07      -31.91 ps, 327 cells to SLVT
second ECO pass                 05:23      database identical to top_mend_1's
skew stage                      06:05      see below
hold stage, fast corner alone   06:19      107 hold buffers, hold +3.06 ps at FF,
                                           0 violations after its route
final                           06:24
=============================== ========== =====================================

The first ECO pass, the swaps and the second pass read as in top_mend_1,
and the second pass's database has the same MD5 sum as top_mend_1's.

The skew stage, in the flow's view (input budgets from the flat mean):
-28.90 ps before it; +4.42 ps by estimate after the clock chains; no
register to SLVT (all already were); three OA211x2 moved beside their loads,
42.0 um (``out_data[2]``), 43.4 um (``out_data[0]``) and 27.5 um
(``out_data[84]``); no cell to move on the paths to ``tail``. 615 new or
changed cells and 1,086 nets routed again. Its detailed route stopped on
DRT-1231 at the scan input of ``u_link.u_in_buffer.out_data[121]`` in its
second iteration, as in top_mend_1; the retry took the wires off 164 nets,
and the route ended with 38 violations of the router's rules (the trial
top_dev_8 ended with 26 at the same places). The hold stage's route cleared
them.

On the final database, at SS:

* top alone, sign-off mode's constraints: ``tail[27]`` +17.9 ps, the
  fabric outputs +29.8 ps, and the worst path of the clock
  ``u_link.u_in_buffer.tail[26]`` +9.8 ps;
* flat: ``tail[27]`` +2.8 ps and ``tail[30]`` +3.0 ps, the other paths
  from ``fab_out_ready`` from +7.0 ps up.

Sign-off and own checks
-----------------------

``make signoff-top`` with ``--record`` on eight jobs (run top_signoff_15,
``runs/tpf_top_signoff_15.txt``)::

    SIGNOFF PASS tpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====== ================================ ================================
corner setup, func                      hold, func
====== ================================ ================================
SS     +9.8 ps                          +16.4 ps
TT     +99.8 ps                         +8.1 ps
FF     +142.8 ps                        +2.8 ps
====== ================================ ================================

The worst setup at SS runs from the input buffer's ``out_data[10]`` to its
``tail[26]``. Port register skew reads 40.1 ps at SS, 31.9 ps at TT and
28.0 ps at FF against 45.45 ps, at the input buffer's ``out_data[84]``,
clock slew 36.3 ps at TT, drop 1.23% (VDD) and 0.92% (VSS), and DRC 0
violations. The bench passes 16 of 16, mutants 29 of 30 and 19 of 20, and
coverage 99.73% of lines and 99.59% of branches. The run wrote its figures
to ``runs/signoff.csv``: 30,281 synthesized cells (was 30,349), 39,965
timed endpoints and 11 exceptions over 23,259 endpoints with the timed
``scan_en``.

The own checks (own_mend_2, ``runs/own_checks_mend_2.txt``):

* flat timing: setup +2.8 ps at SS and +129.2 ps at FF, hold +7.1 ps at SS
  and +2.8 ps at FF;
* four-state passes, and scan shift passes through 21 chains of 23,993
  flops;
* rules: reserved tracks and padding 0, SLVT 14.3%, channels 9.192 um,
  clock trunk 245 of 6,781 segments (371.5 um) off M6 and M7 (open, as
  before);
* hold buffers 7.04% of cell area (5,704). The check counted only the
  flow's ``hold<N>`` buffers and read 5,597 (6.91%) in the make; from
  commit 3f56156 it counts the ECO passes' and the hold stage's buffers as
  well, and the figure is that count;
* clocks: skew 83.3 ps and insertion 468.9 ps at SS, 61.9 ps and 294.9 ps
  at FF;
* drop shares (``make own-ir``): 1.88% (VDD) and 1.67% (VSS) in all.

Hand-off
--------

``make handoff`` first stopped in ``scripts/handoff_sdc.tcl`` with
"missing close-bracket" at the top's func mode: it took a budget as one
word, and the flow's constraints write ``[expr {365 + $input_lag}]`` since
the flat input budgets came in. With commit 870d43a a budget may be one
bracketed command, and ``make handoff`` and ``make handoff-check`` pass
(run handoff_7, 0 failed). The written constraints' slacks agree with the
project's within 0.047 ps (func) and 0.049 ps (shift) at the top.

What is open
------------

* The tree step's port-register balance (FLW-0970) still leaves the output
  buffer's registers early, and the skew stage mends it after routing.
* The scan input of ``u_link.u_in_buffer.out_data[121]`` loses its access
  point in every detailed route after the second ECO pass, and the retry's
  route leaves violations that only the hold stage's route clears.
* Flat setup at SS passes by 2.8 ps on the two paths to ``tail`` that had
  no gate to move.
* The top's stages were not all built in one make from an empty build
  folder with this flow: release 1.1's make is still to run.
