Interface of tpf_slice
======================

A slice holds 16 brick slots in eight ``fakeram_256x64`` banks, the fusion
lanes, and the op engine with its averaging datapath. The top drives it
from registers next to its pins and samples its outputs into registers, so
every slice port is registered on the slice's side as well.

The parameter ``LANES`` (2, 4 or 8) sets the fusion lanes. With 2, one
half-row update passes the lanes in two cycles. With 4 it passes in one. With
8 the slice has two update ports (``UPD_PORTS = 2``) and fuses two half-rows in
a cycle when they lie in different banks. Otherwise ``UPD_PORTS`` is 1.

Bank layout
-----------

Half-row ``hr = {z[2:0], y[2:0], x[2]}`` of slot ``s`` lies in bank
``{z[0], y[0], x[2]}`` at address ``{s[3:0], z[2:1], y[2:1]}``. The eight
half-rows of the aligned 2x2x2 block ``j = {z[2:1], y[2:1]}`` lie in the eight
banks at one address.

Ports
-----

=================== ===== ================ ===========================================================
port                dir   width            meaning
=================== ===== ================ ===========================================================
``clk``             in    1                core clock
``rst_n``           in    1                synchronous reset from the top's synchronizer, active low
``scan_en``         in    1                scan shift enable
``scan_in``         in    4                scan chain inputs
``scan_out``        out   4                scan chain outputs
``upd_valid``       in    UPD_PORTS        update valid, sent only against a credit
``upd_data``        in    62*UPD_PORTS     update: slot 3:0, generation 6:4, hr 13:7, samples 53:14, weights 61:54
``upd_credit``      out   UPD_PORTS        one pulse each time an input FIFO entry is freed
``op_valid``        in    1                op beat valid
``op_ready``        out   1                op beat taken
``op_code``         in    3                op (table below)
``op_slot``         in    4                slot
``op_index``        in    7                half-row, half-row pair or block, by op
``op_mask``         in    4                voxel mask of SEAM, live bit of GEN in bit 0
``op_gen``          in    3                generation of GEN
``op_data``         in    128              write data, or samples and weights of SEAM
``rd_valid``        out   1                read data valid
``rd_data``         out   128              read data
``st_pending``      out   16               slot ``s`` has an update in the FIFO, pipeline or a write queue
``st_drop``         out   1                an update was dropped this cycle (slot not live, or generation differs)
``st_retire``       out   UPD_PORTS        an update was written back this cycle
=================== ===== ================ ===========================================================

The update word is the projection update with the handle's slice field
removed: slot 3:0, generation 6:4, half-row 13:7, four 10-bit samples 53:14
and four 2-bit weights 61:54.

Updates
-------

Each update port has a four-entry input FIFO, bypassed when empty. The top
holds four credits per port, spends one per update sent and gets one back
per ``upd_credit`` pulse. An update whose slot is not live or whose
generation differs from its slot's is dropped with a pulse on ``st_drop``
and is never written. Otherwise it is fused by the rule in the interface
specification, through this pipeline (cycle 3 is the cycle in which it
enters the FIFO):

===== ========= ===========================================================
cycle stage     work
===== ========= ===========================================================
3     input     FIFO, generation check
4     hazard    compare with half-rows in flight and in the write queues, bank read address into the macro
5     read      bank data out, bank select, forwarding select
6     products  per lane ``t*w + s*v``, the weight sum, and its reciprocal from a 126-entry table
7     scale     multiply by the reciprocal, round, saturate, clamp the weight at 63
8     write     result to the bank if its write queue is empty and the bank is not read, else into the queue
===== ========= ===========================================================

Stage 6 takes the old half-row from the newest of these that holds it: the
result in stage 7, the result in stage 8, the newest entry of the bank's
write queue, and the bank word read in stage 5. An update that follows the previous update of its half-row in
the very next cycle waits one cycle at stage 4. A half-row that is in a write
queue is read from the queue's newest entry for it. Reads have priority at a
bank. Each bank's write queue holds four half-rows and writes them in order,
and a stage-8 result goes straight to the bank only when that queue is
empty. A full write queue holds stage 4.

