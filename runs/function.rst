Testbench, coverage and mutants
===============================

The testbench's eight runs were first built against the RTL of commit
5a77f48 and passed five. The three failures were a set hash that put keys
nine apart along x into one set (``lanes``, answered retry with 52 slots
free), a FILL that the testbench took as outstanding until its last data
beat (``levels``), and a register read cut by a core reset that returned the
value read (``csr``). The hash now folds each axis onto another axis's field
(commit 518042c), and the specification now defines the other two cases, so
that all eight runs pass.

Mutants then stopped before the draw, because with no mutant on the run
``levels`` failed on the RTL as Yosys reads it::

    BENCH FAIL EVICT of L2(10,5,5) voxel (0,3,0): got tsdf -113 weight 6, expected tsdf -99 weight 8

The y and z face restitch probes used the wrong neighbour key. Yosys writes
the variable slice write in ``neighbour_key`` (``tpf_alloc``) as a
part-select with a negative base, which Verilator misreads. The function now
writes constant slices only (commit 2ee8b2e), which Yosys's equivalence
check proved equal to the old code, and every run passes on both readings.

The CI script on commit 2ee8b2e in a fresh clone with an empty HOME took 14 min
48 s::

    PASS  bench        12 of 12 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 338 s
            90 % (at least 85), 27 of 30 caught
            90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    figures: bench_voxels_per_cycle=16 bench_seam_voxels_per_cycle=8.228

Coverage, run by hand on commit 518042c (``--only mutants,coverage``), gave
98.3% of lines (1,695 of 1,724) and 96.5% of branches (665 of 689). It is not
in CI yet.

======================== ============ ===========
figure                   before       after
======================== ============ ===========
runs passing             5 of 8       8 of 8
mutants caught           not drawn    27 of 30, 18 of 20
voxels per cycle         16.0         16.0
seam voxels per cycle    8.228        8.228
======================== ============ ===========

Surviving mutants, each still to be answered by a better test:

* ``tpf_slot_pick.sv:30``, bit 1 of the victim slot stuck at 1
* ``tpf_lookup.sv:224``, a tag bit of way 1 inverted in the hit compare
* ``tpf_slice_input_fifo``, bit 15 of the FIFO's ``pending`` vector inverted
* ``tpf_slots.sv:131``, the generation renew case never matched
* ``tpf_slots.sv:74``, the grant match of slot 27 inverted

Not run: gate-level simulation, which needs netlists, and the scan mode.

After the slice timing fixes
----------------------------

The CI script on commit 62d6cad (fresh clone, empty HOME) passed in 12 min
50 s. The reads of ops now take four cycles, which slows resample and
restitch traffic a little::

    PASS  mutants      2 of 2 items passed, 321 s
            86.667 % (at least 85), 26 of 30 caught
            85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    figures: bench_voxels_per_cycle=16 bench_seam_voxels_per_cycle=7.996

