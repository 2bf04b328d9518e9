Interface of tpf_top
====================

The fuser has three functional interfaces and a scan interface. All
functional ports except the register port are synchronous to ``clk``. The
register port is synchronous to ``csr_clk``, which is asynchronous to
``clk``. A transfer on a valid/ready interface takes place in a cycle in
which both valid and ready are high at the rising edge of ``clk``. A sender
keeps valid and its data unchanged until the transfer takes place.

Ports
-----

============================ ===== ===== =======================================================
port                         dir   width meaning
============================ ===== ===== =======================================================
``clk``                      in    1     core clock, 909 ps
``rst_n``                    in    1     core reset, active low, asserted asynchronously
``csr_clk``                  in    1     register clock, 10 ns
``csr_rst_n``                in    1     register port reset, active low, asserted asynchronously
``scan_en``                  in    1     scan shift enable
``scan_in``                  in    21    scan chain inputs
``scan_out``                 out   21    scan chain outputs
``prj_alloc_valid``          in    1     allocation request valid
``prj_alloc_ready``          out   1     allocation request ready
``prj_alloc_data``           in    48    allocation request (see below)
``prj_resp_valid``           out   1     response valid
``prj_resp_ready``           in    1     response ready
``prj_resp_data``            out   16    response (see below)
``prj_upd_valid``            in    4     update valid, one per lane
``prj_upd_ready``            out   4     update ready, one per lane
``prj_upd_data``             in    256   updates, lane ``i`` in bits ``64*i+63 : 64*i``
``fab_in_valid``             in    1     fabric to fuser beat valid
``fab_in_ready``             out   1     fabric to fuser beat ready
``fab_in_head``              in    1     the beat is a header
``fab_in_data``              in    128   beat
``fab_out_valid``            out   1     fuser to fabric beat valid
``fab_out_ready``            in    1     fuser to fabric beat ready
``fab_out_head``             out   1     the beat is a header
``fab_out_data``             out   128   beat
``csr_req``                  in    1     register request
``csr_ack``                  out   1     register acknowledge
``csr_write``                in    1     1 for a write, 0 for a read
``csr_addr``                 in    12    byte address, bits 1:0 ignored
``csr_wdata``                in    32    write data
``csr_rdata``                out   32    read data, valid while ``csr_ack`` is high
============================ ===== ===== =======================================================

Scan chains 0 to 15 run through the slices (slice ``k`` holds chains
``4k`` to ``4k+3``), chains 16 to 19 through the top's ``clk`` registers and
chain 20 through the top's ``csr_clk`` registers. In the ``func`` mode
``scan_en`` is 0 and ``scan_out`` carries no defined value.

Data formats
------------

Bricks and voxels
~~~~~~~~~~~~~~~~~

A brick holds 8x8x8 voxels. A voxel is 16 bits: bits 9:0 hold the TSDF as a
signed two's complement number (-512 to 511) and bits 15:10 the weight
(0 to 63). A half-row is four voxels along x, 64 bits, with voxel ``x[1:0]``
in bits ``16*x[1:0]+15 : 16*x[1:0]``. The half-rows of a brick are numbered
``hr = {z[2:0], y[2:0], x[2]}``. A cleared voxel is all zeros.

A brick is named by its key and its level. The key of a level-0 brick is its
coordinate ``(bx, by, bz)``, each 12 bits unsigned. The level-``L`` brick that
holds it has the key ``(bx >> L, by >> L, bz >> L)``. Level 0 is the finest
and level 2 the coarsest. A brick at level ``L+1`` has eight children at
level ``L``, with keys ``(2*bx + cx, 2*by + cy, 2*bz + cz)`` for
``cx, cy, cz`` in 0 and 1. Child voxel ``(x, y, z)`` of child ``(cx, cy, cz)``
lies in parent voxel ``(4*cx + x/2, 4*cy + y/2, 4*cz + z/2)``.

Allocation request
~~~~~~~~~~~~~~~~~~

======== ===========================================
bits     field
======== ===========================================
11:0     ``bx`` of the level-0 key
23:12    ``by``
35:24    ``bz``
47:36    camera distance, unsigned
======== ===========================================

Response
~~~~~~~~

======== ===========================================
bits     field
======== ===========================================
8:0      handle: slice (8:7), slot (6:3), generation (2:0)
10:9     level granted
11       1 if the brick was made resident for this request
13:12    0
15:14    status: 0 granted, 1 retry
======== ===========================================

A retry response has all other bits 0.

