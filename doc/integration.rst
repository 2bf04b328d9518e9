Integration notes
=================

The fuser is delivered as one hard macro, ``tpf_top``, which holds four
copies of the hardened partition ``tpf_slice``, two ``fakeram7_2048x39``
lookup ways and the top's own logic. It is 375.246 x 298.62 um and uses M1
to M7 for signals and M8 and M9 for its supply. ``make handoff`` writes the views below
into ``build/handoff`` from the routed databases of both levels, and
``make handoff-check`` accepts them from that folder alone. None of the views
is committed.

Views
-----

====================================== ==============================================================
file                                   contents
====================================== ==============================================================
``tpf_top.gds``                        layout, with the slices merged from their own GDS
``tpf_top.lef``                        abstract: pins, supply pins on M9, obstructions
``tpf_top_slow.lib``                   timing model at SS
``tpf_top_fast.lib``                   timing model at FF
``tpf_top_typical.lib``                timing model at TT
``tpf_top_slow_min.lib`` and so on     the same models with the shortest clock-to-output, for hold
``tpf_top_model.sdc``                  the clocks under which the models were written
``tpf_top_func.sdc``                   constraints of the ``func`` mode, standing on their own
``tpf_top_shift.sdc``                  constraints of the ``shift`` mode, standing on their own
``tpf_top.v``                          netlist of the routed top
``tpf_top.spef``                       its parasitics (the kit has one RC set)
``tpf_top_tracks.txt``                 the reserved M7 tracks: layer, first track and pitch in um
``tpf_top_m7.txt``                     every M7 rectangle of the top, one a line, in um
``tpf_top_die_area.txt``               ``die_area_um2`` of the top's sign-off run
``tpf_slice.*``                        the same views of the slice, and its routed ``tpf_slice.odb``
``rules/``                             the product's rule scripts and the rules report
====================================== ==============================================================

The timing models are written from the routed database with its SPEF, one
openroad session for each corner, because with several corners loaded the
fast model gets the slow clock-to-output. The corners are the kit's SS
(0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.7 V, 25 C).

Outline and pins
----------------

The outline is 375.246 x 298.62 um (``DIE_AREA`` of ``flow/tpf_top/config.mk``)
with its origin at the lower left corner. The 720 signal pins are 0.084 um
deep on the die edge and evenly spread over their windows, in the order of
``flow/tpf_top/floorplan.tcl``. The windows follow from the slices'
positions: the channels between the north and south slices lie between
y = 144.792 and 153.984 um, and the spine between x = 144.612 and
230.634 um.

=================================================== ===== ===== ===== =====================================
ports                                               count edge  layer window (um)
=================================================== ===== ===== ===== =====================================
``prj_*``, from ``prj_upd_valid[0]`` at the top     332   west  M4    y = 179.388 down to 119.388
``fab_*``, from ``fab_in_data[0]`` at the top       262   east  M4    y = 179.388 down to 119.388
``scan_out``, ``scan_in``, ``scan_en``, resets,     126   south M5    x = 146.612 to 228.634
clocks and ``csr_*``, in that order from the west
``VDD``, ``VSS``                                    2     top   M9    the whole outline
=================================================== ===== ===== ===== =====================================

``tpf_top.lef`` gives each pin's place.

The chip reaches the pins from outside the outline. M1 to M6 and the cuts
V1 to V6 are obstructed over the whole fuser except a strip of 0.6 um along
each edge with pins, where the abstract gives the top's own shapes.

Metal over the fuser
--------------------