The draw moved with the new lane code. Besides the survivors above
(``tpf_slot_pick.sv:30``, ``tpf_lookup.sv:224``, ``tpf_slots.sv:131`` and
``tpf_slots.sv:74``, and the FIFO's ``pending`` bit), two lane mutants
survived, each still to be answered by a better test:

* ``tpf_fusion_lane.sv:81``, a Booth digit's sign stuck at 0 for the digit 11
* ``tpf_fusion_lane.sv:94``, the load of the forwarded old voxel stuck at 1

Coverage, the remaining mutants and the update latency
------------------------------------------------------

Coverage passed on commit e4304d6 with the testbench as it stood, at 99.3%
of lines (1,789 of 1,802) and 98.9% of branches (693 of 701). The only
reachable code that no run entered was the eviction of a way of a full set
in ``tpf_alloc`` (line 512), because the keys of ``churn`` that differ only
in high bits no longer meet in one set since the hash change. The other
uncovered items are the ``default`` arms of two state decodes and, in
``tpf_link``, a header that arrives after the barrier answer without being
asked for (a second BARRIER answer, for example), which the fabric model
never sends. No exclusion is needed.

The bench gained these checks, each aimed at one survivor:

* ``churn`` now starts with three keys in one lookup set. The third is asked
  while the other two hold their windows, and both must still be resident
  afterwards (``tpf_lookup.sv:224``, where way 1 counted as free and its
  entry was overwritten). Then each way is evicted in turn.
* The reference model requires generation 0 at the first grant of every slot
  until the first resample after a core reset (``tpf_slots.sv:131``, where
  slot 53 stayed at generation 7).
* ``churn`` leaves slots 15, 27 and 53 in turn as the only slot out of its
  window, with the window shortened by a grant, and every new brick must go
  into that slot at once. Slot 15 is reused while the other bricks of its
  slice stream into one bank from four lanes, which keeps the slice's input
  FIFO full (``pending`` bit 15). Slot 27 needs its window restarted by the
  grant (``tpf_slots.sv:74``). Slot 53 is a victim with bit 1 clear whose
  neighbour slot 55 is held (``tpf_slot_pick.sv:30``).

The mutant run on the same commit, with ``-j 3`` on a shared machine::

    PASS  mutants      2 of 2 items passed, 728 s
            96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Two lane mutants survive, and no test can catch them, because neither
changes an output:

* ``tpf_fusion_lane.sv:81`` turns a Booth digit of 0 (triple 111) into a
  negative 0. Its row of ones is cancelled by the +1 in the next row, and
  the sum is taken modulo 2^26, so the scaled value is unchanged. A
  comparison of the lane against the mutated lane over every 17-bit
  numerator and every weight sum from 0 to 126 (16.8 million points) found
  no difference. The equivalence proof does not finish within its minute.
* ``tpf_fusion_lane.sv:94`` loads ``old_voxel_q`` in every cycle. The lane
  reads it only in stage 7, which always follows the cycle in which stage 6
  loaded, and the pipeline from stage 5 on never stalls, so the loaded value
  is the same.

The update latency is now measured at the ports in ``workload``, as
"Verification", section Update latency, describes. ``UPDATE_COUNT`` lags
``GRANT_COUNT`` by 9 cycles, within the bound of 14. With the retire
counter's input delayed by 8 registers in a copy of the RTL, the run failed
as it should::

    BENCH FAIL update latency of 17 cycles at the register port, the bound is 14 (cycle 18725)

Coverage with the new checks reached 99.7% of lines (1,797 of 1,802) and
99.4% of branches (697 of 701).

======================== ===================== =====================
figure                   before                after
======================== ===================== =====================
lines covered            99.3%                 99.7%
branches covered         98.9%                 99.4%
mutants caught           26 of 30, 17 of 20    29 of 30, 19 of 20
update latency           not measured          9 cycles
workload run             10,500 cycles         21,400 cycles
churn run                26,000 cycles         31,500 cycles
======================== ===================== =====================

The eight runs took 13.7 s of simulation together, against 11.1 s before,
measured back to back on the same machine. Wall times of the sign-off
groups on that machine, which other jobs were loading: bench 181 s,
mutants 730 s, coverage 193 s.

The same three groups were run again on the working tree with the
uncommitted timing changes in ``rtl/top`` (link, sequencer, crossbar and
skid buffers), and passed with the same survivors::

    PASS  bench        12 of 12 items passed, 118 s
    figures: bench_voxels_per_cycle=16 bench_update_latency_cycles=9 bench_seam_voxels_per_cycle=8.474
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 511 s

Coverage there was 99.7% of lines (1,817 of 1,822) and 99.4% of branches
(710 of 714), and the mutants 29 of 30 and 19 of 20 caught.

The latency is checked for single updates into an idle slice only, and
against the grant counter's own lag, so a counter that lags more than the
grant counter counts as latency. The round-robin order of new bricks among
slices is still not checked.

Mutants of the slice's own draw
-------------------------------

The slice's sign-off configuration draws its mutants over the slice RTL
only and runs them in the top's testbench (the ``workload`` run and the
seven others). It caught 24 of 30 over all modules against a bar of 26, and
14 of 20 in control logic. Four survivors needed new stimulus, because the
runs never created the condition under which the mutant differs.

