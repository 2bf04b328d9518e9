Benitoite-TPF implementation plan
=================================

Benitoite-TPF is the multi-resolution TSDF pyramid fuser of the headset
reconstruction processor. It keeps a working set of 64 voxel bricks at three
levels of detail, fuses depth samples from the projection unit into them,
moves bricks between levels as the camera distance changes, and fills and
evicts bricks over the memory fabric. It is built on ASAP7 at 1.1 GHz as two
levels: the top ``tpf_top`` and four copies of the hardened partition
``tpf_slice``. The ports, formats and registers are specified in
"Interface of tpf_top", and the slice's own ports and ops in "Interface of tpf_slice".

Data organization
-----------------

A brick holds 8x8x8 voxels of 16 bits (a signed 10-bit TSDF and a 6-bit
weight). A half-row of four voxels is one 64-bit word of a
``fakeram_256x64`` bank. Each slice holds 16 brick slots in eight banks. The
half-row ``hr = {z[2:0], y[2:0], x[2]}`` of slot ``s`` lies in bank
``{z[0], y[0], x[2]}`` at address ``{s, z[2:1], y[2:1]}``, so the eight
half-rows of an aligned 2x2x2 voxel block lie in eight different banks at
one address. A downsample therefore reads one coarse half-row's worth of
voxels in one cycle, and an upsample writes it in one cycle.

Units
-----

=========================== ======= =====================================================================
unit                        level   function
=========================== ======= =====================================================================
lookup and allocation       top     level selection, two 2048x39 indirection ways, slot state, victims
dispatch crossbar           top     four lanes to four slices, skid buffers, round-robin, credits
sequencer                   top     fill, evict, clear, upsample, downsample and seam op streams, staging buffer
link and register port      top     fabric framing and tags, barrier, register file and its crossing
slice                       slice   input FIFO, hazard compare, four fusion lanes, eight banks, op engine
=========================== ======= =====================================================================

Update pipeline
---------------

Cycle 0 is the cycle in which ``prj_upd_valid`` and ``prj_upd_ready`` are
both high.

===== ============ ==================================================================
cycle stage        work
===== ============ ==================================================================
0     accept       the lane's skid buffer takes the update
1     arbitrate    round-robin among lanes for each slice
2     dispatch     crossbar output register next to the slice pins
3     slice input  input FIFO (bypassed when empty), generation check
4     hazard       compare with half-rows in flight and in the write queues, bank address
5     read         bank data, forwarding select
6     products     ``t*w + s*v``, weight sum, reciprocal from the table
7     scale        multiply by the reciprocal, round, saturate, clamp at 63
8     write        to the bank, or to the bank's write queue
===== ============ ==================================================================

The write lands at the end of cycle 8, so five of the fourteen cycles that
the projection unit allows are spare. Division by the weight sum is replaced
by a 126-entry table of reciprocals, one per possible sum, in the way that
"Area-Efficient Linear Regression Architecture for Real-Time Signal
Processing on FPGAs" (section III, Proposed Scheme) replaces its division by
constants precomputed for each allowed sequence length and stored in a ROM.
The accumulators are sized by bit growth, as in its section IV.B
(Accumulators Bit-width): a product of a 10-bit TSDF and a 6-bit weight is at most 32,193 in
magnitude and needs 16 bits, the sum of two such products 17 bits, and the
product with a 16-bit reciprocal 33 bits, of which bits 24:15 give the
result before saturation.

``LANES`` is 4, so a slice retires one half-row update (four voxels) per
cycle and the fuser sixteen voxels per cycle. The lane count was chosen by
trial synthesis (runs/trial_synthesis.rst).

Clocks, resets and modes
------------------------

