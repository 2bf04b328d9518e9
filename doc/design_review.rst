Design review
=============

The plan was reviewed four times against the requirements, each time by
working concrete cases through it. The third review read the port rows and
the clock structure of the outlines of RTL freeze. Every fault below was shown by a failing case,
and the fix is part of "Interface of tpf_top", "Interface of tpf_slice" or the implementation plan. The
last column names the testbench run (``+test=NAME`` of ``tpf_tb``), the
protocol model ("Protocol models") or the implementation run that covers it.

First review
------------

==== ======== ================================================================ ================================================================ ==================================
id   severity failing case                                                     fix                                                              covered by
==== ======== ================================================================ ================================================================ ==================================
R1   serious  Fabric addressed by table position: a key that takes over a      The fabric stores bricks by key and level, carried in every      churn, slot lifecycle model
              way inherits the previous brick's fabric home, so fills return   header. Table entries only cache residency and can be replaced.
              another brick's voxels.
R2   serious  A region held at level 1 is not found by a level-0 request,      A miss probes the coarser levels in the tables and asks the      levels, slot lifecycle model
              which then allocates an empty brick and holds the region twice.  fabric, whose answer names the level that holds the region.
R3   serious  A slice hold reaches the crossbar two cycles late, and the       Four-entry input FIFO per slice port, bypassed when empty,       lanes, pipeline model
              updates already sent are lost.                                   with credits in the crossbar.
R4   serious  Upsample with a child in the parent's slice needs one read and   A 16 half-row staging buffer, so a transfer within one slice     levels
              eight writes per coarse half-row on single-port banks.           runs as reads, then writes.
R5   serious  A stage-8 result and an older queued write to the same bank      Writes leave each bank in order. A result goes straight to the   lanes, pipeline model
              compete, and the newer can land first and be overwritten.        bank only when its queue is empty.
R6   serious  Reset falls between edges while a ready is high, so the sender   Every ready and valid output is gated by the asynchronously      resets
              retires a transfer that the fuser drops.                         cleared reset synchronizer output.
R7   serious  A core reset in mid-transfer misaligns every later fabric        Header marks, request tags, a barrier after reset, and the       resets
              frame.                                                           fabric discards an eviction cut short.
R8   serious  A core reset clears the acknowledge before the register side     The core reset state crosses to the register side, which ends    csr
              sees it, so the write is made twice.                             the transfer with ack, read value 0 and no write. The core
                                                                               waits for the request to fall.
R9   serious  The 3-bit generation wraps after eight reuses, and a handle      Handle window, no reuse while an update to the slot is           churn, slot lifecycle model
              held across them writes into another brick.                      presented, in flight or under an op. The residual case of a
                                                                               multiple of eight reuses is specified.
R10  serious  Seam merges with 6-bit weights overflow 2-bit lane sizing; a     6-bit lane weights, 16-bit products, 126-entry table, weight     lanes, levels, seam
              weight sum of 0 has no reciprocal.                               clamped at 63, a zero sum leaves the voxel unchanged.
R11  serious  The 166.6 um lookup macros do not fit the spine's north half     86 um spine with 15 um strips of rows between the macro backs    runs/tpf_top_route.rst
              and cover the die centre.                                        and the slice pin edges.
R12  serious  Macros clocked after their drivers need about 108 ps of hold     Macros are clocked 30 to 50 ps before their driving registers.   runs/tpf_slice_clock.rst and
              at each input, up to 10% of cell area in buffers.                                                                                 tpf_slice_route.rst: banks 26
                                                                                                                                                to 79 ps ahead at SS, open
R13  minor    Padding counted as cell area makes the slice measure 54.8%,      The core is sized from unpadded area, and padded density is      runs/tpf_slice_route.rst: 58.8%
              not 56%.                                                         reported beside it.                                              routed, padded 42.6%, open
R14  minor    Stock M6 straps cover reserved tracks, and an M8/M9 grid cannot  Straps at most 0.16 um wide between reserved tracks, M5 and M7   runs/tpf_slice_route.rst: no
              reach rails and macro stripes that run the same way.             straps at the top.                                               wire on reserved tracks; top: 0