A scale row bit of lane 3 stuck at 1 (``tpf_fusion_lane.sv:24``) adds 4 to
the scaled sum, which changes the result only when the sum lies less than 4
below a multiple of 2^15. Random traffic almost never lands there. A search
over old voxels, weights and samples gave an old voxel of TSDF -26 at weight
19 and a sample of 504 at weight 1, which the lane must round to 0. ``lanes``
now builds that voxel with eight updates on all four voxels of one half-row::

    BENCH FAIL EVICT of L0(23,30,40) voxel (3,2,1): got tsdf 1 weight 20, expected tsdf 0 weight 20

A carry bit of the block average's weight sum stuck at 0
(``tpf_slice_ops.sv:222``) shows only when the fine weights of a group
differ in bit 4. Every downsample so far averaged children that had been
upsampled from one parent and then updated a little, so the voxels of a
group were nearly equal. ``levels``
now downsamples eight level-0 children with random contents from the
fabric::

    BENCH FAIL EVICT of L1(70,70,70) voxel (2,3,0): got tsdf 174 weight 29, expected tsdf 174 weight 33

The hit compare of the bank 4 write queue (``tpf_write_queue.sv:92``, the
slot bit of one entry's address stuck at 1) and the latest bit of an entry
of the bank 5 queue (``tpf_write_queue.sv:75``) need a half-row read while
its newest copy waits in that queue. The one-bank traffic of ``lanes`` ran
in bank 5 only and repeated each half-row in the next update of its lane,
which stage 8 forwards before the queue is asked. ``lanes`` now streams into
each bank in turn from four, three and two lanes, one brick a lane and two
half-rows a brick at one address, so that queued copies are read back and
the same address of a neighbouring slot is queued beside them::

    BENCH FAIL EVICT of L0(20,30,40) voxel (0,0,1): got tsdf 19 weight 63, expected tsdf 6 weight 63

The same traffic also caught the control mutant ``tpf_slice.sv:253``
(``bank_drain`` ignoring a read of its bank). ``lanes`` writes ``WINDOW`` as
0xA000, so that its bricks stay in their windows through the longer run.

Slice mutants, ``--only mutants`` with ``-j 3`` on a shared machine (413 s)::

    PASS  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    PASS  control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)

The check also reports that the pending row for ``tpf_slice:mutants`` no
longer covers a failure.

The top's bench, coverage and mutants pass with the new runs, with the same
figures as before (``-j 3``, machine load about 11)::

    PASS  bench        12 of 12 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 840 s
            96.667 % (at least 85), 29 of 30 caught
            95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Coverage stays at 99.7% of lines (1,817 of 1,822) and 99.4% of branches
(710 of 714). The eight runs took 15.4 s of simulation together under that
load, of which ``lanes`` 1.2 s and ``levels`` 1.9 s.

======================== ===================== =====================
figure                   before                after
======================== ===================== =====================
slice mutants, all       24 of 30              28 of 30
slice mutants, control   14 of 20              15 of 20
lanes run                11,666 cycles         21,062 cycles
levels run               27,490 cycles         28,908 cycles
======================== ===================== =====================

Two mutants of the draw over all modules survive:

* ``tpf_write_queue.sv:75`` in bank 3 keeps entry 0 marked as the newest
  copy. It differs only when entry 0 holds an older copy of a half-row, a
  newer copy waits in another entry and a third update reads the half-row
  past stage 8. The queue drains in every cycle in which its bank is not
  read, so two copies of one half-row are rarely queued together, and the
  new traffic did not reach the case in entry 0 of bank 3.
* ``tpf_slice_ops.sv:81`` drops the port term of ``seam_taken``, so
  ``op_ready`` stays high for one cycle after a SEAM beat is taken and a
  second beat can be taken behind it. No run failed on it, and it was not
  analysed further. It is not known whether the sequencer ever shows a beat
  in that cycle whose effect differs from its effect a few cycles later.

The control survivors ``tpf_slice.sv:391`` (``st_busy`` stuck at 1),
``tpf_slice.sv:382`` and ``tpf_slice_input_fifo.sv:64`` (both in
``busy_all``) change only ``st_busy``, which the top leaves unconnected, so
no port of ``tpf_top`` can show them. ``tpf_slice_front.sv:331`` sets
``s5_result_port``, which indexes the results of a second update port that
a slice with four lanes does not have. It and ``tpf_slice_front.sv:80``
(the reset of ``slot_gen``) were not analysed.