Update
~~~~~~

======== ===========================================
bits     field
======== ===========================================
8:0      handle, as in the response
15:9     half-row ``hr``
55:16    four samples, voxel ``i`` in bits ``16+10*i+9 : 16+10*i``, signed
63:56    four weights, voxel ``i`` in bits ``56+2*i+1 : 56+2*i``
======== ===========================================

Fabric beats
~~~~~~~~~~~~

A transfer on either fabric link is a header beat (``*_head`` high)
followed by the data beats that its header calls for (``*_head`` low). A
brick moves as 64 data beats, beat ``k`` carrying half-row ``2k`` in bits
63:0 and half-row ``2k+1`` in bits 127:64.

======== ===========================================
bits     header field
======== ===========================================
3:0      opcode
7:4      status (answers only)
15:8     tag
27:16    key ``bx`` at the brick's level
39:28    key ``by``
51:40    key ``bz``
53:52    level
55:54    level named by the status (answers only)
127:56   0
======== ===========================================

Status and the level named by it are 0 in headers on ``fab_out``.

Headers on ``fab_out``:

======= ========= ============= ===============================================
opcode  name      data beats    meaning
======= ========= ============= ===============================================
1       FILL      0             send brick (key, level)
2       EVICT     64            store brick (key, level)
3       REFINE    0             region (key, level) is now held by its eight children at level-1
4       COARSEN   0             region (key, level) is now held by one brick at level
5       BARRIER   0             first header after a core reset, tag is the barrier number
======= ========= ============= ===============================================

Headers on ``fab_in``:

======= ========= ======================================================
opcode  name      meaning
======= ========= ======================================================
1       FILL      answer to the FILL with the same tag, status below
5       BARRIER   answer to BARRIER
======= ========= ======================================================

========= ====== ============ ===============================================
status    value  data beats   meaning
========= ====== ============ ===============================================
PRESENT   0      64           the fabric holds the brick at this level
EMPTY     1      0            the region has never been stored at any level
COARSER   2      0            a coarser brick holds the region; its level in 55:54
REFINED   3      0            finer bricks hold the region; the finest level in 55:54
========= ====== ============ ===============================================

The fabric keeps, beside the bricks, the record of the level that holds
each region, and changes it on EVICT, REFINE and COARSEN headers and on a
FILL that it answers EMPTY (the region is then held at the level asked for).
The fuser keeps no level record of its own for bricks that are not resident,
so a table entry can be replaced at any time without losing where a region
is held.

Fill tags count FILL headers from 1 after each core reset, modulo 256, and
skip 0. EVICT, REFINE and COARSEN headers carry tag 0. The fabric answers FILLs and BARRIERs in the order that it received
them, and a BARRIER answer carries the tag of its BARRIER. Only one FILL is
outstanding at a time: a FILL is outstanding from its header until the
header of its answer arrives, and the next FILL can leave while the answer's
data beats are still arriving. A FILL at the level that the record gives, for a
brick that the fabric does not hold (a brick lost in a core reset before its
EVICT), is answered EMPTY.

Level selection and allocation
------------------------------

Normal operation
~~~~~~~~~~~~~~~~

The projection unit sends an allocation request for each brick that it is
about to fuse into. The level asked for is 0 if the distance is below
``THRESH0``, 1 if it is below ``THRESH1``, and 2 otherwise. Requests are
answered one at a time, in order. The response grants a brick at the level
asked for, one level finer, or, after an upsample from two levels up, one
level coarser, and gives a handle that the projection unit uses for its
updates to that brick.

The fuser looks the brick up in two indirection tables, each of 2048
entries, one for each way. A brick at level ``L`` whose key at that level is
``(x, y, z)`` may be in either way of one set ``s``:

* ``s[10:7] = z[3:0] ^ x[6:3] ^ y[10:7] ^ {z[11], y[11], x[11], 0}``
* ``s[6:3] = y[3:0] ^ z[7:4] ^ x[10:7]``
* ``s[2:0] = x[2:0] ^ y[6:4] ^ z[10:8] ^ {0, L}``

The answer depends on what holds the region, in this order:

1. The brick at ``L`` is resident: granted, bit 11 is 0.
2. A brick at ``L+1`` or ``L+2`` that covers the key is resident (the finer
   of the two is taken): it is upsampled into its eight children one level
   finer, and the child that holds the key is granted. This is level ``L``
   when the coarse brick was at ``L+1`` and ``L+1`` otherwise.
