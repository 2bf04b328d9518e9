Own checks on the routed layouts
================================

Some targets of Benitoite-TPF are not judged by sign-off: the product's
layout rules, the threshold mix, the hold buffer area, the slice utilization
and the channels between slices, the clock tree through the hierarchy, flat
timing across both levels and the share of the IR-drop limit that each level
takes. Four scripts measure them on the routed databases, final netlists and
parasitics. They read the build results and write nothing.

Every script prints one line for each item, starting with ``pass`` or
``FAIL`` and giving the figure (``info`` lines give figures that have no
target), and ends with the count of passed and failed items, in the manner of
``scripts/check_floorplan.tcl``. The exit status is 1 on any failed item and
on anything that cannot be measured, such as a missing file, a design with no
routed wire or no clock tree, a report without the expected figure or a tool
error.

Targets
-------

======================== ================================= =================================
item                     slice                             top, or through the hierarchy
======================== ================================= =================================
clock trunk layers       M5 and M6                         M6 and M7
reserved tracks          every fourth M6 track             every fourth M7 track
supply straps            at most 0.16 um wide on M6,       at most 0.16 um wide on M7,
                         clear of reserved tracks          clear of reserved tracks
placement padding        one site on each side of cells    one site on each side of cells
                         with five or more signal pins     with five or more signal pins
SLVT share               at most 35% of standard cells     at most 35% of standard cells
hold buffers             under 10% of standard-cell area   under 10% of standard-cell area
utilization              56% within 2 points               reported only
channels between slices                                    at most 10 um
clock insertion delay    350 ps                            595 ps
clock skew               80 ps                             100 ps
static IR drop per rail  1.5% of the supply                1.5% at the top, 3% in all
flat timing                                                setup and hold slack not negative
======================== ================================= =================================

Running the checks
------------------

The scripts are run from the repository root. The clock and timing scripts
take the final netlists and parasitics from ``build/flow`` unless
``TPF_SLICE_NETLIST``, ``TPF_SLICE_SPEF``, ``TPF_TOP_NETLIST`` or
``TPF_TOP_SPEF`` name other files.

.. code-block:: sh

   TPF_LEVEL=tpf_slice TPF_ODB=build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.odb \
     openroad -exit scripts/check_routed.tcl
   TPF_LEVEL=tpf_top TPF_ODB=build/flow/tpf_top/results/asap7/tpf_top/base/6_final.odb \
     openroad -exit scripts/check_routed.tcl
   TPF_LEVEL=tpf_slice TPF_CORNER=slow sta -exit scripts/clock_tree.tcl
   TPF_LEVEL=tpf_top TPF_CORNER=fast sta -exit scripts/clock_tree.tcl
   TPF_CORNER=slow sta -exit scripts/flat_timing.tcl
   scripts/ir_share

``clock_tree.tcl`` and ``flat_timing.tcl`` load one corner per session, so
each is run once with ``TPF_CORNER=slow`` and once with ``fast``. The slow
corner reads the platform's SS NLDM libraries and the fast corner its FF
libraries, for the LVT, RVT and SLVT cells, with the single timing view of
each fakeram macro. ``ir_share`` reads the reports of the last
``signoff run`` of both levels.

================== ============== ===========================================
script             tool           run time and memory
================== ============== ===========================================
check_routed.tcl   openroad       11 s and 0.4 GB on the routed slice
clock_tree.tcl     sta            16 s and 0.7 GB for the slice, about 1 min through the hierarchy
flat_timing.tcl    sta            3 min and 2.7 GB for each corner
ir_share           python3        under 1 s
================== ============== ===========================================

Rules, threshold mix and area (check_routed.tcl)
------------------------------------------------

The script reads one database, a slice (``TPF_LEVEL=tpf_slice``) or the top
(``tpf_top``), and reports these items.

========================= =======================================================================
item                      measurement
========================= =======================================================================
``rules/reserved_signal`` signal and clock wires and via metal on the reserved layer that lie
                          closer to a reserved track than the layer's spacing rule allows
``rules/reserved_supply`` supply straps on the reserved layer wider than 0.16 um or within
                          spacing of a reserved track
``rules/clock_trunk``     wire segments of clock trunk nets off the two trunk layers
``rules/padding``         padding violations
``vt/slvt``               SLVT cells as a share of the standard cells
``hold/buffers``          area of the hold buffers as a share of the standard-cell area
``utilization``           cells, taps and macros over the core, with the padded density
``channel/NORTH-SOUTH``   the gap between the placed outlines of two slices (top only)
========================= =======================================================================

Each rule item gives the count of violations and the first five offenders
with their coordinates in um. The clock item also gives the length of the
offending segments. The four rule items are measured by the procedures of
``scripts/rules/checks.tcl``, which the rules report of the hand-off also
runs.

The reserved tracks are read from the block property that
``tpf_reserve_tracks`` writes at the floorplan, so the check follows the
phase that the floorplan chose. A wire shape counts when a wire of minimum
width on a reserved track would be less than the minimum spacing away from
it. The same rule and the 0.16 um limit are applied to the supply straps, as
``scripts/check_floorplan.tcl`` applies them after placement. Supply vias are
not measured, since they lie within the straps that they join.

The clock tree is traced from the clock ports (``clk`` in the slice, ``clk``
and ``csr_clk`` at the top) through buffers, inverters and clock gates. A net
of the tree that connects to a register, macro, slice or clock gate pin is a
leaf net, and every other net of the tree is a trunk net. Leaf nets are free
to use the signal layers. A trunk segment off the trunk layers is left aside
as pin access when it lies within 1 um of one of the net's pins, since every
via stack down to a buffer pin and the router's short pin-access jogs lie
there. A database with no trunk net, as before the clock tree is built, fails
the item.