Skid buffers without clock gates
--------------------------------

The skid buffers' data registers became enable registers that load on the
registered ready (commits 02953c8 and c4c07c2, ``runs/tpf_top_layout.rst``).
``signoff run signoff/tpf_top.toml --only lock,design,bench,mutants,coverage``
on commit c4c07c2 passed all five checks:

====================================== ===================
figure                                 commit c4c07c2
====================================== ===================
bench runs                             12 of 12 pass
``bench_voxels_per_cycle``             16.0
``bench_seam_voxels_per_cycle``        8.474
lines, branches                        99.7%, 99.4%
top mutants, all and control           29 of 30, 19 of 20
====================================== ===================

Slice survivors, the SEAM rule and the reset cases
--------------------------------------------------

The runs of this section used the RTL of commit b2bef23, which removed
``st_busy`` and is unchanged up to b16bbfa. Each group ran with ``taskset -c 12-14`` and ``-j 3`` into
its own folder::

    signoff run signoff/tpf_top.toml --only lock,design,bench -j 3 --out /var/cache/tpf-runs/tb-bench1
    signoff run signoff/tpf_slice.toml --only mutants -j 3 --out /var/cache/tpf-runs/tb-smut1
    signoff run signoff/tpf_top.toml --only mutants -j 3 --out /var/cache/tpf-runs/tb-mut1

``tb-bench1``, ``tb-smut1`` and ``tb-mut1`` ran the testbench of that commit,
and ``tb-bench2``, ``tb-mut2`` and ``tb-smut2`` ran the same commands with the
testbench as this section leaves it. With
``st_busy`` gone, the slice's draw (``tb-smut1``) caught 28 of 30 and 18 of
20 (one set aside). Its survivors were the two mutants below and the two
control mutants that were not analysed before (``tpf_slice_front.sv:79``, the
reset of ``slot_gen``, and ``tpf_slice_front.sv:330``, ``s5_result_port``)::

    survivor 14 (all): rtl/slice/tpf_slice_ops.sv:80: 'op_valid && op_ready' stuck at 0 in 'op_valid && op_ready && (op_code == OP_SEAM)', in the logic of u_ops.seam_taken
    survivor 28 (all): rtl/slice/tpf_write_queue.sv:75: g_queue[3].u_queue.push_select[0] stuck at 1 in '(entry_latest & ~push_match) | push_select', in the logic of g_queue[3].u_queue.entry_latest (Yosys's $or, pin B, bit 0 of 4)

Each mutant was made by hand in a copy of the RTL outside the repository,
with the slice's assertions removed as in the Yosys reading that sign-off
mutates, and built with the Verilator command of the sign-off bench log.

Write queue entry 0
~~~~~~~~~~~~~~~~~~~

Mutant 28 keeps entry 0 of the bank 3 queue marked as the newest copy of
its half-row. It shows only when entry 0 holds an older copy of a half-row,
a newer copy waits in another entry, and a third update reads the half-row
from the queue, not from stage 6, 7 or 8. A model of stage 4, the tracking
stages and one queue gave a sequence that does this from an empty queue: H,
H, four other half-rows of the bank and H, back to back from one lane. The
older copy lands in the entry at which the queue's tail stood, and the
sequence moves the tail by three, so four sequences with the queue emptied
between them put it in each entry. The run ``queues`` does this in every
bank. A display of such reads in a copy of the RTL counted each of the 32
bank and entry pairs. On the mutant::

    BENCH FAIL EVICT of L0(26,31,40) voxel (5,7,6): got tsdf 336 weight 52, expected tsdf 300 weight 49 (cycle 3609)

SEAM beats
~~~~~~~~~~

"Interface of tpf_slice", section Ops, now states the rule that the RTL
implements: the slice takes no beat in the cycle after it takes a SEAM beat,
and ``op_ready`` stays low until the SEAM result has left stage 8, so the
next beat is taken eight cycles after the SEAM beat at the earliest. The RTL
does this with the ``seam_taken`` term of the registered ``op_ready``
(``tpf_slice_ops.sv:80`` and ``91``), because a beat taken in that cycle
would use the banks in the cycle in which the SEAM beat reads its own bank
in stage 4. A display of the beats taken in ``faces`` found no gap shorter
than eight cycles after a SEAM beat.

Mutant 14 drops ``seam_taken``. Its one effect is that a beat shown in the
cycle after a SEAM beat is taken at once. The sequencer keeps ``op_valid`` high
with READ1 fillers while a beat is unresolved (``tpf_sequencer.sv:252``),
and in the middle of a SEAM phase the next beat is another SEAM beat of the
same command, which the lanes handle like an update behind an update. After
the last SEAM beat of a command, the beat behind it is a filler, whose READ1
reads the destination slot in the cycle of the SEAM beat's stage 4 read and
takes over its bank when the banks are equal (``tpf_slice.sv:252``). The SEAM
result is then computed from another half-row. The filler's bank is
``{id[2], id[0], child[0]}`` (``tpf_sequencer.sv:443``). For an x face of an
upsampled child, ``child[0]`` is the inverse of the face bit, which is also
bit 0 of the SEAM beat's bank (``tpf_alloc.sv:298`` and
``tpf_sequencer.sv:447``), so the banks always differ. The earlier runs never
met the case: a display in a copy of the mutant counted 46 fillers taken
behind a SEAM beat in ``levels`` and ``seam`` and no bank taken over. Across y
and z faces the two banks can be equal. The run ``faces`` upsamples four
level-1 bricks with resident neighbours below and above them in y and z,
which restitches 64 faces in 23,293 cycles. On the RTL no bank was taken
over by an op beat. On the mutant::

    BENCH FAIL EVICT of L0(320,305,300) voxel (0,7,2): got tsdf -116 weight 59, expected tsdf -94 weight 63 (cycle 14889)

