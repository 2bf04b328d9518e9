# Benitoite-TPF

Benitoite-TPF is the multi-resolution TSDF pyramid fuser of a headset
reconstruction processor. It keeps 64 bricks of 8x8x8 voxels at three levels
of detail, fuses depth samples from the projection unit into them through
four update lanes, moves bricks between levels as the camera distance
changes, and fills and evicts bricks over the memory fabric. It is built on
ASAP7 at 1.1 GHz as the top `tpf_top` with four hardened `tpf_slice`
partitions, 32 `fakeram_256x64` banks in the slices and two
`fakeram7_2048x39` lookup ways at the top.

![tpf_top after placement](runs/tpf_top_place.png)

The design is **not signed off**. It is placed at both levels, not yet
routed, and every check that needs a routed database stands open in
`signoff/pending`.

## Targets and measured results

| target | limit | measured | run and commit |
|---|---|---|---|
| testbench on the RTL | every run passes | 8 of 8 runs pass | runs/function.rst, 62d6cad |
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | runs/function.rst, 62d6cad |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.0 | runs/function.rst, 62d6cad |
| update write-back latency | at most 14 cycles | 9 cycles by design, asserted in the RTL, not measured at the ports | |
| line and branch coverage | at least 90% | 98.3% of lines, 96.5% of branches | runs/function.rst, 518042c |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | runs/function.rst, 62d6cad |
| cells per slice | about 22,000 | 30,777 at synthesis (LANES 4); 33,808 before the timing fixes | runs/tpf_slice_place.rst, 9aeb47f; runs/trial_synthesis.rst, a436e93 |
| top's own cells | about 15,000 | about 24,800 (Yosys generic map with the ASAP7 RVT SS library, slices and macros as black boxes) | 5a77f48, not recorded in runs/ |
| slice setup at placement, SS | WNS no worse than -45 ps | -12.8 ps (0 ps at global placement), no repair yet | runs/tpf_slice_place.rst, 9aeb47f |
| top setup at placement, SS | WNS no worse than -45 ps | -212.9 ps on estimated slice views, 38.5% placer overflow | runs/tpf_top_place.rst, 9aeb47f |
| slice utilization | 56% | 56.0% (padded density 38.5%) | runs/tpf_slice_place.rst, 9aeb47f |
| hold, skew, insertion delay, SLVT share, hold buffers | see doc/plan.rst | not measured: no clock tree yet | |
| static IR drop | 1.5% per level | not measured: no routed database yet | |
| DRC, LVS, antennas | clean | not run: no GDS yet | |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench,mutants` on the top, synthesizes and places
`tpf_slice` and checks the placed design against the floorplan and scan
targets, runs `signoff run --early` on both levels, and fails on any
unconstrained endpoint, unmatched constraint, illegal macro or unconnected
supply. `make model` runs the two Murphi protocol models (outside CI).

Tools needed, all on the machine: the sign-off command `signoff` (the
project's sign-off: only `SIGNOFF PASS` counts), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for
the models.

## Documents

- `doc/plan.rst`: the implementation plan, floorplan and clocking, with the
  main sizes derived
- `doc/interface.rst`: ports, formats, registers and behaviour of `tpf_top`
- `doc/slice.rst`: ports and ops of `tpf_slice`
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/models.rst`: the protocol models
- `doc/verification.rst`: the testbench and its runs
- `doc/integration.rst`: hand-off views and chip-level rules
- `runs/`: the table of runs and a record of each run that decided something