3. Otherwise the fabric is asked with a FILL for (key, ``L``):

   * PRESENT: the brick is filled into a slot and granted.
   * EMPTY: a slot is cleared and granted.
   * COARSER at ``Lc``: the coarse brick is filled into a slot, then
     handled as in step 2.
   * REFINED with finest level ``Lf``: when ``Lf`` is ``L-1`` and the
     distance is at least ``THRESH(L-1) + (HYST << (L-1))``, the eight
     children at ``L-1`` are made resident (by fill or clear where they are
     not) and downsampled into one brick at ``L``, which is granted.
     Otherwise the request is handled again from step 1 at level ``L-1``.

So a region moves by at most one level for each request, and a region just
above a threshold keeps its finer bricks until the distance passes the
threshold by the hysteresis margin. ``HYST`` is set to the diagonal of a
level-1 brick in distance units. After an upsample the fuser sends REFINE for
the coarse brick, and after a downsample COARSEN for the new brick. The
source slots of a resample are freed.

After a level change, each face of each brick that the change created is
restitched against the resident brick one level coarser that holds the
neighbouring region across that face, if there is one. Each voxel in the
face layer is merged, by the update rule below, with the nearest voxel of
the neighbour's adjacent layer as the sample and that voxel's weight as the
weight. Faces between siblings of one upsample are not restitched, nor are
faces against finer neighbours, nor faces whose neighbouring key lies outside
the 12-bit key range.

Slots, handles and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four slices holds 16 slots, 64 in all, and a slot is numbered
by handle bits 8:3. A new brick goes into a free slot of the next slice in
round-robin order that has one, the lowest slot number first. When no slot
is free, the fuser evicts an eligible resident brick (below), chosen in the
same order, and writes it to the fabric with EVICT.

The round-robin order continues from the slice of the last slot reserved
for a new brick, whether the slot was free or a victim's, and also when that
brick is not placed after all (a FILL answered COARSER or REFINED, or a
child planned for a resample that ends in retry). After a core reset it
starts at slice 0. The children of a resample take their slots in the order
of their number ``4*cz + 2*cy + cx``. Two bricks of a resample take a
source's slot instead and do not move the order. The last child of an
upsample (number 7) takes its parent's slot unless its set calls for an
eviction, and a downsampled brick takes the slot of its child number 0.

The table entry of a new brick goes into way 0 of its set if that way holds
no resident brick, and otherwise into way 1. When both ways hold resident
bricks, one of them is evicted even while other slots are free, and the new
brick takes its slot. Of two eligible bricks, the one in way 1 is evicted
when only way 0 is marked as recently used, and the one in way 0 otherwise.
An entry is marked when it is written and when a request is granted from it
in step 1, and such a grant clears the mark of the other way. For the
children of an upsample the entry of their parent counts as free, and the
children of a downsample never take the way kept for the downsampled brick.

A slot is eligible when:

* its handle window has closed,
* no update that names it is presented on a ``prj_upd`` lane (valid high),
  held in the crossbar or held in its slice,
* and no resample or fill holds it.

The handle window of a slot starts again with the transfer of each granted
response that names the slot, and covers the cycle of that transfer and the
``WINDOW`` cycles after it. A window keeps the ``WINDOW`` value of the
request that granted it. Updates do not extend it. An update is within its
window when its ``prj_upd_valid`` first rises in one of those cycles, the
last one included. An update within its window is always fused into its
brick. An update presented after its window is fused if it leaves its slice's
input FIFO before its slot is retired, and dropped and counted in
``DROP_COUNT`` if it leaves later.

A slot's generation advances by one, modulo 8, each time:

* the slot is taken for a new brick, ahead of the FILL or resample that
  places it, unless it still holds a generation left unused by a FILL
  answered COARSER or REFINED,
* the slot is retired as a resample source (the parent of an upsample, or a
  child of a downsample other than number 0),
* a brick of a resample takes the slot of a source that was resident before
  the request (the last child of an upsample in its parent's slot, or a
  downsampled brick in the slot of its resident child number 0).

A slot that is only planned for a brick, in a request that ends in retry
before the brick's FILL or resample, does not advance. Bricks that are
placed and never granted, such as the coarse brick of a COARSER answer or a
child filled for a downsample, count like any other. A handle held across
exactly a multiple of eight advances matches again, and its updates are
fused into the new brick. That case is the projection unit's to avoid.

