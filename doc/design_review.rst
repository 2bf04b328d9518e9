Design review
=============

The plan was reviewed twice against the requirements, each time by working
concrete cases through it. Every fault below was shown by a failing case,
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
S2   serious  Updates with a live handle reach a slot after its contents were  Only responses start a handle window. A resample waits until     levels, slot lifecycle model
              copied by a resample, and are lost. Updates that renew the       its source slots are eligible and answers retry until then.
              window can postpone the level change forever.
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
