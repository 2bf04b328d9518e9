Trial synthesis of tpf_slice
============================

The slice was synthesized at LANES 2, 4 and 8 from the RTL of commit 5a77f48
(the slice files are those of a436e93), each from a copy of the RTL in the
build area with the default of ``LANES`` changed, since the design takes no
parameter from outside. The settings are the flow's (slow corner, LVT, RVT
and SLVT, no adder map, ``-noabc``), without the scan flops that the
floorplan step adds. The command was::

    make -j3 trial RTL=build/snapshot/rtl

where ``build/snapshot/rtl`` held ``git archive 5a77f48 rtl``.

===== ======= ===== ======= ========= =====
LANES cells   flops buffers area um2  SLVT
===== ======= ===== ======= ========= =====
2     28,415  3,692 2,436   3,506     13.7%
4     33,808  3,793 2,818   4,121     17.2%
8     51,851  4,751 4,538   6,223     18.9%
===== ======= ===== ======= ========= =====

Cells and area are ASAP7 standard cells alone. The eight banks add 5,618 um2
at every lane count. All three exceed the planned 22,000 cells, and LANES 2
comes nearest. The RTL keeps LANES 4 all the same. The requirements state as
a function that a slice sustains one four-voxel half-row update per cycle,
which LANES 2 cannot, and the locked throughput goal of 15.5 voxels per cycle
assumes four lanes in each of the four slices. The lane count also moves the
size less than the plan expected: LANES 2 saves 5,400 cells (16%), because
most of the slice (the write queues with 2,304 of its 3,793 flops, the front
end and the op engine) does not depend on it. The slice is therefore 54% above
the planned 22,000 cells, which stays an open item in the pending list.