================ ================== ==========================================
clock            period             use
================ ================== ==========================================
``clk``          909 ps, 10 ns      everything but the register port
``csr_clk``      10 ns              register port, asynchronous to ``clk``
================ ================== ==========================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, ``scan_en`` is 1 and both resets are held inactive. The ``shift``
constraints leave ``scan_en`` free, so that its paths to every scan enable
are timed at the shift period, while the flow gives them 11 core periods.
Each scan chain holds registers of one clock domain only. Flip-flops use synchronous resets,
because no ASAP7 scan flip-flop has an asynchronous one. Both resets are
asserted asynchronously and released through two-stage synchronizers, which
are the only registers left off the chains. The register port crosses into
the core by a four-phase handshake with two-stage synchronizers, and the
address and data are held stable by the protocol, so they cross without
synchronizers of their own.

Clock gates are ASAP7 ICG cells behind the ``tpf_clock_gate`` wrapper, with
the test enable tied to ``scan_en``. The skid buffers' data registers are
enable registers without a clock gate. Their loads come from the handshakes
(a port's valid, or a downstream pop that decodes the buffer's own head), and
a gate samples its enable at its own clock, which leads the registers below
it by the latency of their tree, about 250 ps at the top. The bank and lookup macros are clocked
30 to 50 ps before the registers that drive them. Their 50 ps hold time is
then met by the clock tree and not by buffers, because the paths into them
are short register-to-pin paths that can give up that much setup, and the
paths out of them gain it.

Both levels' trees are built of SLVT buffers, so that their latencies scale
alike from SS to FF. The slice's tree starts at a buffer beside its clock
pin, and its timing views carry the latency from the pin. Each slice pin is
driven by a chain of buffers of its own from the top's clock pin, and the
top's own tree is delayed at its root until the mean of its registers lies
one slice register latency after the latest slice pin. The earlier chains
then start from a later net near the root, so that every slice's registers
are clocked with the top's. The macros
lead the mean of all registers, gated ones too, since most of the registers
that drive the banks are gated. The tree sets each bank's lead from its
estimates, and the slice's ECO only reports each bank's lead by the
extracted arrivals (FLW-0986). An ECO that moved the banks' clock buffers by
those arrivals was tried and taken out: the moved buffers' wires read up to
50 ps off their estimates after routing (runs/tpf_release.rst). The routed
slice's banks lead by 32.5 to 81.2 ps at SS (run slice_release_2), outside
the 30 to 50 ps above, and that class is open.

Floorplan
---------

Size
~~~~

The size of each level is its synthesized cell count. The requirements
estimate about 22,000 cells for a slice, 15,000 for the top's own logic and
103,000 for the fuser, and the design is larger at both levels. The counts
below are standard cells without macros, taps, fill and decap, from the
routed levels of runs slice_freeze_2 (commit afd0260) and top_swap_2
(commit b9a8bc5), and the synthesized counts from runs slice_signoff_5 and
top_signoff_6. The fuser counts four slices and the top's own cells.

=============== ============ ============ ============ ===========================
level           estimate     synthesized  routed       synthesized over estimate
=============== ============ ============ ============ ===========================
slice           22,000       30,718       36,588       1.40
top's own       15,000       30,349       40,196       2.02
fuser           103,000      153,221      186,548      1.49
=============== ============ ============ ============ ===========================

The routed counts add the buffers of placement and repair, the clock trees
and the hold buffers. No logic was added to reach a size, and none of the
function was left out to stay near the estimates.

``LANES`` stays at 4. With 2 lanes a slice cannot sustain one four-voxel
half-row update per cycle, and trial synthesis showed that 2 lanes save only
5,400 cells (16%), because the write queues, the front end and the op engine
do not depend on the lane count (runs/trial_synthesis.rst).

The ``cells`` value in each level's sign-off limits is the plan's ceiling:
44,000 cells for a slice and 30,000 for the top. Sign-off holds the
synthesized netlist, buffers and ties aside, to 1.5 times that value, and
both levels pass (runs slice_signoff_2 and top_signoff_5). The top's 30,349
cells, buffers and ties included, are about 1% above its ceiling.

Slice
~~~~~

