Verification
============

The top-level testbench ``tpf_tb`` (``tb/tpf_tb.sv``) drives one ``tpf_top``
through its ports only. It plays the projection unit, the memory fabric and
the register requester, and it checks every transfer against the reference
model in ``tb/tpf_ref_pkg.sv`` and ``tb/tpf_voxel_pkg.sv`` (the voxel
arithmetic), written from "Interface of tpf_top". The model keeps the expected
contents of every resident brick and of every brick that the fabric holds, the
fabric's level record, the handle of each slot, and the counters. At the end
of each run the bench writes ``CTRL.flush``, waits until it reads 0, and
compares every brick that the fabric holds with the model, bit for bit.

Running the bench
-----------------

The bench is built with Verilator (``--binary --timing``) from the RTL, the
three files above and models of ``fakeram_256x64``, ``fakeram7_2048x39`` and
``ICGx1_ASAP7_75t_R``, which sign-off supplies. Each run takes its plusargs
from the list below, and sign-off adds ``+period_ns=`` last. ``csr_clk`` runs
at 10 ns with a random phase. A run prints ``BENCH PASS`` as its last line
when no check failed, and every failure is a line that starts with
``BENCH FAIL``. A watchdog ends a run that passes its cycle limit.

=================== ============================================================
plusarg             meaning
=================== ============================================================
``+test=NAME``      the run, from the table of runs
``+seed=N``         seed of the bench's own random numbers (default 1)
``+period_ns=P``    ``clk`` period in ns (default 0.909)
=================== ============================================================

Reference model
---------------

The lane arithmetic, downsample and upsample follow "Interface of tpf_top",
section Updates, with the reciprocal table computed as
``(2^16 + k) / (2k)`` in integers. A restitch merges each face layer of a
created brick with the adjacent layer of a resident brick one level coarser,
taking the neighbour voxel that holds the fine voxel's position. The order of
the faces is not specified, so a voxel that lies on two restitched faces is
marked open and takes the value of the next write-back of its brick. The
summary line of each run counts such voxels.

The fabric model answers a FILL from its level record as the specification
says, in order and after a random latency of 2 to 20 cycles unless a case
holds the answer longer, with random gaps on ``fab_in_valid`` and random
``fab_out_ready``. A brick that the record holds but that the fabric never
received is answered EMPTY. BARRIER is answered with its own tag after every
older answer, and answers that were queued before a core reset are still
sent after it. The BARRIER tag is checked to advance by one for each core
reset since the previous BARRIER.

Each allocation request is followed step by step through the level
selection of "Interface of tpf_top", section Level selection and allocation.
The model expects every FILL, REFINE and COARSEN header in order (children
of a downsample in any order), and the response's status, level and bit 11.
EVICT headers may come at any point of a request.

Rules that the bench applies
----------------------------

Where the specification leaves a number or an order to the bench, these
rules hold:

* A handle window is counted from the first cycle in which the granted
  response is valid, and it keeps the ``WINDOW`` value of the request that
  granted it. The bench presents an update only while at least 8 cycles of
  its window remain, except in the cases that send late or stale handles.
* Each half-row of a brick is updated from one lane only until the bench has
  seen ``UPDATE_COUNT`` reach its own count, so the order among lanes never
  matters.
* An EVICT, REFINE or COARSEN of a brick fails if its header arrives more
  than 2 cycles before the brick's window ends, or while a lane presents an
  update to it that it has presented since before the request was taken.
* A FILL is outstanding until the last beat of its answer has been taken.
* A retry fails when the request names a resident brick, when it comes
  before any FILL with more than 8 slots free (except for the request that
  the ``churn`` run aims at a full set), or when every window had closed and
  no update had been accepted for 200 cycles.
* When every slot but one is in its window, and that slot's window closed at
  least 8 cycles before the request and no update names it, a request for a
  new brick must be granted in that slot at once. The ``churn`` run applies
  this with keys whose sets hold no resident brick.
* Until the first resample after a core reset, every brick is granted when
  it is made resident, so the first grant of each slot must carry
  generation 0.
* ``prj_alloc_ready`` and ``prj_upd_ready`` stay low for 2048 cycles after
  ``rst_n`` is released, and ``prj_alloc_ready`` must rise within 2064.
* ``csr_ack`` must be seen within 9 ``csr_clk`` edges of ``csr_req``. A
  write that is open at the port when ``rst_n`` is asserted must end with
  ``csr_rdata`` 0. A read may end with 0 or with the value that it read.
  A request raised while the core is in reset may wait for
  it.
