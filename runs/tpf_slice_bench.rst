Slice testbench at LANES 2, 4 and 8
===================================

The sign-off bench drives the slice only inside the top, where ``LANES`` is
4, and the sign-off command's benches may not override a parameter. So no
test simulated the slice at 2 or 8 lanes, and this one-line fault of
``rtl/slice/tpf_slice_front.sv`` passed every test in CI::

    old: read_address[8*p +: 8] = address_of(s4_key[p]);
    new: read_address[7*p +: 8] = address_of(s4_key[p]);

With 8 lanes the slice has two update ports. Under the fault, port 1 writes
its bank read address into bits 14:7 and bit 15 is never written, so port 1
reads the wrong half-row and port 0 reads with slot bit 3 taken from port 1's
address. At 2 and 4 lanes the loop has one port and the line is unchanged in
effect.

Fix
---

The slice testbench (``tb/slice/tpf_slice_tb.sv``, "Verification", section
Slice testbench) drives ``tpf_slice`` through its ports at each lane count
and checks credits, drops, write-backs, ``st_pending``, op timing and every
half-row read back against a model written from "Interface of tpf_slice".
``make slice-bench`` builds and runs it at 2, 4 and 8 lanes, and
``make slice-faults`` applies each fault of ``tb/slice/faults.tsv`` to a copy
of the RTL and fails unless the bench catches it. Both run in ``make ci``.
The RTL is unchanged.

Run slice_bench_1, ``make slice-bench slice-faults`` on the files of commit
413aa21, took 93 s on four threads. Every run passes on the RTL, as it did
again in ``.ci/run`` on a clean clone of that commit (run ci_run_21, 29.8 min
in all), and in ``.ci/run`` of commit b552afb, where the bench takes its voxel
arithmetic from the package that the top's bench uses (run ci_run_22, 26.8
min):

============ ========= ========= ========= ========= ========= =========
LANES        latency   traffic_1 traffic_2 ops_1     ops_2     sustained
============ ========= ========= ========= ========= ========= =========
2            pass      pass      pass      pass      pass      pass
4            pass      pass      pass      pass      pass      pass
8            pass      pass      pass      pass      pass      pass
============ ========= ========= ========= ========= ========= =========

The sustained run measured 0.501, 0.904 and 1.713 fused updates per cycle
(``FIGURE slice_updates_per_cycle``) at 2, 4 and 8 lanes, with random
repeats of a half-row and random bank conflicts in its traffic. At 8 lanes,
``ops_1`` sent 20,013 updates, of which 3,261 were dropped, put 597 pairs
into one bank and 4,042 into two banks in one cycle, and took 6,452 op
beats.

On the copy with the fault, all six runs at 8 lanes fail. The first line::

    BENCH FAIL READ2 slot 0 half-row 28: rd_data 63:0 = 117/63 -128/50 511/52 325/43, expected 419/63 94/63 -179/41 -163/63 (cycle 2393)

``scripts/slice_faults`` was also run on a list with a fault that the bench
cannot see (``scan_out`` tied to ones, since the bench does not run the scan
mode) and a line that the RTL does not hold. It failed on both, with
"survives at LANES 4" and "the line is found 0 times".

op_ready
--------

The first version of the bench failed its ``ops`` runs at every lane count
on the sentence of "Interface of tpf_slice", section Ops, that ``op_ready``
stays high for as long as ``op_valid`` is held::

    trace 1052: op_valid 0 ... op_ready 1
    trace 1053: op_valid 1 op 2 (WRITE1) ... op_ready 1
    trace 1054: op_valid 1 op 6 (SEAM)   ... op_ready 0
    BENCH FAIL op_ready low with op_valid held after the beat taken in cycle 1053 (op 6, op_valid low in cycle 1052) (cycle 1054)

``op_ready`` is a register set from ``op_valid`` of two cycles earlier. After
a single cycle of ``op_valid`` low, the next beat is taken on the ready of the
earlier beats, and ``op_ready`` is low in the cycle after it. The top's
sequencer shows a beat that was not taken again (``ready_reg`` in
``rtl/top/tpf_sequencer.sv``) and the top's bench passes, so the effect seen
is a lost cycle. The specification now says what the register does,
and the bench checks ``op_ready`` against ``op_valid`` of two cycles before in
every cycle, its rise and fall on an idle slice to the cycle, and the beat
after a one-cycle gap. A copy with ``op_ready`` set from ``op_valid`` of one
cycle before fails all six runs at 4 lanes on these checks.

Not checked
-----------

The bench does not run the scan mode, does not check the slot state after a
reset, and does not see how full a write queue is. Of two updates dropped in
one cycle, it accepts one credit a cycle later, which the specification does
not fix. Its runs count in neither the sign-off coverage nor the mutants.
The bench shares the voxel arithmetic of the top's bench, which
``tb/tpf_voxel_pkg.sv`` holds apart from the rest of the reference model.
Importing the whole model, with its brick class, added about three minutes
of Verilator build at each lane count.