An estimate of 22,000 cells of about 0.11 um2 each and the 5,618 um2 of
banks gave a first core of 120 um square. Trial synthesis replaced it
(runs/trial_synthesis.rst):

=============================== ================== ========================================================
quantity                        value              derivation
=============================== ================== ========================================================
standard cells at synthesis     30,777             LANES 4, commit 9aeb47f
banks                           8                  16.72 x 42 um each, 5,618 um2
core area at 56%                17,990 um2         10,072 um2 placed / 0.56
core outline                    134.0 x 134.2 um   2,482 sites by 497 rows
die outline                     136.2 x 136.4 um   four rows of margin on each side
=============================== ================== ========================================================

Taps count in the 56% but placement padding does not. The project's
utilization script reports the padded density beside it. The banks stand in
two rows of four along the north and south edges, each row made of two facing
pairs so that every bank's pin edge opens onto a channel of at least 10 um.
The lanes and write queues fill the band between the rows, and the front end
and the op engine sit along the pin edge. The pins lie on the edge that
faces the central spine (east, as drawn at R0), in the half of that edge
nearest the die centre.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The clock tree and its hold buffers add area after placement, so the 56% is
met on the routed slice only if the core is sized from routed area. The
routed slice of commit 8282fcf (``runs/tpf_slice_route.rst``) measures 58.8%
of its 17,985 um2 core, 10,575 um2 of cells, taps and banks.

=============================== ================== ========================================================
quantity                        value              derivation
=============================== ================== ========================================================
core area at 56%                18,884 um2         10,575 um2 routed / 0.56
slice core outline              137.5 x 137.4 um   2,546 sites by 509 rows
slice die outline               139.6 x 139.6 um   four rows of margin on each side
top die outline                 375.2 x 298.7 um   2 x 139.6 + 86.0 + 9.9 wide, 2 x 139.6 + 9.2 + 10.4 high
=============================== ================== ========================================================

The clock tree and hold buffers add about 5% to the placed area (10,575 um2
routed against 10,072 um2 placed), so the placed slice is held at 53.3%,
which the routed slice then raises to 56%.

These outlines follow from the frozen RTL. The slice's floorplan uses them
from commit 2e51116 (die 139.644 x 139.616 um, core 137.484 x 137.43 um)
and the top's from commit 1083c58 (die 375.246 x 298.62 um).

Top
~~~

=============================== ============ ==========================================
quantity                        value        derivation
=============================== ============ ==========================================
die width                       375.2 um     2 x 139.6 (slices) + 86 (spine) + 9.9 (margins)
die height                      298.6 um     2 x 139.6 (slices) + 9.2 (channel) + 10.2 (margins)
spine width                     86 um        2 x 20.33 (ways) + 15 (selector) + 2 x 15 (strips)
lookup ways                     2            20.33 x 166.6 um, from the north margin down
=============================== ============ ==========================================

Slice 0 (``u_slice_nw``) is placed R0 with its pins on its east edge, slice 1
(``u_slice_ne``) MY, slice 2 (``u_slice_sw``) MX and slice 3
(``u_slice_se``) R180, so every slice's pins face the spine and meet the
crossbar near the die centre. The two lookup ways are mirrored so that their
pins face the 15 um column between them, which holds the selector. Between
each way's back and the slice pin edges runs a 15 um strip of rows with the
skid buffers, the crossbar output registers and credit counters of the two
slices on that side, and the op and read registers of each slice. The
sequencer, the link and the register port fill the spine below the ways. The
projection pins are on the west edge around the west channel, the fabric
pins on the east edge around the east channel, and the register port,
clocks, resets and scan at the south end of the spine. Rows in the side
margins across the two pin windows (port rows) hold only the side ports'
buffers, each placed beside its pin, so that a buffer and not the port drives
the wire across the channel to the spine. A column of rows across the middle
of each channel holds one repeater for each of these wires.

Metal and rules
---------------

