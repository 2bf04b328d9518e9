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