Reset cases
~~~~~~~~~~~

The bench was held to the reset cases of the requirements as it stood:

======================================================== ======================================= ======================
case                                                     before                                  now
======================================================== ======================================= ======================
each reset alone in mid-traffic                          ``resets``, both seeds                  unchanged, passes
an access in the first cycle after each reset ends       a register read after ``csr_rst_n`` and ``restart``, passes
                                                         after both at start-up only
both resets at minimum length, alone and together,       from the simulator's initial state at   ``restart``, passes
from a random state                                      start-up only
a reset in each cycle of a register transfer             each ``clk`` cycle of the first         ``transfer``, passes
                                                         ``csr_clk`` period and one in each of
                                                         the next six
======================================================== ======================================= ======================

No access was offered at the first ``clk`` edge after ``rst_n`` was
released, and no register request was raised in the first ``csr_clk`` cycle
after ``rst_n`` alone, although the runs' documentation said that every run
checked this. The bench would also have failed a read raised within three
``csr_clk`` cycles after ``rst_n`` was released and ended with 0, which the
specification allows. It now treats such a read as ended and such a write as
not known to be made until a read back. ``restart`` drives random values on
every input before each of its three rounds. ``transfer`` measured 88
``clk`` cycles from the rise of ``csr_req`` to the fall of ``csr_ack``, and
the write ends as the specification says at every one of them for both
resets. While ``transfer`` was written, its read backs were raised in the
first ``csr_clk`` cycle after the reset, where the design ended them with 0
as allowed, and the bench counted that as a failure. The read backs are now
raised only after three ``csr_clk`` cycles have passed since the release.

Results
~~~~~~~

``tb-bench2``::

    PASS  bench        16 of 16 items passed, 269 s
    figures: bench_voxels_per_cycle=16 bench_update_latency_cycles=9 bench_seam_voxels_per_cycle=8.474

``tb-mut2``::

    PASS  mutants      2 of 2 items passed, 856 s
            96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The top's survivors are the two lane mutants argued above.