A core reset voids every handle. A victim or a resample source is retired
before it is read: its generation advances, and its slot is no longer live
unless a new brick takes it. A source that was resident before the request
is retired before the request's fills and before its first read. Against the
request's evictions, an upsample's parent is retired first, and a
downsample's resident children are retired in the order of their number
among the evictions for the other children. So an update is either fused
before its brick is read or dropped and counted, never lost silently. The
generation is checked when an update leaves the slice's input FIFO. The
window belongs to a grant: a handle of an older generation is late even
while the slot's new window runs.

A resample needs each of its source slots to be eligible. When a request
needs a resample whose source is not yet eligible, needs slots and not
enough are eligible, or needs a table entry in a set whose two ways both hold
resident bricks that are not eligible, the response is retry and nothing is
granted. Bricks made resident before the retry stay resident.

A response is sent only once its brick is complete, including the fill,
clear, resample and restitch that it needed, so an update can never reach a
brick ahead of its contents.

Updates
~~~~~~~

Each of the four lanes accepts one update per cycle. The update names a
brick by its handle and a half-row, and carries four samples with 2-bit
weights. Voxel ``i`` of the half-row, with TSDF ``t``, weight ``w`` and sample
``s`` with weight ``v`` (the 2-bit weight taken as a number 0 to 3, or a 6-bit
weight in a restitch), becomes:

* unchanged, if ``w + v`` is 0,
* otherwise TSDF ``sat((n * R[w+v] + 2^14) >>> 15)`` and weight
  ``min(w + v, 63)``, where ``n = t*w + s*v`` and ``R[k] = round(2^15 / k)``
  with halves rounded up, for ``k`` from 1 to 126. ``>>>`` is an arithmetic
  shift and ``sat`` limits to -512 to 511.

A downsampled voxel has TSDF ``(sum of the eight TSDFs + 4) >>> 3`` and
weight ``(sum of the eight weights + 4) >> 3``. An upsampled voxel copies its
parent voxel.

Updates from one lane to one slice are fused in the order that they were
accepted. The order among lanes for updates accepted in the same cycle, and
among lanes in general, is free, so two lanes that update one half-row
without waiting for each other get one of the orders. Every accepted update
within its window is fused exactly once.

An update is written back into its slice within 14 cycles of the cycle in
which it was accepted (cycle 0) when, from cycle 0 on, no other update ahead
of it or at the same time goes to the same slice, no operation runs in that
slice, and the update before it to the same half-row was not accepted in
cycle -1 on the same lane. The RTL asserts the bound on each stage of the
path.

A slice fuses one update per cycle when consecutive updates to it go to
different banks, as the half-rows of a brick do in order (half-row ``hr``
lies in bank ``{z[0], y[0], x[2]}``). Updates that all go to one bank are
fused at one every two cycles, because each bank is single-ported and its
reads come first.

Fabric link
~~~~~~~~~~~

FILLs, EVICTs, REFINEs and COARSENs leave on ``fab_out`` in the order that the
fuser decides them. A fill answer's data beats go straight into the slot.
Bricks written back by ``CTRL.flush`` are EVICTs like any other, but the
bricks stay resident.

After a core reset the first header on ``fab_out`` is BARRIER, and no FILL
leaves until the answer to that BARRIER has arrived. Until then every
``fab_in`` beat is taken and dropped. The barrier number advances by one at
each core reset and is not itself cleared by the reset, so the answer to a
BARRIER sent before an earlier reset has another tag and is dropped like any
other beat. BARRIER answers that arrive later are dropped too. A core reset in
the middle of an EVICT leaves it cut short, and the fabric discards it when
the next header arrives.

Registers
---------

Registers are 32 bits wide. Reads of addresses not listed return 0, and
writes to them or to read-only registers do nothing. Bits outside the fields
named below read 0 and ignore writes. Counters wrap and are cleared by a
core reset.

======= =============== ==== ============= ===========================================================================
address name            kind reset         meaning
======= =============== ==== ============= ===========================================================================
0x000   ID              RO   0x54504601    identification
0x004   CTRL            RW   0             bit 0 flush, writing 1 writes every resident brick back, reads 1 until done
0x008   STATUS          RO   0             bit 0 table sweep done, bit 1 barrier answered, bit 2 request in progress
0x010   THRESH0         RW   0x100         bits 11:0, distance from which level 1 is asked for
0x014   THRESH1         RW   0x400         bits 11:0, distance from which level 2 is asked for
0x018   HYST            RW   0x020         bits 11:0, coarsening margin at level 1
0x01C   WINDOW          RW   0x400         bits 15:0, handle window in cycles
0x020   DROP_COUNT      RO   0             updates dropped because their slot is not live or their generation is stale
0x024   UPDATE_COUNT    RO   0             projection updates written back, restitch merges not counted
0x028   GRANT_COUNT     RO   0             granted responses
0x02C   RETRY_COUNT     RO   0             retry responses
0x030   RESAMPLE_COUNT  RO   0             upsamples and downsamples
0x034   FILL_COUNT      RO   0             FILL headers sent
0x038   EVICT_COUNT     RO   0             EVICT headers sent
======= =============== ==== ============= ===========================================================================