The chip may route across the fuser on M7, and only there. Every fourth M7
track is left free of the fuser's wires for it: the reserved tracks are
vertical, start at the first M7 track (x = 0.016 um, the kit's offset) and
repeat every 0.256 um, as ``tpf_top_tracks.txt`` states, and no
shape of the fuser comes closer to a minimum-width wire on them than the M7
spacing (0.032 um). The other M7 tracks carry the fuser's signal wires and
its M7 straps (0.16 um, midway between reserved tracks). The abstract gives
each M7 shape as drawn, one rectangle for each run along a track, so that a
router sees the reserved tracks open. ``tpf_top_m7.txt`` lists the same
rectangles. OpenROAD's global router widens a macro's obstructions by the
widest spacing of the layer, which closes every reserved track beside a
fuser wire, so a chip built with OpenROAD should load the fuser from a copy
of the abstract without the M7 obstructions and make each rectangle of
``tpf_top_m7.txt`` a routing blockage, as the top does with the slices' M6.

M8 and M9 over the fuser carry supply only. M8, V7 and V8 are obstructed
over the whole outline, and M9 everywhere but on the supply pins.

Supply
------

The supply pins are the fuser's M9 straps, 1.6 um wide and vertical, with
VDD and VSS 3.2 um apart in pairs every 6.4 um, placed as the abstract's
``PIN VDD`` and ``PIN VSS`` shapes give. The chip's grid must join them on
M9 from above or along their length, and keep the static drop to them within
1.5% of the supply on each rail.

============ ====================================================== ====================
rail         figure                                                 run
============ ====================================================== ====================
VDD, VSS     245.2 mW at TT with the testbench workload, about      top_signoff_13
             350 mA at 0.7 V, slices included
VDD, VSS     drop from the M9 pins to the slice pins: 1.23%, 0.92%  top_signoff_13
VDD, VSS     drop inside a slice: 0.65%, 0.74%                      slice_signoff_11
============ ====================================================== ====================

Clocks
------

``clk`` (909 ps) and ``csr_clk`` (10 ns) are asynchronous to each other and
enter at the south edge. In the ``shift`` mode both run at 100 MHz. The
figures below run from the first cell after the clock pin to the register
clock pins, with the registers of all four slices counted. The wire from the
pin to that cell adds 23.5 ps at SS and 10.3 ps at FF for ``clk`` (own
checks of the release run, own_release_2 on top_release_4).

============ ====== ========================= ====================== =======================================
clock        corner insertion delay           skew over registers    run
============ ====== ========================= ====================== =======================================
``clk``      SS     455.5 ps (323.7 ps least) 91.8 ps                own_release_2
``clk``      FF     282.3 ps (206.8 ps least) 62.2 ps                own_release_2
``csr_clk``  SS     118.6 ps (113.8 ps least) 4.8 ps                 own_release_2
``csr_clk``  FF     74.0 ps (70.0 ps least)   4.0 ps                 own_release_2
============ ====== ========================= ====================== =======================================

The least insertion delay of ``clk`` is at a lookup way's clock pin. The chip's tree must
reach ``clk`` early by the fuser's own insertion delay, so that the fuser's
registers are clocked with the chip's other sinks. The timing models give the
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` of
each clock pin, and their arcs count from the clock pin. They must be timed
with propagated clocks, since with ideal clocks the insertion delay is not
added.

Timing model
------------

The models are written with the clocks of ``tpf_top_model.sdc``, propagated,
and with no driving cell and no load, because ``write_timing_model`` would
count a driving cell into every arc. They carry no on-chip variation: the
chip applies its own derates. The lookup ways, whose only view is typical,
carry their extra 5% in the model.

``write_timing_model`` gives each output the clock-to-output of its longest
path for both setup and hold. The ``*_min.lib`` copies move each output's
delay table down to the shortest path, so that hold at the chip's registers
is not read optimistic. They are read with ``read_liberty -min`` beside the
main model's ``read_liberty -max``, or as the min library of another timer.

``make handoff-check`` compares, at each corner, every port's setup and hold
slack with an input and output delay of 0 ps against each clock, once on the
models in a wrapper and once on the routed netlist with its SPEF, the slice
models and the kit's libraries. The tolerance is 1.0 ps. Both sides come
from the same timer, libraries and parasitics, and the check applies the
conditions under which the models were written, so that the only
differences left are the rounding of table values and the interpolation at
a pin's own capacitance. On the slice's models they stayed under 0.001 ps at
every corner (run handoff_1). The faults that a model can carry are an order
of magnitude larger: the longest path given for hold read 16.0 ps
optimistic on the slice at FF (run handoff_1), and a driving cell or the
other corner's libraries in the session move every arc. 1.0 ps is an eighth
of the hold uncertainty (8 ps).

An input that reaches no cell has no arc in the model and is untimed on the
netlist side too. On the top these are ``csr_addr[1:0]`` and
``csr_wdata[31:16]``, which the register port does not read, and three bits
of ``prj_resp_data`` are driven by tie cells.

Constraints
-----------

``tpf_top_func.sdc`` and ``tpf_top_shift.sdc`` are the project's constraints
of each mode with the base file inlined and the budgets resolved. The
project's files count each budget from the mean clock arrival at the
registers through the sign-off helper, which a chip build lacks. In the
handed-off files each figure is the budget with that arrival added (inputs)
or taken off (outputs), measured in sta at SS on the routed database with
its SPEF, as a comment in each file gives. They give the same port slacks as
the project's files to within 0.06 ps. The figures are exact at SS only: at
FF the clocks arrive earlier, and the project's files move the budgets with
them.

Budgets assumed at the ports, outside the fuser, counted from the mean clock
arrival at its registers:

=================================================== ============= ============= ======
ports                                               clock         max, in/out   min
=================================================== ============= ============= ======
``prj_*`` (projection unit, west edge)              ``clk``       365 ps        0 ps
``fab_*`` (memory fabric, east edge)                ``clk``       500 ps        0 ps
``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``  ``clk``       30% of period 0 ps
``csr_*`` (register port, south edge)               ``csr_clk``   5 ns          0 ps
``scan_in[20]``, ``scan_out[20]``                   ``csr_clk``   3 ns          0 ps
=================================================== ============= ============= ======

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. The
resets are bounded to 909 ps into their synchronizers and have no hold
check. The ``shift`` constraints leave ``scan_en`` free, so its paths to the
scan enables are timed for setup and hold at the shift period. There it is
also counted against ``csr_clk`` with the same budget, for the scan enables
of chain 20, and its paths to either clock are bounded by one shift period.

The sign-off command counts the mean over the top's own registers, since
the slices are macros at the top. Counted over every register, the slices'
included, as the chip's tree balances to the insertion delay above, the
mean lies later and the inputs start 7.9 ps later at SS (measured on
top_release_3). The top meets its
input budgets counted that way too: flat timing through the hierarchy keeps
+3.0 ps of setup at SS (own_release_2; ``runs/tpf_release.rst``, Flat input
budgets). The ``shift`` mode keeps these figures with both clocks at 10 ns.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers. Every ready and valid output and ``csr_ack`` is low
while its domain's reset is asserted.

=============== ================================================
reset           minimum length
=============== ================================================
``rst_n``       4 ``csr_clk`` periods (40 ns) and 4 ``clk`` cycles
``csr_rst_n``   4 ``csr_clk`` periods
=============== ================================================

A core reset alone ends every transfer on the projection and fabric ports,
loses the resident bricks without write-back, and keeps
``prj_alloc_ready`` and ``prj_upd_ready`` low for 2048 cycles after its
release. The first header on ``fab_out`` after it is a BARRIER. An open
register transfer is acknowledged with read data 0 and no write, or with the
value of a read that the core had already made. A register port reset alone
clears ``csr_ack`` and the register side of the crossing and leaves the core,
tables and bricks as they are. A write that the core had already taken is
made exactly once. Both resets together act as both alone.

Scan
----

In the ``shift`` mode ``scan_en`` is 1, both resets are held high and both
clocks run at 100 MHz. Each chain shifts one bit per rising edge of its
clock. The reset synchronizers are on no chain. The scan flip-flops of
ASAP7 have an inverted output, so a chain inverts its data when it holds an
odd number of inversions.

========== =========== ========================= ====== ===============
chains     clock       through                   flops  inversions
========== =========== ========================= ====== ===============
0 to 15    ``clk``     slice k for 4k to 4k+3    1,036  1,036, even
16 to 19   ``clk``     the top                   1,836  1,836, even
20         ``csr_clk`` the top                   68     68, even
========== =========== ========================= ====== ===============

The slice figures come from ``scripts/scan_shift`` on the routed slice of
run handoff_1, before its ECO, which adds no flops. The top's chains are
counted by the same script on ``tpf_top.v`` with ``tpf_slice.v``.

Rule scripts
------------

``rules/`` holds the product's rules as scripts for openroad, with every
layer, clock and pitch given by the caller.

======================== ===============================================================
script                   use
======================== ===============================================================
``padding.tcl``          ``rules_apply_padding 5 1``: one site of padding on each side of
                         every core cell with five or more signal pins, in each step that
                         legalizes
``reserved_tracks.tcl``  ``rules_reserve_tracks M7 4``: every fourth track of the layer
                         left out of the routing grid, after the tracks are made. It
                         returns the axis, first track and pitch for the report.
``clock_layers.tcl``     ``rules_apply_clock_layers {clk csr_clk} M2-M7 M6-M7``: clock
                         nets above leaf level on the clock layers, before global routing
``report.tcl``           the rules report on a routed database
``checks.tcl``           the report's measurements, one procedure for each rule
``judge.tcl``            the report's pass and FAIL lines
======================== ===============================================================

The report reads its settings from the environment:

======================= ========================================================= =========
setting                 meaning                                                   default
======================= ========================================================= =========
``RULES_ODB``           database, unless one is loaded                            none
``RULES_CLOCK_PORTS``   clock ports whose trees are traced                        none
``RULES_TRUNK_LAYERS``  layers of the clock trunks                                none
``RULES_RESERVED``      layer, one reserved track and the pitch, in um            none
``RULES_AREA``          x0 y0 x1 y1 in um, where reserved tracks are checked      all
``RULES_STRAP_UM``      widest supply strap on the reserved layer                 0.16
``RULES_ACCESS_UM``     trunk wire this near a pin of its net is pin access       1.0
``RULES_PAD_PINS``      signal pins from which a cell is padded                   5
``RULES_PAD_SITES``     padding sites on each side                                1
======================= ========================================================= =========

For the slice's database in the hand-off folder, whose reserved tracks are
every fourth M6 track from y = 0.012 um::

    RULES_ODB=tpf_slice.odb RULES_CLOCK_PORTS=clk RULES_TRUNK_LAYERS="M5 M6" \
      RULES_RESERVED="M6 0.012 0.256" openroad -exit -no_splash rules/report.tcl

On a database of the top the settings are ``clk csr_clk``, ``M6 M7`` and the
contents of ``tpf_top_tracks.txt``.

It prints one line for each rule and a count, and exits 1 when a rule fails
or a setting is missing:

=========================== ===============================================================
line                        passes when
=========================== ===============================================================
``rules/reserved_signal``   no signal shape on the layer comes within its spacing of a
                            minimum-width wire on a reserved track
``rules/reserved_supply``   no supply shape does, and none is wider than the strap limit
``rules/clock_trunk``       every wire of a trunk net lies on the trunk layers, except
                            pin access near a pin of the net
``rules/padding``           no other cell lies in a padded cell's padding sites, and those
                            sites lie inside the row
=========================== ===============================================================

A trunk net is a net of the tree, traced from the clock ports through
buffers, inverters and clock gates, that reaches no register, macro or clock
gate input. The cell names of the kit are set at the top of
``clock_layers.tcl``.

What is not signed off
----------------------

Both levels pass the sign-off command in the release run, one ``make
signoff`` at commit 4a786bd: the slice in run slice_signoff_11 and the top
in run top_signoff_13, each with SIGNOFF PASS. Two of the product's targets
stay open after three attempts each (``signoff/pending``,
``runs/own_checks.txt``):

* the clock trunk rule, with 19 segments (14.2 um) off M5 and M6 in the
  slice and 246 (357.1 um) off M6 and M7 at the top, all of them detailed
  routing's jogs beside clock buffer pins and short wires from clock gates,
  which the rules report prints when the chip build runs it on its own
  database;
* the banks' lead in the slice, 32.5 to 81.2 ps at SS against the plan's 30
  to 50 ps; sign-off's timing passes with it.

Beyond these, the lookup ways and the banks have only a typical timing view,
so every timing figure that passes through them is an estimate. The
hand-off views come from the release databases (slice_release_2 and
top_release_4, run handoff_6), and their acceptance check passes.