============================== ===================== =====================
figure                         before                after
============================== ===================== =====================
bench runs passing             8 of 8 (tb-bench1)    12 of 12 (tb-bench2)
simulation time, all runs      20.9 s (tb-bench1)    33.7 s (tb-bench2)
top mutants, all and control   29 of 30, 19 of 20    29 of 30, 19 of 20
                               (tb-mut1)             (tb-mut2)
slice mutants, all and control 28 of 30, 18 of 20    28 of 30, 18 of 20
                               (tb-smut1)            (tb-smut2)
slice mutant 14                survives (tb-smut1)   caught by ``faces``,
                                                     by hand
slice mutant 28                survives (tb-smut1)   caught by ``queues``,
                                                     by hand
============================== ===================== =====================

The new runs took 0.5 s (``queues``), 2.5 s (``faces``), 1.0 s (``restart``)
and 5.3 s (``transfer``) in ``tb-bench2``, on a machine that other jobs were
loading. The slice's draw runs the runs that ``[[extra_bench]]`` of its
sign-off configuration lists, which do not yet include the four new ones,
so ``tb-smut2`` still reports mutants 14 and 28 as survivors. The control
survivors ``tpf_slice_front.sv:79`` and ``tpf_slice_front.sv:330`` were not
analysed. Coverage was not run.

Slice control survivors of commit 66ec423
-----------------------------------------

The slice's draw on commit 66ec423 caught 30 of 30 over all modules and 18 of
20 control mutants (one set aside)::

    signoff run signoff/tpf_slice.toml --only lock,design,mutants -j 3 --out /var/cache/tpf-runs/smut3

        note: survivor 92 (control): rtl/slice/tpf_slice_front.sv:79: g_fifo[0].u_fifo.rst_n inverted in 'slot_gen[s] <= '0', in the logic of u_front.slot_gen
        note: survivor 97 (control): rtl/slice/tpf_slice_front.sv:330: u_front.s5_result_port stuck at 1

Mutant 92 can change the outputs of ``tpf_top`` as built, with ``LANES = 4``
and one update port, and ``churn`` now catches it. Mutant 97 is not yet
answered. Each was made by hand in a copy of the RTL under
``/var/cache/tpf-runs/tb2-mutant``, with the slice's assertions removed, and
built with the bench's Verilator command.

Generation of slot 6
~~~~~~~~~~~~~~~~~~~~

Yosys reads the reset of ``slot_gen`` as one write per slot, and mutant 92
inverts the reset term of slot 6 alone. Slot 6's generation is then cleared
in every cycle out of reset, except in the cycle after a GEN op writes it,
because the GEN write is the later assignment (``tpf_slice_front.sv:75``
to ``85``). The generation check at line 100 therefore compares every update
to slot 6 with generation 0. An update under the right handle is dropped and
counted in ``DROP_COUNT`` once the slot has been reused, and an update of
generation 0 to a reused slot is fused. A slot's generation leaves 0 only
when the slot is reused (``tpf_slots.sv:131``), and no run sent an update to
slot 6 of a slice after a reuse.

``churn`` now reuses slot 54 (slot 6 of slice 3) in place of slot 53 as the
third slot alone out of its window. In the rounds without a stream (slots 27
and 54) each new brick takes one update under its new handle, and the bench
waits for ``UPDATE_COUNT`` before the next request so that the slot is
eligible again. On the mutant::

    BENCH FAIL UPDATE_COUNT 647, expected 648 (cycle 27531)
    BENCH FAIL DROP_COUNT 8, expected 7 (cycle 27633)

Result port of stage 5
~~~~~~~~~~~~~~~~~~~~~~

With one update port, ``results`` is 64 bits wide and ``s5_result_port``
selects ``results[64*old_result_port +: 64]`` (``tpf_fusion_pipe.sv:83``).
Stage 5 uses the select when stage 4 found its half-row at age 3 and not at
age 2 (``tpf_slice_front.sv:305`` and ``339``), which is an update that
follows the previous update of its half-row by exactly three cycles. Stuck
at 1, the select lies wholly outside the vector.

