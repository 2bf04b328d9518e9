tpf_slice to GDS
================

The slice of commit 8282fcf (RTL of commit 9aeb47f) was taken from its
placement through the clock tree (``runs/tpf_slice_clock.rst``), global and
detailed routing, fill and the final netlist, SPEF and GDS by ``make
slice-views``, on 8 threads. The sign-off command then ran whole on it.

Flow
----

============== ========== ===============================================
step           time       result
============== ========== ===============================================
clock tree     2 min 36 s 22 gates moved, 3,544 hold buffers, WNS +10.1 ps
global route   4 min 19 s no overflow, 355,461 um, WNS -5.3 ps after repair
detailed route 47 min     9,096 violations after the first pass, 0 after 8
fill, report   2 min      final netlist, SPEF, GDS of 54 MB
============== ========== ===============================================

Detailed routing took 16 GB at its peak.

Sign-off
--------

``signoff run signoff/tpf_slice.toml`` gave 22 passed checks. Placement,
grid, routing, DRC (no marker outside the 12 rules that stock blocks break),
LVS, equivalence, the RTL match, crossings, power (53.7 mW on the workload,
48.8 mW of it the banks' assumed 3 mW each) and IR drop (0.61%) passed.

======================= ============ ============ ============
mode and corner         setup ns     hold ns      limit
======================= ============ ============ ============
func SS                 -0.0056      0.0220       0
func TT                 0.1979       0.0112       0
func FF                 0.2613       0.0062       0
shift SS, TT, FF        6.62 or more 0.0062       0
======================= ============ ============ ============

One endpoint misses setup at SS, from ``u_ops.beat_index[0]`` to the write
data of ``u_bank3``::

    fail setup/func/SS: -0.005606 ns (at least 0), u_ops.beat_index[0]$_DFF_P_/QN to u_bank3.u_ram/wd_in[20]

Ten pins break the 0.32 ns slew limit at SS, four at TT and 14 at FF, the
worst ``_43564_/A1`` at 0.343 ns. Both are left for an ECO on the routed
database. The clock latency is 334 ps, the skew 67 ps and the clock slew 43
ps at the register pins, as sign-off reads them.

The checks that run the testbench failed on configuration. The bench needs
the lookup ways' model, which the slice's configuration did not name, and
with only the ``workload`` run the slice reached 86.6% of lines, 69.8% of
branches and 17 of 30 mutants. The configuration now names the ways and
counts the top's other seven runs as an extra bench, which covers all of the
slice's lines and branches (``--only coverage``, 100% and 100%). The slice's
own bench alone, which binds at a release, still gives the figures above. Gate-level simulation from a
random and an all-ones start stopped on a design assertion in the first
cycle, before the testbench had asserted any reset. The testbench now turns
the design's assertions on after the first release of both resets, and
gate-level simulation then passed on the synthesized and the final netlist
(``--only gatesim``).

A whole run with both fixes (``--record``, which wrote ``runs/signoff.csv``)
passed 24 checks and failed on mutants, 24 of 30 over all modules against
26. The testbench of commit 113ebd3 catches 28 of 30 (``runs/function.rst``).

The project's own checks
------------------------

======================================= ============ ==========================
item                                    limit        routed slice
======================================= ============ ==========================
insertion delay, SS (from the port)     350 ps       342.5 ps
insertion delay, FF                     350 ps       191.4 ps
skew over the registers, SS and FF      80 ps        70.4 ps and 39.6 ps
banks ahead of the registers, SS        30 to 50 ps  26.3 to 78.5 ps
SLVT share of cells                     35%          10.7%
hold buffers, share of cell area        10%          5.73% (3,832 buffers)
utilization                             56%          58.8% (padded 42.6%)
padding violations                      0            0
signal or supply on reserved M6 tracks  0            0
clock trunk segments off M5 and M6      0            58 (80.6 um)
======================================= ============ ==========================

Utilization grew from 56.0% at placement to 58.6% with the clock tree and
its hold buffers and to 58.8% after routing. At 56% the core would have to
be 18,884 um2, 5% more than the 17,985 um2 of this floorplan. Of the 58
trunk segments off their layers, 47.8 um belong to one net,
``clknet_leaf_0_clk``, which the tree builder made a leaf net and which only
drives a bank's clock buffer and a delay buffer once the banks hang on the
tree. The rest are short runs on M2 to M4 beside buffer pins and jogs of
0.03 to 0.5 um. ``runs/tpf_slice_route.png`` has since been drawn again
from the rebuilt slice of run slice_release_2.