* A request raised in the first three ``csr_clk`` cycles after ``rst_n`` is
  released may be ended as if the reset had met it. A read that returns 0
  then counts as ended, and a write counts as not made until the register
  has been read back.
* For a request held through ``csr_rst_n``, the bench drives the register
  port itself and takes ``csr_ack`` at the falling edge of ``csr_clk``. With
  no acknowledge, it lowers ``csr_req`` at the third or fourth rising edge
  after the release, because the port's own reset ends at the second. It
  raises the next request at the following edge, or 12 edges later, and that
  request must be acknowledged within 9 edges with its own data. A request
  raised in a port reset rises at the first, second or third edge after
  ``csr_req`` fell at the assertion. One that rises before the first edge of
  the reset is high at every edge, so the port cannot tell it from a held
  request, and the bench does not send it.
* An update accepted while no brick has been resident since the last core
  reset is dropped, whatever its handle.
* A late update with the handle of the brick that the request in progress
  upsamples is fused or dropped, according to whether it reaches its slice
  before the source is retired. The bench sends such updates from one lane,
  reads the counters after the response, and takes the first ones as fused
  and the rest as dropped. The children are then computed again from the
  source with the fused updates. After the response, an update with the
  handle of a resample source or of any child of a downsample must be
  dropped.
* While ``fab_out_ready`` is held low with data beats of a flush left, ``CTRL``
  must read 1. A read raised 20 cycles after the last beat must read 0.
* No ready or valid output may be high at any ``clk`` edge in core reset, or
  1 ps after ``rst_n`` falls. ``csr_ack`` is held to the same at
  ``csr_clk`` edges and at ``csr_rst_n``. Outputs are judged only after
  their reset has been asserted once.
* A random state is made by driving random values on every input, with no
  regard to the protocols, for 100 to 400 ``clk`` cycles. Outputs are not
  judged from then until their reset has been asserted again.

Runs
----

The findings are those of the tables in "Design review".

=========================== ======================================================================== ==================
run                         what it checks                                                           findings
=========================== ======================================================================== ==================
``+test=workload``          16 level-0 bricks, four lanes sending every cycle, each lane to another  R15
                            slice, over 3,000 cycles. Prints ``FIGURE voxels_per_cycle``. Then
                            41 grants and 41 single updates, each raced against a register read
                            (see Update latency). Prints ``FIGURE update_latency_cycles``.
``+test=lanes``             A row of bricks along x. Zero weight sums, +511 and -512 samples back    R3, R5, R10
                            to back on one half-row, the weight clamp, a scaled sum 4 below a
                            rounding step, a write queued behind four reads of its bank and then
                            its half-row again, four lanes into one bank of one slice, then each
                            bank in turn from four, three and two lanes with two half-rows a
                            brick at one address, then random traffic with gaps.
``+test=levels``            Fuse at level 1 and level 2, request a level-0 child (two upsamples),    R2, R4, R10, S1,
                            children in the parent's slice, a level-2 request over level-0 bricks,   S2, S3, S4, S6
                            both hysteresis margins, a restitch at weight sums of 126 and 71, a
                            fill held 300 cycles with updates sent on the response, retries while a
                            source's window runs, an update held at the port past its window, then
                            a core reset and a downsample from the fabric's record, a COARSER
                            fill and a downsample of eight level-0 children with random contents.
                            Then a core reset, three children of a level-1 region granted,
                            downsampled with their windows closed and their handles sent four times
                            each, and a level-1 brick with 55 other bricks resident upsampled while
                            one lane sends a late update with its handle every 40 cycles.
``+test=seam``              Eight stream bricks at level 0 under full load while three level-1       R10
                            bricks are upsampled against resident neighbours and downsampled,
                            twice. Prints ``FIGURE seam_voxels_per_cycle``.
``+test=churn``             Three keys in one lookup set, the third asked while the other two hold   R1, R9
                            their windows and then evicting each way in turn. 60 slots held by
                            long windows, six keys that differ only in high bits evicted and
                            filled again through the last four, one slot reused eight times with
                            its first handle sent after each reuse. Slots 15, 27 and 54 in turn
                            as the only slot out of its window, slot 15 while four lanes stream
                            into one bank of its slice, and each new brick of slots 27 and 54
                            takes one update under its new handle. A retry when every slot is
                            held.