R15  minor    With two lanes a slice retires two voxels per cycle, not one     No change: the lane count follows trial synthesis and the        runs/trial_synthesis.rst
              half-row.                                                        throughput goal follows the lane count.
==== ======== ================================================================ ================================================================ ==================================

Second review
-------------

==== ======== ================================================================ ================================================================ ==================================
id   severity failing case                                                     fix                                                              covered by
==== ======== ================================================================ ================================================================ ==================================
S1   serious  After an upsample the coarse entry marks the region refined.     The fabric keeps the level record of every region and answers    levels, slot lifecycle model
              When that entry is replaced, a later coarse request fills the    FILL with COARSER or REFINED. The tables keep no record for
              stale coarse copy and loses what was fused at the finer level.   bricks that are not resident.
S2   serious  Updates with a live handle reach a slot after its contents were  Only responses start a handle window. A resample needs its       levels, slot lifecycle model
              copied by a resample, and are lost. Updates that renew the       source slots eligible and answers retry until then. A source
              window can postpone the level change forever.                    resident before the request is retired by a GEN beat that
                                                                               clears its live bit, before the request's fills and before its
                                                                               first read.
S3   serious  An update accepted before its brick's fill arrives is            The response is sent only when the brick is complete.            levels, slot lifecycle model
              overwritten by the fill, or deadlocks against the fill op.
S4   serious  A still camera at a distance threshold upsamples and             Coarsening needs the distance to pass the threshold by a         levels, slot lifecycle model
              downsamples the same region on every frame.                      margin (HYST); below it the finer brick is granted.
S5   serious  After a core reset, a delayed fill answer from before the        The first header after reset is BARRIER. No FILL is sent and     resets (seed 2), slot lifecycle model
              reset carries a tag that is valid again and is taken as the      every beat is dropped until its answer arrives.
              answer to a new fill.
S6   serious  An update held at the port by backpressure outlives its window   An update is within its window when its valid first rises in     levels, slot lifecycle model
              and is dropped after the slot is reused.                         it, and no slot is reused while a lane presents its handle.
==== ======== ================================================================ ================================================================ ==================================

Third review
------------

The port rows, the slice's clock port buffer, the trees of SLVT buffers and
the ECO's new order were read against the requirements and the plan, with two
probes of repair and legalization on a placed top of this change.

==== ======== ================================================================ ================================================================ ==================================
id   severity failing case                                                     fix                                                              covered by
==== ======== ================================================================ ================================================================ ==================================
T1   serious  Repair resized fixed port buffers in place (8 of 591, one to     The port buffers stay placed, not fixed, in their exclusive      top_trial_2: legal placement
              BUFx12f over a row-end tap), and legalization then stopped       region, so that a resized buffer is legalized again inside it.   after the tree and global route
              with DPL-0033.                                                   Making them dont_touch stopped repair on the net that drives
                                                                               an output's buffer (RSZ-3006, top_trial_2).
T2   serious  The ECO reconnects each changed net to mark it for the router,   Moot: that ECO order left nets unrouted on the slice             runs/tpf_closure.rst, ECO order
              and a dont_touch port net refuses the disconnect (ODB-0372).     (FLW-0984), and the old order, which reconnects nothing, is
                                                                               back.
T3   serious  The ECO legalized within 27 um, but a repeater on a port wire    The ECO legalizes with the level's displacement limit, 1,500     not yet run on a routed top
              over a slice has its nearest row up to 140 um away.              by 150 um at the top (b16bbfa).
T4   serious  Typing every tree net CLOCK changes nothing: all 629 tree nets   None in this pass. The guides keep trunks on their layers, and   slice_freeze_1: rules report,
              of the slice were clock nets already, so the trunk segments      detailed routing leaves them near pins. Open (clock_trunk).      27 segments (16.5 um)
              off their layers have another cause.
T5   serious  The slice's clock port buffer stands inside the core, more than  Put the slice's clock pin on M6, so that the wire to the buffer  slice_freeze_1: clk on M4 among
              1 um from the pin, so the port net's M4 wire breaks the trunk    runs on a trunk layer. Not made in this pass. Open               the trunk offenders
              rule's pin allowance.                                            (clock_trunk).
