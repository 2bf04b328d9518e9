# Benitoite-TPF

Benitoite-TPF is the multi-resolution TSDF pyramid fuser of a headset
reconstruction processor. It keeps 64 bricks of 8x8x8 voxels at three levels
of detail, fuses depth samples from the projection unit into them through
four update lanes, moves bricks between levels as the camera distance
changes, and fills and evicts bricks over the memory fabric. It is built on
ASAP7 at 1.1 GHz as the top `tpf_top` with four hardened `tpf_slice`
partitions, 32 `fakeram_256x64` banks in the slices and two
`fakeram7_2048x39` lookup ways at the top.

![tpf_top after routing](runs/tpf_top_route.png)

(`tpf_top` after routing, with the four routed slices; `runs/tpf_slice_route.png` is the slice.)

The design is **not signed off**. Both levels are routed to GDS and have
had a whole sign-off run in `func` and `shift` at SS, TT and FF
(`runs/tpf_slice_signoff.txt`, `runs/tpf_top_signoff.txt`):

- `tpf_slice`: `SIGNOFF PASS tpf_slice: 28 passed` (run slice_signoff_2,
  whole chain rebuilt from a clean build folder at commit e4f8cf6).
- `tpf_top`: `SIGNOFF OPEN tpf_top (not signed off): 26 passed; open:
  slack, clocks, electrical` (run top_signoff_5, commit cd336f8). DRC, LVS,
  IR drop (1.21% VDD, 1.20% VSS), port register skew and the register
  comparison with the RTL pass. The top misses setup by 77.7 ps at SS on
  the fabric interface (TT and FF pass), hold by up to 17.4 ps at FF on
  one input (`fab_in_data[74]`), the clock slew limit at 59 pins, and the
  slew limit at 244 pins at SS, on the side-edge port nets, which cross the
  channels to the spine unbuffered (`runs/tpf_top_spine.rst`).

The project's own checks (`runs/own_checks.txt`) pass scan shift (slice 4
chains, 4,145 flops; top 21 chains), four-state, SLVT share, padding,
reserved tracks, channel widths, insertion delay and the drop shares at
both levels, and fail on the top's flat timing (setup -103.6 ps at SS, hold
-3.9 ps at FF), flat skew at SS (137.7 ps against 100 ps), hold buffers
(10.22% against 10%), clock trunk segments off their layers, and the slice's
utilization (58.8% against 56%). Every miss stands in `signoff/pending`
with its figure.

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
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | top_signoff_5, cd336f8 |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.474 | top_signoff_5, cd336f8 |
| update write-back latency | at most 14 cycles | 9 cycles, measured at the ports | top_signoff_5, cd336f8 |
| line and branch coverage, top | at least 90% | 99.7% of lines, 99.4% of branches | runs/function.rst, c4c07c2 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | runs/function.rst, c4c07c2 |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | runs/function.rst, 113ebd3 |
| cells per slice | about 22,000 | 30,769 at synthesis (LANES 4) | slice_signoff_2, e4f8cf6 |
| top's own cells | about 15,000 | 30,349 at synthesis | top_signoff_5, cd336f8 |
| slice sign-off | SIGNOFF PASS | PASS, 28 checks | slice_signoff_2, e4f8cf6 |
| slice setup, routed | at least 0 | +5.6 ps SS, +197.9 ps TT, +261.2 ps FF | slice_signoff_2, e4f8cf6 |
| slice hold, routed | at least 0 | +20.4 ps SS, +9.6 ps TT, +5.8 ps FF | slice_signoff_2, e4f8cf6 |
| slice insertion delay | 350 ps | 342.8 ps at SS from the first cell (372.5 ps with the port's 29.7 ps), 192.0 ps at FF | runs/own_checks.txt, e4f8cf6 |
| slice skew | 80 ps | 70.6 ps at SS, 40.2 ps at FF over the registers | runs/own_checks.txt, e4f8cf6 |
| banks clocked ahead of their registers | 30 to 50 ps | 26.5 to 78.7 ps at SS | runs/own_checks.txt, e4f8cf6 |
| slice utilization | 56% | 58.8% routed, padded 42.6% | runs/own_checks.txt, e4f8cf6 |
| SLVT share | at most 35% | slice 10.7%, top 7.5% | runs/own_checks.txt, cd336f8 |
| hold buffers | under 10% of cell area | slice 5.73%, top 10.22% (8,526 buffers) | runs/own_checks.txt, cd336f8 |
| IR drop | 1.5% a level, 3.0% in all | slice 0.61% VDD, 0.56% VSS; top 1.21% VDD, 1.20% VSS; in all 1.83% and 1.75% | slice_signoff_2, e4f8cf6; top_signoff_5, cd336f8 |
| DRC, LVS | clean | pass at both levels | slice_signoff_2, e4f8cf6; top_signoff_5, cd336f8 |
| rules report | 0 each | reserved tracks 0 and padding 0 at both levels; clock trunk segments off their layers: slice 69 (98.6 um), top 250 (761.8 um) | runs/own_checks.txt, cd336f8 |
| channel widths | at most 10 um | 9.192 um | runs/own_checks.txt, cd336f8 |
| scan shift and four-state | pass | pass on both routed levels (top: 21 chains, 23,992 flops) | runs/own_checks.txt, cd336f8 |
| top setup, routed | at least 0 | -77.7 ps SS (327 endpoints, TNS -7.78 ns), +21.6 ps TT, +68.7 ps FF (func); output setup -62.5 ps SS; shift passes | top_signoff_5, cd336f8 |
| top port register skew | 45.5 ps | 44.7 ps | top_signoff_5, cd336f8 |
| top hold, routed | at least 0 | +2.3 ps SS, -10.3 ps TT, -17.4 ps FF (1 and 4 endpoints) | top_signoff_5, cd336f8 |
| top slew and capacitance | 0.32 ns, 46.08 fF | 244 pins over at SS (worst 0.500 ns); capacitance passes | top_signoff_5, cd336f8 |
| flat timing through the hierarchy | at least 0 | setup -103.6 ps SS, +72.6 ps FF; hold +11.3 ps SS, -3.9 ps FF | runs/own_checks.txt, cd336f8 |
| flat clock skew and insertion | 100 ps, 595 ps | skew 137.7 ps SS, 93.2 ps FF; insertion 490.8 ps SS | runs/own_checks.txt, cd336f8 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench,mutants,coverage` on the top, synthesizes and places
`tpf_slice` and checks the placed design against the floorplan and scan
targets, runs `signoff run --early` on both levels, and fails on any
unconstrained endpoint, unmatched constraint, illegal macro or unconnected
supply. `make signoff` rebuilds both levels to GDS, runs the sign-off
command on each and the project's own checks, outside CI. From a clean
checkout of commit 5e7fa73 it ran in one piece in 245 minutes on eight
threads (run clean_signoff_1): the slice passed, and the top's and the own
checks' figures equalled those of runs slice_signoff_2 and top_signoff_3.
The top of later commits was built by the same targets on that slice.
`make handoff` writes the views for chip integration. `make model` runs the two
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