``+test=resets +seed=1``    ``rst_n`` alone in mid-traffic, an EVICT cut at its header and a fill    R6, R7
                            answer cut after 5 beats, each followed by a fill and an eviction,
                            ``csr_rst_n`` alone in mid-traffic. Resets alone at minimum length.
``+test=resets +seed=2``    As seed 1 with an old fill answer whose beats look like the answer to    R6, R7, S5
                            the first fill after the reset, an EVICT cut after 63 beats and fill
                            answers cut after 0 and 63 beats. Both resets together at start.
``+test=csr``               Register map, masks and read-only registers. ``rst_n`` at minimum        R8
                            length in each ``clk`` cycle of the first ``csr_clk`` period of a write
                            and of a read and in later cycles of the transfer, the same with
                            ``csr_rst_n``, and both resets together in mid-transfer. Then five
                            flushes of four bricks, with ``fab_out_ready`` held low while 64, 4, 3,
                            2 and 1 data beats of the last EVICT are left.
``+test=queues``            One brick, one lane, each bank in turn: four runs of H, H, four other    R5
                            half-rows and H, back to back, which read H while its older copy waits
                            in each of the four entries of the bank's write queue beside a newer
                            one.
``+test=faces``             Four level-1 bricks with resident level-1 neighbours below and above     R10
                            them in y and z, each upsampled, so that 64 y and z faces are
                            restitched. Such SEAM beats can share a bank with the READ1 filler
                            that the sequencer offers behind them.
``+test=restart``           From a random state, each time: ``rst_n`` alone and then ``csr_rst_n``   R6, R8, S5
                            alone, ``csr_rst_n`` alone and then ``rst_n`` alone, and both together,
                            each at its minimum length. An allocation request, an update on each
                            lane with a void handle and a fill answer are offered from the first
                            ``clk`` edge after ``rst_n`` is released, and a register read or write
                            is raised in the first ``csr_clk`` cycle after each release.
``+test=transfer``          ``rst_n`` and ``csr_rst_n`` at minimum length in each ``clk`` cycle of   R8
                            a register write, from the rise of ``csr_req`` to the fall of
                            ``csr_ack`` (88 cycles on seed 1), and in each ``csr_clk`` cycle of a
                            read. Then ``csr_req`` held high through ``csr_rst_n``: a CTRL write
                            of 1 met by the reset once the flush has started, with the flush
                            held, four HYST writes followed by a pause, eight requests raised in
                            the reset, and 20 HYST writes followed by an ID read and 20 by a
                            THRESH1 write, with the reset swept over the first 60 ns.
=========================== ======================================================================== ==================

Every run also checks the handshake rules of both resets and the counters at
its end.

Update latency
--------------

The write-back of an update has no port, and the register port samples a
counter some cycles after ``csr_req`` rises, a delay that "Interface of
tpf_top" leaves open. The ``workload`` run therefore measures the latency
against a grant, which counts in ``GRANT_COUNT`` at its response transfer.
Each trial raises a read of ``GRANT_COUNT`` or ``UPDATE_COUNT`` and moves the
event (a grant of a resident brick, or one update into an idle slice) from 0
to 40 cycles after the start of the register transfer. For each kind, the
bench takes the largest distance from the event to the rise of ``csr_req``
at which the read still missed the event. The difference of the two is
printed as ``update_latency_cycles`` and must not exceed 14. A lag that the
update counter adds beyond that of the grant counter is counted as latency.

What is not checked
-------------------

The bench cannot set the design's registers, so its random state is the one
that random inputs lead to from the simulator's initial values. Random
initial contents are left to the gate-level runs of sign-off. The fill tag
is not taken past 255, so its wrap to 1 is not seen. The slot order of a
flush, which the EVICT headers show, and the round-robin order of new bricks
among slices, which the handles show, are not checked. The 14-cycle bound is
checked only as described under Update latency, for updates into an idle
slice. The scan mode is not run by this bench.

Slice testbench
---------------

The bench above sees the slice only at ``LANES`` 4 and only through the top.
The slice testbench ``tpf_slice_tb`` (``tb/slice/tpf_slice_tb.sv``) drives one
``tpf_slice`` through its ports at the ``LANES`` value it is built with (2, 4
or 8) and checks every output against a model written from "Interface of
tpf_slice" and from "Interface of tpf_top", sections Bricks and voxels and
Updates. It plays the top's side of the slice. It holds four credits per
update port, issues ops by the rules of section Ops and reads the slots back.
The model keeps each slot's live bit and generation and the values that each
half-row has taken, in order, and takes its voxel arithmetic from
``tb/tpf_voxel_pkg.sv``, as the top's bench does. The bank model starts with
random contents and gives random data on a cycle without a read, so every run
first makes the 16 slots live with GEN and writes all their half-rows with
WRITE2.