No test of the built configuration can catch mutant 97, because the bench's
Verilator build reads the stage 8 result through the out-of-range select.
The draw writes the select as ``_6905_[$signed({1'h0, _2299_, 6'h00}) +: 64]``
in ``mutated.v``. Verilator cuts the index down to the 6 bits that address a
64-bit vector, so index 64 reads bits 63:0 as index 0 does. Its lint reports
the cut as WIDTHTRUNC, which the bench's build does not show because of
``-Wno-lint``. A module holding only this expression, built with the bench's
options, returned the whole vector for a select of 1 with each
``+verilator+rand+reset`` value (0, 1 and 2). ``s5_result_port`` has no other
load, so the mutated slice gives the same outputs as the RTL for any input.
The language defines such a read as x, which would reach the banks, but no
four-state simulator was run. A netlist cannot hold the fault either. With
one port ``forward_s5_port`` is constant 0, and after ``opt -full`` and
``opt_dff -sat`` on the slice as the draw reads it, Yosys leaves neither the
register nor the select. The draw's own proof for mutant 97 stopped
undecided after no output failed in 7 frames.

The top's delivery does reach the case. Probes in a scratch copy outside the
repository counted, in the RTL, the updates that left stage 4 with this
select, and in the draw's netlist with ``+signoff_mutant=97``, the cycles in
which stage 5 took the stage 8 result and the select read anything else.
Every run passed in both builds. ``workload``, ``queues``, ``faces`` and
``transfer`` never reached the case, and the other runs did:

=================== ====================== ====================== ===================
run                 age 3, ``u_slice_nw``  age 3, all slices      differing reads
                                                                  on the mutant
=================== ====================== ====================== ===================
``lanes``           163                    173                    0
``seam``            15                     66                     0
``levels``          0                      8                      0
``resets`` seed 1   3                      6                      0
``churn``           1                      4                      0
``resets`` seed 2   0                      2                      0
``csr``             1                      1                      0
``restart``         1                      1                      0
=================== ====================== ====================== ===================

In ``lanes`` on the mutant::

    PROBE tpf_tb.dut.u_slice_nw mutant select: port 1, 533 cycles with the result selected, 0 with another value
    BENCH PASS

All 163 in ``u_slice_nw`` belong to the traffic that sends two half-rows of
each brick into one bank, one brick per lane. With three lanes each lane's
turn comes every third cycle. The earlier ``queues`` traffic (H, two
half-rows of other banks, H, three more and H from one lane) also reached
age 3, once in each bank, so it was the simulator and not a gap in delivery
that let the mutant pass. That traffic was not kept. Mutant 97 stays a
survivor, and the testbench is unchanged.

``signoff run signoff/tpf_slice.toml --only bench -j 2`` on the testbench as
it stands passed, the twelve runs taking 33.6 s together::

    PASS  bench        15 of 15 items passed, 256 s
    figures: bench_voxels_per_cycle=16 bench_update_latency_cycles=9 bench_seam_voxels_per_cycle=8.474

The slice's draw, coverage and the top's mutants were not run again.

The release figure
~~~~~~~~~~~~~~~~~~

The draw also prints::

    note: all: 56.7% by the design's own bench alone, which is what binds at a release
    note: control: 50.0% by the design's own bench alone, which is what binds at a release

The slice's own bench in ``designs/tpf_slice.json`` had the single run
``workload``, and the other eleven runs of the top's bench reached the slice
through ``[[extra_bench]]`` in its sign-off configuration, which sign-off
counts in CI but not at a release. ``workload`` alone caught 17 of 30 and 10
of 20, against bars of 26 and 14. Since the slice is tested where it stands,
in the top's bench, the slice's own bench now lists all twelve runs of that
bench (commit 11077bc), and the extra bench is gone. The whole sign-off run
slice_signoff_5 (commit a140de2) then gave::

    PASS  mutants      2 of 2 items passed
        all: 100 % (at least 85), 30 of 30 caught
        control: 95 % (at least 70), 19 of 20 caught (1 set aside)
        survivor 97 (control): rtl/slice/tpf_slice_front.sv:330: u_front.s5_result_port stuck at 1

with no figure left that binds only at a release.

The bench and the slice's draw ran again with the testbench as it now
stands in slice_signoff_5 (bench 15 of 15 items), and mutant 92 is caught
there by the longer ``churn`` run, so 97 is the only survivor.