``st_retire`` pulses when stage 8 sends an update's result to the bank or to
its write queue. SEAM beats count in neither ``st_retire`` nor
``st_pending``. With two update ports the one ``st_drop`` bit carries the
second port's drop a cycle later when both drop in one cycle, and the order
between the ports is the order in which they reach stage 4.

For an update that finds its FIFO empty, does not wait at stage 4 and is
written straight to its bank, the outputs follow the cycle in which
``upd_valid`` is high at the pins as below. With two lanes, ``st_retire``
and the end of ``st_pending`` come one cycle later.

=============== ========================================================
output          cycles after ``upd_valid``
=============== ========================================================
``upd_credit``  2
``st_drop``     2, for an update that is dropped
``st_pending``  2 to 7 for the update's slot, 2 alone if it is dropped
``st_retire``   7
=============== ========================================================

Ops
---

An op beat waits (``op_ready`` low) until every stage from 4 to 8 and every
write queue are empty. While ``op_valid`` is high the FIFO is held and no
update enters stage 4, so ops take all eight banks. The hold begins in the
cycle after ``op_valid`` rises, and the generation check is made as an
update leaves the FIFO. So an update that arrives (``upd_valid`` high) in or
after the cycle in which ``op_valid`` rises, with ``op_valid`` then high until
a GEN beat is taken, is checked against the generation that the beat
writes. One that arrives earlier is checked against the old generation if it
leaves the FIFO before the hold, as it does in the next cycle when the FIFO
is empty and stage 4 is free.

A SEAM beat passes the lanes like an update, and its stage 4 reads its bank in
the cycle in which a beat taken right behind it would use the banks. The slice
takes no beat in the cycle after it takes a SEAM beat: ``op_ready`` is low
from that cycle until the SEAM result has left stage 8, so the next beat is
taken eight cycles after the SEAM beat at the earliest.

``op_ready`` is a register. Apart from the SEAM rule, it is high in a cycle
when ``op_valid`` was high two cycles earlier and stages 4 to 8 and the write
queues were empty in the cycle before. On an idle slice it rises two cycles
after ``op_valid`` rises and falls two cycles after ``op_valid`` falls. While
``op_valid`` stays high, op beats are taken one per cycle. When ``op_valid``
is low for a single cycle, the next beat is taken at once on the ``op_ready``
of the earlier beats, and ``op_ready`` is low in the cycle after it.

A READ1 is accepted for any slot at any time. The top issues an op on a
slot only after ``st_pending`` shows no update to it in the slice, apart from
GEN beats and the reads of a flush. Read data appears on ``rd_data`` with
``rd_valid`` exactly four cycles after the beat is taken.

==== ========= =========================================================================
code name      action
==== ========= =========================================================================
0    WRITE2    write half-rows ``{index[5:0],0}`` and ``{index[5:0],1}`` from data 63:0 and 127:64
1    READ2     read those two half-rows into ``rd_data`` 63:0 and 127:64
2    WRITE1    write half-row ``index`` from data 63:0
3    READ1     read half-row ``index`` into ``rd_data`` 63:0
4    DOWN      read block ``index[3:0]``, average each 2x2x2 group into one coarse half-row, 63:0
5    UP        write coarse half-row data 63:0 into the eight half-rows of block ``index[3:0]``
6    SEAM      fuse half-row ``index`` with samples data 39:0 and 6-bit weights data 63:40, voxels in ``op_mask``
7    GEN       set the slot's generation to ``op_gen`` and its live bit to ``op_mask[0]``
==== ========= =========================================================================

In DOWN, coarse voxel ``i`` of block ``{z[2:1], y[2:1]}`` averages the voxels
``x = 2i, 2i+1`` of the block's four rows. In UP, fine voxel ``x`` of each of the
block's rows copies coarse voxel ``x/2``. ``rd_data`` bits that an op does not
name are 0.
