Protocol models
===============

Two protocols of the fuser are checked as Murphi models before their RTL. The
slot lifecycle model (``model/slot_lifecycle.m``) follows a brick slot
through allocation, fill, fusion, resample, eviction and reuse as messages
between the selector, the sequencer, the link, the slices and the fabric.
The slice pipeline model (``model/slice_pipeline.m``) follows stages 3 to 8 of
the slice update path cycle by cycle. Both are written from "Interface of
tpf_top" and "Interface of tpf_slice" and use only the stalls and bypasses
stated there, except where a decision below adds one.

``make model`` translates each model with Rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it on one thread in ``build/model``. A run fails
when the verifier reports an error, when a cover statement is never reached,
or when it takes more than five minutes. The target is not part of CI.

Slot lifecycle model
--------------------

Contents
~~~~~~~~

The model holds one set of the indirection tables with two ways and three
bricks that map to it: ``a_level0``, its parent ``a_level1`` and an unrelated
``b_level0``. Two slots are enough for every resample between ``a_level0``
and ``a_level1`` while ``b_level0`` competes for the set and the slots. Each
slot has a generation, a live bit, a handle window flag and the version of
the brick that it holds. The fabric stores bricks by key and level and keeps
the level record of each region. Data is a version number that every fused
update increments.

The projection unit sends any of four requests (``a_level0``, ``a_level1``
inside and beyond the hysteresis margin, ``b_level0``), keeps the handle of
the latest grant of each slot, and presents updates with it inside or after
the window. An update is presented, then accepted, then fused or dropped by
the generation check. A window closes at any time. A core reset can occur in
any state.

The selector works on one request at a time. Its checks (eligibility, free
slot, victim) and its commits (evict, resample, send FILL) are separate steps,
so updates and window changes interleave between them. The fabric applies
each header when it leaves, and its answers wait in an in-order queue of
three until the link takes them.

Properties
~~~~~~~~~~

============================== ==========================================================================
property                       meaning
============================== ==========================================================================
a slot holds one brick         every table entry names a live slot that holds its brick, and no two entries share a slot
a live slot is in the table    no slot outside the table can take an update
a region is held at one level  ``a_level0`` and ``a_level1`` are never both resident
fabric records resident level  the fabric's level record names the level of every resident brick
resident data is current       a resident brick holds every update fused into its region
stored data is current         a region that is not resident is filled back with every update fused into it
update within its window       such an update is never dropped
update fused into its brick    an update is never fused into a brick other than the one it was granted for
unexpected answer              a FILL answer with no FILL outstanding, with another tag or brick, a COARSER or REFINED that the brick cannot have, or a BARRIER answer while the link is open
requests finish                from every state the selector can return to idle with the link open and no answer queued
deadlock                       every state has an enabled rule
============================== ==========================================================================

Cover statements require each of these to be reached: upsample and
downsample, each FILL status, REFINED with children resident and filled,
REFINED inside the hysteresis margin, a level change retried while an update
to its source is in flight, an update held at the port past its window, late
updates fused and dropped, a late update dropped while its slot waits for
fill data, and FILL and BARRIER answers from before a core reset dropped.

Limits
~~~~~~

The model leaves out level 2, seven of the eight children of an upsample,
restitch, ``CTRL.flush``, the table sweep after reset and the register port.
The generation is two bits wide, at most two updates are sent in a run with
one in flight at a time, FILL tags take two values, and at most two core
resets occur. A handle that would meet its slot's generation again after
four reuses is forgotten, because that case is left to the projection unit,
and a run in which a pending update would meet it is cut off by an
assumption. An EVICT cut
short by a reset is the same as an EVICT not sent, and the order of headers
on ``fab_out`` is taken as given.

Decisions
~~~~~~~~~

The model fixes these points that the specification leaves open:

* A slot that is about to be read for an eviction or a resample is retired
  first (``GEN`` with live bit 0). A late update that is checked after the
  retire is then dropped and counted, and one checked before it is fused
  ahead of the read, so none is fused into data that has already been read.
* The generation check is made when an update leaves the slice's input FIFO,
  so an update held behind a ``GEN`` op is checked against the new
  generation.
* A FILL for the level that the record names, where no brick was ever stored
  at that level, is answered EMPTY. This happens when a brick made resident
  by EMPTY or by a resample is lost in a core reset before its EVICT.