``scripts/slice_bench --lanes N [--rtl DIR] --out DIR`` builds the bench with
Verilator (``--binary --timing --assert -O0``), with the models of
``fakeram_256x64`` and ``ICGx1_ASAP7_75t_R`` in ``tb/slice``, runs the runs
below with ``+verilator+seed+`` set to their seed, and writes one log per run.
``+trace`` prints the ports in every cycle. ``make slice-bench`` runs it at
each lane count. The sign-off command cannot run this bench, because its
benches may not override a parameter, so its runs count in neither the
sign-off coverage nor the mutants.

Every run checks ``upd_credit``, ``st_drop`` and ``st_retire`` pulse by pulse
against the updates sent, ``st_pending`` from 2 cycles after each update until
its write-back, the latency table for a lone update, ``rd_valid`` exactly 4
cycles after each read beat, ``rd_data`` bit for bit, and the ``op_ready``
rules of section Ops. ``op_ready`` is checked against ``op_valid`` two cycles
earlier in every cycle, and its rise and fall on an idle slice are checked to
the cycle. These rules fill what the specification leaves open:

* Each half-row is updated from one port only in a phase, so the order between
  the ports never decides a result.
* An op other than READ1 and READ2 waits until ``st_pending`` has shown its
  slot clear for 2 cycles, and no update goes to that slot until the beat is
  taken. An update sent to a slot from the cycle in which the ``op_valid`` of
  a GEN beat rises is checked against the generation that the beat writes.
* A read taken while updates to its half-row are in flight may return the
  value after any of them, but none older than the last op that wrote it, the
  value that an earlier read returned, or an update whose credit came back
  before the beat.
* No ``upd_credit`` may come when ``op_valid`` was high in both cycles before.
* The n-th ``upd_credit`` or ``st_retire`` pulse of a port belongs to the n-th
  update, or fused update, sent on it. ``st_retire`` may come no earlier than
  the latency table gives.
* Of two updates dropped in one cycle, one credit and the slot's
  ``st_pending`` may come a cycle later. At 2 lanes a dropped update's
  ``st_pending`` may last 2 cycles.
* A beat must be taken within 100 cycles, ``st_pending`` must clear within
  16 cycles once traffic has drained, and traffic must drain within 2,000
  cycles.
* Fields that an op does not name, and ``upd_data`` while ``upd_valid`` is low,
  carry random values.

=========================== ==================================================================
run                         what it checks
=========================== ==================================================================
``+test=latency +seed=1``   Lone updates into an idle slice on every port against the latency
                            table: fused, with a stale generation and to a slot that is not
                            live. At 8 lanes also pairs in two banks, pairs dropped together
                            and pairs in one bank. Back-to-back ops on one half-row, SEAM
                            followed at once by a beat, UP then DOWN, and a full read-back.
``+test=traffic +seed=1``   Seven phases of random traffic with GEN between them: gaps of 0
                            to 70%, stale and old generations, a half-row again in the next
                            cycle, one bank only, and H, H, four other half-rows, H on every
                            port into every bank. Reads during traffic, and a read-back after
                            each phase.
``+test=traffic +seed=2``   As seed 1.
``+test=ops +seed=1``       SEAM at a weight sum of 126 and at saturation, then 1,000 bursts
                            of random ops of all eight kinds beside traffic on every port,
                            with one cycle of ``op_valid`` low before 10% of the beats, GEN
                            beats raced by updates to their slot, and a full read-back.
``+test=ops +seed=2``       As seed 1.
``+test=sustained +seed=1`` Every port sends in every cycle in which it has a credit, for
                            4,000 cycles, then a full read-back. Prints
                            ``FIGURE slice_updates_per_cycle``.
=========================== ==================================================================

``tb/slice/faults.tsv`` lists one-line faults of the RTL that only this bench
can show, each with the lane count at which it shows. ``make slice-faults``
(``scripts/slice_faults``) applies each to a copy of the RTL and fails unless
the copy builds and at least one run fails. The scan mode, the slot state
after a reset and the occupancy of the write queues are not checked by this
bench.