Slices route on M1 to M6 with their supply pins on M6. The top routes on M1
to M7 with its main grid on M8 and M9, and has M5 and M7 straps because M8
runs in the same direction as the rails and the macros' M4 supply stripes.
Clock nets above leaf level run on M5 and M6 in a slice and on M6 and M7 at
the top. Every fourth M6 track over a slice and every fourth M7 track over
the top are kept free of signal and supply wires, and supply straps on those
layers are at most 0.16 um wide and placed between reserved tracks. Every
cell with five or more signal pins gets one site of padding on each side.
These rules are generated by script from the kit's LEF files, and a rules
report on each routed database counts their violations.

The rules report allows a trunk wire below the trunk layers only within
1 um of one of the net's pins. Routing the trunk nets first, before the
signal nets, lowered the slice's count but cost its bank write paths their
setup margin, and it is not part of the flow (``runs/tpf_trunk.rst``).

Clock, power and budgets
------------------------

=============================== =================== ============================
quantity                        slice               top or through the hierarchy
=============================== =================== ============================
insertion delay                 350 ps at most      595 ps at most
skew                            80 ps at most       100 ps at most
static IR drop                  1.5% of the supply  1.5% to the slice pins, 3% in all
macro power assumed             3 mW each           5 mW each
=============================== =================== ============================

The slice's clock pin sits in the middle of its pin edge, and its M4 shape
reaches 1.2 um into the slice, across the core margin to the port buffer, so
that the clock's first wire lies within the pin. The slice's clock nets take
no double-spacing rule, as the top's do not, because trunk nets with the
rule left M5 and M6 near their pins about three times as often. The top's trunk
reaches the four slice clock pins, the two lookup ways and the top's own
registers, and the top's registers are balanced to the slices' registers
through the latency in the slice's timing view. The IR-drop limit of 3% per
rail is shared equally between the levels because their drops add.

Input budgets through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input and output budgets count from the mean clock arrival at the
registers. At the top alone the slices are macros, and the mean takes the
top's own registers only. Flat through the hierarchy it takes the slices'
flops too, which arrive later at SS, so every input budget starts later and
is shorter by the difference. The flow's constraints count the input budgets
from the flat mean once the tree is built, while sign-off at the top alone
keeps the top's own mean.

The flat mean at SS is computed in the flow as

.. math::

   \bar{t}_{flat} = \frac{\sum_{top} t_r + N_s \sum_{i=1}^{4} \left(t_{pin,i} + d \, L_s(s_i)\right)}{N_{top} + 4 N_s}

where :math:`t_r` is the late clock arrival of each of the top's own flops,
:math:`t_{pin,i}` and :math:`s_i` are the late arrival and the slew at slice
*i*'s clock pin, :math:`d` is the late derate of 1.05, :math:`N_s` is the
number of flops in a slice, and :math:`L_s(s)` is the slice's mean flop
latency from its clock pin at pin slew *s*, without derate. The slice's
views give :math:`N_s` and :math:`L_s` at slews of 0 to 80 ps
(``tpf_slice_flops_slow.txt``, measured on the routed and extracted slice),
and the flow interpolates between them. Each input delay then takes
:math:`\bar{t}_{flat} - t_{ref}` more, where :math:`t_{ref}` is the late
arrival of the top's reference register, the one nearest the top's own mean.

On the release 1.0 databases (slice_release_2 and top_release_4) this mean
was 453.56 ps, against 453.52 ps over every flop in flat timing, and the
inputs took 4.6 ps more. Flat timing's own reference is the flop nearest
the flat mean of midway arrivals, whose late arrival was 0.9 ps above the
late mean there, and the flow's setup margin covers that difference.
Outputs and hold only gain from the later flat reference, except hold at the
outputs, which the top's hold margin covers and flat timing checks.

Other targets are measured by the project's own scripts: SLVT at most 35% of
cells, hold buffers under 10% of cell area, slice utilization 56%, channel
widths at most 10 um, skew and insertion delay through the hierarchy, and
flat timing across both levels. Figures that rest on the fakeram views,
which have one timing view for all corners, are estimates.