T6   minor    The banks led the free registers' mean, but most of their        Aim at the mean of all registers. Written and taken back out     open (bank_lead)
              drivers are gated registers, so they led all registers by 22.5   (c856200), since a change to the clock scripts restarts the
              to 34.0 ps, below the plan's 30.                                 slice from its tree. It waits for the next slice build.
T7   minor    The slices are hung on the top's tree by their slow-corner       None in this pass. Flat skew at FF is measured by the own        open (top_skew)
              latency only, and the top's wires do not scale like the          checks.
              slice's tree.
T8   minor    For outputs, the fixed buffer only drives the pin, and the       The flow notes say so. Repeaters from repair drive the wire.     top_trial_1: output paths
              register in the spine still drives the wire.
T9   minor    CI no longer held the placed slice to its utilization.           The placed slice is held at 53.3%, the routed 56% less the       make slice-check in CI
                                                                               tree and hold buffers (b16bbfa).
T10  minor    The flow notes trail the change, and ``tpf_port_buffer`` has     Flow notes updated (b7769b9). The clock port buffer's proc       reading the documents
              one definition in ``clock_balance.tcl`` and another in           keeps its name in this pass, since the two files are never
              ``scan_stitch.tcl``.                                             sourced in one session.
==== ======== ================================================================ ================================================================ ==================================

Fourth review
-------------

The clock and constraint changes of release 1.1 were read against the plan
(Metal and rules, Input budgets through the hierarchy) before the top was
built on them: the trunk pass, the flat input reference in the flow's
constraints, the ECO's hold step by extraction and the shared scripts of the
post-tree step. Probes ran on the release 1.0 databases.

==== ======== ================================================================ ================================================================ ==================================
id   severity failing case                                                     fix                                                              covered by
==== ======== ================================================================ ================================================================ ==================================
U1   serious  The trunk pass stops the top's detailed route: odb refuses to    Each held net's dont_touch was cleared for the pass and set      top_dev_1: route stage
              disconnect a pin of the 591 side-port nets that the port buffers again after it. The pass has since left the flow (U3).
              make dont_touch (ODB-0372 on fab_out_data[77]).
U2   serious  Windows of trunk pins under 0.7 um apart touch whatever their    Batches that kept nets with touching windows apart left 685      slice_trunk_2, slice_trunk_3
              nets, so the buffer's output pin between a clock gate and the    violations in their second batch, and the closed layers were
              buffer's input joins their windows, and the gate's M2 link to    taken out (U3).
              the buffer stays (g_queue[5].u_queue.g_entry[0].entry_clk).
U3   serious  The full route does not keep the trunk pass's routes: nets clean The trunk pass left the flow. Without closed layers it lowered   slice_dev_1, slice_dev_2,
              after the pass came out with M4 wires 2.4 um from their pins,    the slice's count to 11, but the slice's final netlist read      top_dev_1, runs/tpf_trunk.rst
              and the full route after the closed-layer pass ran about 30      setup -2.57 ps at SS, and the top's count rose. The rule stays
              times slower.                                                    open (clock_trunk).
U4   minor    The top's post-tree script read the constraints while the slice  The constraints are read once the slices hang on the tree, and   top_cts_1: lag computed, 0 at CTS
              pins were held off the tree, so they read 0 ps and the flat lag  they stop on a slice pin with no clock arrival.
              came out 0 for every stage up to the ECO.
U5   minor    A slice pin slew of exactly 80 ps, the table's last row, stopped The lookup takes the last row at 80 ps.                          a lookup at 0, 5, 12, 79.9, 80 and
              the constraints as beyond the table.                                                                                              90 ps
U6   minor    After the repair, the ECO reads the extraction again, so a net   None in this pass. The error stayed within the 3 ps hold margin  open, listed in the README
              whose loads moved behind a kept buffer keeps its old wire: on    in four such moves, and the next pass and the hold stage time
              the release slice a driver read 10.1 ps late and setup at        the routed result.
              _37747_/B fell from 140.5 to 132.0 ps.
==== ======== ================================================================ ================================================================ ==================================
