# Benitoite-TPF

Benitoite-TPF is the multi-resolution TSDF pyramid fuser of a headset
reconstruction processor. It keeps 64 bricks of 8x8x8 voxels at three levels
of detail, fuses depth samples from the projection unit into them through
four update lanes, moves bricks between levels as the camera distance
changes, and fills and evicts bricks over the memory fabric. It is built on
ASAP7 at 1.1 GHz as the top `tpf_top` with four hardened `tpf_slice`
partitions, 32 `fakeram_256x64` banks in the slices and two
`fakeram7_2048x39` lookup ways at the top.

![tpf_slice after routing](runs/tpf_slice_route.png)

(`tpf_slice` after routing; `runs/tpf_top_cts.png` is the top after its clock tree.)

The design is **not signed off**. The slice is routed to GDS, repaired by
the ECO stage, and its whole sign-off run passes every check that it
judges: `SIGNOFF PASS tpf_slice: 27 passed` (commit 35667d3, `runs/tpf_slice_eco.rst`). The project's own checks still find its
utilization (58.8% against 56%), clock trunk segments off their layers and
the banks' clock lead outside their targets. The top ends this
pass after its clock tree. Its global routing left 3,573 cells over capacity
on M6 and M7 and was stopped in the incremental route after repair, so the
top has no GDS, no sign-off run, no flat timing and no own checks on a
routed database yet. Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL of both levels was frozen at commit 849d054 (the slice RTL last
changed at 9aeb47f). The top's clock tree on the second pass then showed the
skid buffers' clock gate enables 260 to 410 ps late, so the top RTL changed
once more: the skid buffers' data registers load by enable on the registered
ready, without clock gates (commits 02953c8 and c4c07c2,
`runs/tpf_top_layout.rst`). The RTL is frozen again at commit c4c07c2, and
the slice RTL is unchanged since 9aeb47f. Later changes to the design go in
as ECOs on the routed databases. The outlines that 56% slice utilization
leads to on the routed slice are a slice core of 137.5 x 137.4 um (die 139.6
x 139.6 um) and a top die of 375.2 x 298.7 um, derived in `doc/plan.rst`
("Outline at RTL freeze") from the routed slice of commit 8282fcf
(`runs/tpf_slice_route.rst`). The floorplans built here still use the
smaller outlines of 136.2 x 136.4 um and 368.3 x 292.2 um.

## Targets and measured results

| target | limit | measured | run and commit |
|---|---|---|---|
| testbench on the RTL | every run passes | 8 of 8 runs pass | runs/function.rst, 113ebd3 |
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | runs/function.rst, 113ebd3 |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.474 | runs/function.rst, 113ebd3 |
| update write-back latency | at most 14 cycles | 9 cycles, measured at the ports | runs/function.rst, bd8f066 |
| line and branch coverage, top | at least 90% | 99.7% of lines, 99.4% of branches | runs/function.rst, c4c07c2 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | runs/function.rst, c4c07c2 |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | runs/function.rst, 113ebd3 |
| cells per slice | about 22,000 | 30,769 at synthesis (LANES 4) | runs/tpf_slice_route.rst, 8282fcf |
| top's own cells | about 15,000 | about 28,500 at synthesis | runs/tpf_top_place.rst, 849d054 |
| slice setup, SS, routed | at least 0 | +5.6 ps after the ECO stage (-5.6 ps before it) | runs/tpf_slice_eco.rst, 231bda1 |
| slice hold, routed | at least 0 | +20.4 ps SS, +9.6 ps TT, +5.8 ps FF | runs/tpf_slice_eco.rst, 231bda1 |
| slice slew | 0.32 ns | no pin over after the ECO stage (10 at SS before it) | runs/tpf_slice_eco.rst, 231bda1 |
| slice insertion delay | 350 ps | 342.5 ps at SS, 191.4 ps at FF (own script) | runs/tpf_slice_route.rst, 8282fcf |
| slice skew | 80 ps | 70.4 ps at SS, 39.6 ps at FF over the registers | runs/tpf_slice_route.rst, 8282fcf |
| banks clocked ahead of their registers | 30 to 50 ps | 26.3 to 78.5 ps at SS | runs/tpf_slice_route.rst, 8282fcf |
| slice utilization | 56% | 58.8% routed (56.0% placed), padded 42.6% | runs/tpf_slice_route.rst, 8282fcf |
| SLVT share, slice | at most 35% | 10.7% | runs/tpf_slice_route.rst, 8282fcf |
| hold buffers, slice | under 10% of cell area | 5.73% | runs/tpf_slice_route.rst, 8282fcf |
| slice IR drop | 1.5% | 0.61% | runs/tpf_slice_route.rst, 8282fcf |
| slice DRC, LVS | clean | pass (no marker outside the stock blocks' 12 rules) | runs/tpf_slice_route.rst, 8282fcf |
| rules report, slice | 0 each | reserved tracks 0, padding 0, clock trunk 69 segments (98.6 um) off M5-M6 | runs/tpf_slice_eco.rst, 231bda1 |
| scan shift and four-state, slice | pass | 4 chains, 4,145 flops, pass; no unknown control output | runs/tpf_slice_route.rst, 8282fcf |
| top setup after placement, SS, ideal clocks | at least 0 | 0.0 ps, placer overflow 20.5% | runs/tpf_top_route.rst, 8957bd7 |
| top setup and hold after the clock tree and repair, SS | at least 0 | setup -205 ps (fabric inputs into clock gate enables), hold -13.2 ps | runs/tpf_top_route.rst, 333c7b6 |
| top clock: registers' arrival after the tree | skew 100 ps, insertion 595 ps through the hierarchy | mean 581 ps, spread about 340 to 704 ps | runs/tpf_top_route.rst, 333c7b6 |
| lookup ways clocked ahead of their registers | 30 to 50 ps | 35.5 and 77.7 ps (before routing) | runs/tpf_top_route.rst, 333c7b6 |
| scan shift and four-state, top with its slices | pass | 21 chains, 24,003 flops, pass; no unknown control output (netlist after the clock tree) | runs/tpf_top_route.rst, 333c7b6 |
| top routing, GDS, sign-off, flat timing, IR shares, channels | pass | not reached: global routing left 3,573 cells over capacity | runs/tpf_top_route.rst, 333c7b6 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench,mutants,coverage` on the top, synthesizes and places
`tpf_slice` and checks the placed design against the floorplan and scan
targets, runs `signoff run --early` on both levels, and fails on any
unconstrained endpoint, unmatched constraint, illegal macro or unconnected
supply. `make signoff` rebuilds both levels to GDS, runs the sign-off
command on each and the project's own checks (hours; outside CI), and `make
handoff` writes the views for chip integration. `make model` runs the two
Murphi protocol models.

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
- `doc/netlist_checks.rst`: scan shift and four-state runs on the netlists
- `doc/own_checks.rst`: the project's checks on the routed databases
- `doc/integration.rst`: hand-off views and chip-level rules
- `flow/README.rst`: the implementation flow and its settings
- `runs/`: the table of runs, `runs/signoff.csv` and a record of each run
  that decided something