Padding is checked as the detailed placer applies it from
``flow/common/padding.tcl``: the padded masters are the core cells of the
loaded LEF with five or more signal or clock pins
(``tpf_padded_masters 5``). The site on each side of a padded cell must lie
inside its row and be covered by no other cell, and no site may be the
padding of two cells, so two padded cells stand at least two sites apart.
Fill and decap cells (LEF class ``CORE SPACER``) are inserted into the free
sites after placement and are ignored.

The threshold mix and the hold buffer area are taken over the standard cells
without fill, decap and taps (LEF classes ``CORE SPACER`` and ``CORE
WELLTAP``) and without macros. A cell's threshold is read from its name
(suffix ``_L``, ``_R`` or ``_SL``), and a cell of another name fails the
item. Hold buffers are the cells that the hold repair of OpenROAD inserts,
which it names ``hold`` followed by a number. The rule used is exactly that
instance name, whatever the master.

Utilization is measured as ``scripts/check_floorplan.tcl`` measures it: the
area of all cells but fill, taps included, plus the macros, over the core.
The padded density adds two sites to each padded cell and divides by the core
outside the macros. Only the slice has a utilization target.

At the top, the plain channels are the gaps between the two slices of each
column (``u_slice_nw`` above ``u_slice_sw`` and ``u_slice_ne`` above
``u_slice_se``). The spine between the columns holds logic and the lookup
ways and is not a channel.

Clock tree (clock_tree.tcl)
---------------------------

With ``TPF_LEVEL=tpf_slice`` the script times the slice's final netlist with
its SPEF. With ``TPF_LEVEL=tpf_top`` it reads the top's final netlist and the
slice's, links ``tpf_top`` and reads the top's SPEF and the slice's SPEF once
for each copy (``read_spef -path``), so that the tree is timed from the top's
``clk`` port to every register inside the slices.

The functional-mode SDC of the level is read for the clock and the port
drivers, clocks are propagated and the timing derates are removed, so the
figures are the tree's own delays. The sinks are the clock pins of every
register clocked by ``clk`` (``all_registers``) and the ``clk`` pins of the
fakeram macros (banks and lookup ways). The insertion delay of a sink is the
latest arrival of the rising edge at its pin, less the arrival at the first
cell pin after the ``clk`` port (the earliest, where the port drives
several). That arrival holds the delay of the SDC's driving cell outside the
chip and of the short wire from the port, and is printed on the first line.
The skew is the largest insertion delay less the smallest, over all sinks, and
the worst pair is those two pins. A sink that the clock does not reach fails
the run.

=================== ==============================================================
line                content
=================== ==============================================================
``info sinks``      register and macro clock pins, corner, arrival after the port
``insertion/max``   largest insertion delay and its pin, against the target
``info insertion``  smallest insertion delay and its pin
``skew``            skew and the worst pair, against the target
``info skew``       skew over the registers alone, without the macros
=================== ==============================================================

The skew is global, over every pair of sinks, which is stricter than the
skew between launching and capturing registers that a timing report gives.
The banks and lookup ways are clocked 30 to 50 ps ahead of the registers on
purpose, and that lead is part of the judged skew, so the skew over the
registers alone is printed beside it.

Flat timing (flat_timing.tcl)
-----------------------------

The script reads both final netlists, links ``tpf_top``, reads the top's SPEF
and the slice's SPEF with ``-path`` for each of the four copies, and reads
``constraints/tpf_top_func.sdc`` with ``clock_tree_built`` set, so that the
port budgets count from the mean clock arrival as in sign-off. Clocks are
propagated.

========================== ==========================================================
line                       content
========================== ==========================================================
``setup/CORNER``           WNS and TNS over the whole design, failing below 0 ps
``hold/CORNER``            worst hold slack and hold TNS, failing below 0 ps
``info crossing/CHECK``    the ten worst endpoints of paths through a slice port
========================== ==========================================================

A path crosses the slice boundary when it passes through a port of one of the
slice instances. The worst crossing path of each check is printed in full
after its list, with the clock paths expanded.

Flat timing in ``sta`` takes about two minutes a corner at 160,000 cells.
Hold inside a block can be 4 to 6 ps worse in the flat run than in the
block's own run, so a hold slack of a few ps in the slice alone is no margin.
Both corners use the one SPEF that the flow extracts, since ASAP7 has a single
RC corner.

IR-drop shares (ir_share)
-------------------------

``signoff run`` reports the static drop of each supply net in the items
``drop/VDD`` and ``drop/VSS`` of its ``ir`` check, as a share of the supply,
and the worst of them as the figure ``ir_drop_pct``, in
``build/signoff/NAME/report.json``. ``ir_share`` reads these for
``tpf_slice`` and ``tpf_top`` and holds each rail to 1.5% in the slice, 1.5%
at the top and 3% for the two added. A missing report, ``ir`` check, rail or
``ir_drop_pct`` figure fails, and so does a report whose rails do not give
its ``ir_drop_pct``. The figures are used as recorded and are not computed
again.

.. code-block:: sh

   scripts/ir_share --slice build/signoff/tpf_slice/report.json \
     --top build/signoff/tpf_top/report.json

The top's figure is the worst drop at any of its instances, the slice pins
included, so it bounds the drop from the top's supply pins to the slice pins.
The script does not check that the two reports were made from the current
databases.