* The slot for a fill is reserved, by eviction if needed, before the FILL
  leaves, and it is kept for the second FILL that follows COARSER or REFINED.
* The BARRIER tag carries a barrier number that a core reset does not clear,
  and the link opens only on the answer with its own number.
* A core reset voids every handle, and the projection unit must not present
  one from before the reset.

Slice pipeline model
--------------------

Contents
~~~~~~~~

The model holds one bank with two half-rows, a two-entry write queue, the
four-entry input FIFO, the crossbar's output register and its four credits,
and stages 4 to 8. A credit returns through the slice's ``upd_credit``
register and the top's input register, so the crossbar sees it two cycles
after the FIFO entry is freed. In each cycle the crossbar may send an update
to either half-row, and an op beat (``READ1``) may be raised and held until it
is taken. Each update adds 1 to its half-row, and eight updates are sent in a
run.

The pipeline follows these rules:

* Stage 4 waits while stage 5 holds the same half-row, and while the write
  queue is full.
* Stage 4 reads the bank as it advances, and a read has priority over a write
  in the same cycle.
* An update leaving stage 5 takes the old value from the newest of stage 7,
  stage 8, the newest write queue entry and the bank word, in that order.
* A stage-8 result is written to the bank only when the write queue is empty
  and the bank is not read. Otherwise it joins the queue, and the queue
  writes its head whenever the bank is not read.
* An op beat is taken once stages 4 to 8 and the write queue are empty, and
  the FIFO does not advance while ``op_valid`` is high.

Properties
~~~~~~~~~~

=========================== ==========================================================
property                    meaning
=========================== ==========================================================
bank write order            the writes of a half-row land in the order the updates were accepted
bank write data             every write holds all earlier updates of its half-row
op read                     an op beat reads every update that has left the FIFO
counted once                when all updates are sent and the slice is empty, each half-row equals its update count
FIFO and queue              neither the input FIFO nor the write queue overflows
pipeline drains             from every state the slice can become empty with no op waiting
=========================== ==========================================================

Cover statements require the back-to-back wait, the full-queue hold, each
forwarding source, a stage-8 result queued behind an older write, a full
input FIFO, and an op taken while updates wait in the FIFO.

Limits
~~~~~~

The model has one update port, no generation check and no drop, and only
``READ1`` ops. It does not check the 14-cycle write-back bound, which the RTL
asserts. The write queue has two entries, where the slice has four. A run
with four entries and nine updates found no error either (354,773 states).

Results
-------

=================== ========== ================ ======== ===========
model               states     bits per state   run time result
=================== ========== ================ ======== ===========
slot lifecycle      6,051,763  135              3 min    no error
slice pipeline      188,043    172              7 s      no error
=================== ========== ================ ======== ===========

Run times are for one thread with both models running side by side.

Findings
~~~~~~~~

Each model was first run against the specification as written. These
counterexamples led to the decisions above and are testbench cases.

========================= ====================================================== ===========================================================
finding                   counterexample                                         change
========================= ====================================================== ===========================================================
stage-8 forward           Two updates to one half-row enter stage 4 three        Stage 6 also takes the stage-8 result of the same half-row.
                          cycles apart. At stage 5 the first is in stage 8, so
                          neither the stage-7 forward nor the queue holds it,
                          and the second is fused into the old bank word.
op deadlock               An update enters the FIFO in the cycle that            The op waits for stages 4 to 8 and the write queues only.
                          ``op_valid`` rises. The op waits for an empty FIFO,
                          and the FIFO is held while ``op_valid`` is high.
barrier after two resets  A reset while an earlier BARRIER answer is still on    The BARRIER tag carries a barrier number kept through a core
                          its way. That answer opens the link, and the answer    reset.
                          of a FILL sent before the second reset is taken
                          as the answer of a new FILL.
handles across a reset    A core reset clears slot generations. The first reuse  A core reset voids every handle.
                          gives a slot the generation of a handle from before
                          the reset, and its update is fused into another
                          brick.
========================= ====================================================== ===========================================================

The barrier finding can also be closed without the barrier number, by
requiring the fabric to answer a BARRIER before the table sweep that follows
its reset has ended (2048 cycles). No FILL leaves before that, so no older
BARRIER answer can then be queued in front of a FILL answer.