A write to THRESH0, THRESH1, HYST or WINDOW takes effect from the next
allocation request that starts after its acknowledge. STATUS bit 2 is 1 from
the transfer of an allocation request to the transfer of its response.

A flush runs between allocation requests and writes back the resident
bricks in ascending order of handle bits 8:3, so slice 0's slots come first.
CTRL bit 0 reads 1 until the last data beat of the flush's last EVICT has
been transferred on ``fab_out``. Whether a flushed copy holds an update that
was accepted while the flush ran, or that had not been written back when it
started, is free.

Register transfers
~~~~~~~~~~~~~~~~~~

A transfer is four-phase. The requester raises ``csr_req`` with
``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, the fuser performs the
access and raises ``csr_ack`` with ``csr_rdata`` valid, the requester lowers
``csr_req``, and the fuser lowers ``csr_ack``. The inputs stay stable from the
rise of ``csr_req`` to the rise of ``csr_ack``. ``csr_rdata`` holds its value
until the next rise of ``csr_ack``, and is 0 after a write. The core takes a new request only after it
has seen ``csr_req`` low. From ``csr_req`` rising, ``csr_ack`` rises within 8
``csr_clk`` cycles.

Resets
------

Both resets are asserted asynchronously and released synchronously by
two-stage synchronizers in their own domains. Every ready and valid output
and ``csr_ack`` is low while its domain's reset is asserted, from the moment
of assertion, so no port accepts or offers a transfer while the logic behind
it is in reset.

======================= ==================================================================
reset                   minimum length
======================= ==================================================================
``rst_n``               4 ``csr_clk`` periods (40 ns) and 4 ``clk`` cycles
``csr_rst_n``           4 ``csr_clk`` periods
======================= ==================================================================

A core reset alone (``rst_n``):

* ends every transfer in progress on ``prj_*`` and ``fab_*``, clears the
  crossbar, the slices' pipelines and all slot state, and returns every
  register to its reset value. Resident bricks are lost without write-back.
* keeps ``prj_alloc_ready`` and ``prj_upd_ready`` low while both tables are
  invalidated. Both rise 2051 cycles after the cycle in which ``rst_n`` is
  released.
* sends BARRIER first and drops ``fab_in`` beats as described above.
* ends a register transfer that is open at the register port, or whose
  request is raised while ``rst_n`` is asserted: ``csr_ack`` rises with
  ``csr_rdata`` 0 and no write is made. A read that the core had
  already made before the reset may instead be acknowledged with the value
  that it read. Either way every register holds its reset value afterwards. The core then takes no
  request until it has seen ``csr_req`` low. Because the core's reset state
  reaches the register side through a synchronizer, a request that rises
  within three ``csr_clk`` cycles after ``rst_n`` is released can be ended the
  same way.
* starts every slot's generation again, so that a slot's first use after
  the reset carries generation 0.

A register port reset alone (``csr_rst_n``) clears ``csr_ack`` and the
register side of the crossing. A write whose request the core had already
taken is made exactly once. From the assertion on, the port takes no request
until it has seen ``csr_req`` low at a rising edge of ``csr_clk``, and the
edges while the reset is asserted count. So a request raised at or after the
first rising edge after the release is served, and one held high through the
reset is not taken until ``csr_req`` has fallen. No acknowledge comes
without a request, and no write is made twice. The core, the tables and the
bricks are untouched.

Both resets together act as both alone.

Scan
----

In the ``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and both
resets are held high. Each chain shifts one bit per rising edge of its
clock, from ``scan_in`` through every register of the chain to
``scan_out``. Chains of the ``clk`` domain hold only registers clocked by
``clk`` and chain 20 only registers clocked by ``csr_clk``. The reset
synchronizers are not on any chain. The flip-flops of ASAP7's scan cells
have an inverted output, so a chain may invert the data that it carries.
