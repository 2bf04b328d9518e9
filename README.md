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

The latest routed layout: `tpf_slice` on the outline of RTL freeze after
detailed routing (run slice_freeze_1, commit c856200), drawn by
`scripts/picture`, with each cell shaded by the unit in its instance name
and the eight banks in grey. The top has no routed database on the new
outline. Its new floorplan, with the four slices around the spine, the two
lookup ways and the port rows beside the side pins, is drawn after
placement in `runs/tpf_top_place.png` (trial top_trial_2, commit 811a219,
placed in a scratch folder).

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| testbench on the RTL | every run passes | 12 runs, 16 of 16 items pass | ci_run_1 (runs/function.rst) | 6538894 |
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | top_signoff_5 | cd336f8 |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.474 | top_signoff_5 | cd336f8 |
| update write-back latency | at most 14 cycles | 9 cycles, measured at the ports | top_signoff_5 | cd336f8 |
| line and branch coverage, top | at least 90% | 99.7% of lines, 99.4% of branches | runs/function.rst | c4c07c2 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | runs/function.rst | c4c07c2 |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (56.7% by the slice's own bench alone) | slice_signoff_3 | c856200 |
| cells per slice | about 22,000 (estimate) | 30,769 synthesized (LANES 4), 36,043 routed | slice_signoff_2 | e4f8cf6 |
| top's own cells | about 15,000 (estimate) | 30,349 synthesized, 41,734 routed | top_signoff_5 | cd336f8 |
| cells in all | about 103,000 (estimate) | 153,425 synthesized, 185,906 routed | slice_signoff_2, top_signoff_5 | e4f8cf6, cd336f8 |
| slice die area | at most 19,550 um2 | 19,496.6 um2 (139.644 x 139.616 um) | slice_freeze_1 | c856200 |
| top die area | at most 112,400 um2 | 112,056 um2 (375.246 x 298.62 um), floorplan only | top_trial_2 | 811a219 |
| slice sign-off | SIGNOFF PASS | FAIL, 27 passed; failed electrical (slew at 29 pins) and record (areas of the new outline not recorded) | slice_signoff_3 | c856200 |
| slice setup, routed | at least 0 | +14.2 ps SS, +168.9 ps TT, +217.6 ps FF (func) | slice_signoff_3 | c856200 |
| slice hold, routed | at least 0 | +16.7 ps SS, +10.8 ps TT, +4.8 ps FF | slice_signoff_3 | c856200 |
| slice insertion delay | 350 ps | 298.8 ps at SS with the port's 9.6 ps, 188.0 ps at FF | slice_freeze_1 (runs/own_checks_slice_freeze_1.txt) | c856200 |
| slice skew | 80 ps | 67.6 ps at SS, 48.9 ps at FF over the registers | slice_freeze_1 | c856200 |
| banks clocked ahead of their registers | 30 to 50 ps | -10.6 to 48.3 ps at SS, -22.0 to 29.4 ps at FF | slice_freeze_1 | c856200 |
| slice utilization | 56% | 56.2% routed (53.3% placed), padded 40.0% | slice_freeze_1 | c856200 |
| SLVT share | at most 35% | slice 13.2% (slice_freeze_1), top 7.5% (top_signoff_5) | own checks | c856200, cd336f8 |
| hold buffers | under 10% of cell area | slice 6.65% (slice_freeze_1); top 10.22%, 8,526 buffers (top_signoff_5) | own checks | c856200, cd336f8 |
| IR drop | 1.5% a level, 3.0% in all | slice 0.76% (slice_signoff_3); top 1.21% VDD, 1.20% VSS (top_signoff_5); in all 1.83% and 1.75% with the slice of slice_signoff_2 | slice_signoff_3, top_signoff_5 | c856200, cd336f8 |
| DRC, LVS | clean | pass: slice slice_signoff_3 (c856200), top top_signoff_5 (cd336f8) | slice_signoff_3, top_signoff_5 | c856200, cd336f8 |
| rules report | 0 each | reserved tracks 0 and padding 0 at both levels; clock trunk segments off their layers: slice 49 (47.3 um, slice_freeze_1), top 250 (761.8 um, top_signoff_5) | own checks | c856200, cd336f8 |
| channel widths | at most 10 um | 9.192 um | own checks | cd336f8 |
| scan shift and four-state | pass | pass on both routed levels (top: 21 chains, 23,992 flops) | own checks | cd336f8 |
| top setup, routed | at least 0 | -77.7 ps SS (327 endpoints, TNS -7.78 ns), +21.6 ps TT, +68.7 ps FF (func); output setup -62.5 ps SS; shift passes | top_signoff_5 | cd336f8 |
| top port register skew | 45.5 ps | 44.7 ps | top_signoff_5 | cd336f8 |
| top hold, routed | at least 0 | +2.3 ps SS, -10.3 ps TT, -17.4 ps FF (1 and 4 endpoints) | top_signoff_5 | cd336f8 |
| top slew and capacitance | 0.32 ns, 46.08 fF | 244 pins over at SS (worst 0.500 ns); capacitance passes | top_signoff_5 | cd336f8 |
| flat timing through the hierarchy | at least 0 | setup -103.6 ps SS, +72.6 ps FF; hold +11.3 ps SS, -3.9 ps FF | own checks | cd336f8 |
| flat clock skew and insertion | 100 ps, 595 ps | skew 137.7 ps SS, 93.2 ps FF; insertion 490.8 ps SS | own checks | cd336f8 |

The slice's own checks of run slice_freeze_1 are in
`runs/own_checks_slice_freeze_1.txt`, and the rest of the own checks
(`runs/own_checks.txt`) ran on the routed slice of run slice_signoff_2 and
the routed top of run top_signoff_5, on the smaller outlines. Routed cell
counts are standard cells without taps, fill and decap. A count in all is
four slices and the top's own cells.

## Status

The design is **not signed off**.

### Closed

The slice is built on the outline of RTL freeze (run slice_freeze_1,
`runs/tpf_closure.rst`): routed with 0 violations, 56.2% utilization, and
its tree, which starts at a buffer beside the clock pin, meets the 350 ps
insertion limit with the port (298.8 ps at SS). Its sign-off run
slice_signoff_3 gave setup +14.2 ps SS, +168.9 ps TT, +217.6 ps FF and
hold +16.7 ps SS, +10.8 ps TT, +4.8 ps FF in both modes. Its verdict is `SIGNOFF FAIL tpf_slice (not signed off): 27
passed; failed: electrical, record`. DRC, LVS, IR drop (0.76%), the bench,
gate-level runs, mutants (30 of 30, 19 of 20) and coverage pass
(`runs/tpf_slice_signoff.txt`). The record check fails only because the
core and die areas grew with the outline, and the run was not repeated with
`--record`.
Scan shift, four-state, SLVT share, hold buffers (6.65%), padding and
reserved tracks pass on it.

The slice's RTL findings are settled: `st_busy` is removed, and directed
runs catch the two slice survivors and the lost reset of `slot_gen`. The
testbench covers each reset alone in mid-traffic, an access in the first
cycle after each reset, both resets at minimum length from a random start,
and a reset in every cycle of a register transfer (`runs/function.rst`).

On `tpf_top`, run top_signoff_5 (commit cd336f8, smaller outline) passed
DRC, LVS, IR drop (1.21% VDD, 1.20% VSS), port register skew and the
register comparison with the RTL.

### Open

- `tpf_top` has not been built on the new outline in the build folder. Its
  last sign-off is run top_signoff_5 on the smaller outline: `SIGNOFF OPEN
  tpf_top (not signed off): 26 passed; open: slack, clocks, electrical`.
- In the trials of the new floorplan (top_trial_2) the side ports' buffers
  stand beside their pins, but the fabric budgets are still short after
  repair on the global routes (`fab_out_ready` -142.4 ps, `fab_in_data`
  -87.8 ps with placement parasitics), and the slices hang on the top's
  tree 86 to 92 ps later than their target. The fixes (the link's port
  registers in the port rows, and a branch of its own to each slice pin)
  are described in `runs/tpf_closure.rst` and not made yet.
- The slice misses the slew limit at 29 pins (worst 0.364 ns at SS), and
  its banks lead the registers by -10.6 to 48.3 ps against 30 to 50 ps.
- Clock trunk segments off their layers: slice 49 (47.3 um), top 250.
- The top's ECO stage has not run on a routed top in its working order,
  whose incremental route stopped there on GRT-0703 before.
- Flat timing, flat skew and the top's hold buffers (10.22%) stand at
  their top_signoff_5 figures.
- Known weaknesses: the slice's fast timing model gives outputs their
  longest clock-to-output, so the top reads hold from a slice up to 16.0 ps
  optimistic (run handoff_1, `doc/integration.rst`); and the slice's own
  bench alone catches 56.7% of the slice's mutant draw, which is what
  counts at a release, while the top's bench catches all 30.
- Every miss stands in `signoff/pending` with its figure and run.

### Size

Both levels are larger than the requirements' estimates. A slice synthesizes
to 30,769 cells against about 22,000 (run slice_signoff_2), the top's own
logic to 30,349 against about 15,000 (run top_signoff_5), and the fuser
(four slices and the top) to 153,425 against about 103,000. The routed
layouts hold 36,043, 41,734 and 185,906 cells, the clock trees, hold buffers
and repairs included. No logic was added or removed to move these counts.
`LANES` stays at 4, because with 2 lanes a slice cannot sustain one
four-voxel half-row update per cycle, and trial synthesis showed that 2
lanes save only 16% of the slice's cells (`runs/trial_synthesis.rst`). The
`cells` values in the sign-off limits (44,000 a slice, 30,000 the top) are
the plan's ceilings, and sign-off holds the synthesized netlist, buffers and
ties aside, to 1.5 times them. `doc/plan.rst` (Size) gives the counts by
level.

### RTL freeze and outlines

The RTL of both levels was frozen at commit 849d054 (the slice RTL last
changed at 9aeb47f). The top's clock tree on the second pass then showed the
skid buffers' clock gate enables 260 to 410 ps late, so the top RTL changed
once more: the skid buffers' data registers load by enable on the registered
ready, without clock gates (commits 02953c8 and c4c07c2,
`runs/tpf_top_layout.rst`). The RTL was frozen again at commit c4c07c2.
Commit b2bef23 removed the slice's `st_busy` output, with the ops and FIFO
outputs that only fed it, because the specification gives it no function
and the top left it open. Later changes to the design go in as ECOs on the
routed databases.

The outlines that 56% slice utilization leads to on the routed slice are a
slice core of 137.5 x 137.4 um (die 139.6 x 139.6 um) and a top die of
375.2 x 298.7 um, derived in `doc/plan.rst` ("Outline at RTL freeze") from
the routed slice of commit 8282fcf (`runs/tpf_slice_route.rst`). The
floorplans use them from commits 2e51116 (slice die 139.644 x 139.616 um)
and 1083c58 (top die 375.246 x 298.62 um). The runs slice_freeze_1,
slice_signoff_3 and the top trials are on the new outlines, and every
other layout run in the table above was built on the smaller outlines of
136.2 x 136.4 um and 368.3 x 292.2 um.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench,mutants,coverage` on the top, synthesizes and places
`tpf_slice` and checks the placed design against the floorplan and scan
targets, runs `signoff run --early` on both levels, and fails on any
unconstrained endpoint, unmatched constraint, illegal macro or unconnected
supply.

| target | result |
|---|---|
| `make ci` | the checks above, as CI runs them |
| `make slice`, `make top` | each level through placement, its floorplan check and its picture |
| `make slice-picture`, `make top-picture` | `runs/tpf_slice_place.png`, `runs/tpf_top_place.png` from the placed databases |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the views for chip integration |
| `make model` | the two Murphi protocol models |

`make signoff` runs outside CI. From a clean checkout of commit 5e7fa73 it
ran in one piece in 245 minutes on eight threads (run clean_signoff_1): the
slice passed, and the top's and the own checks' figures equalled those of
runs slice_signoff_2 and top_signoff_3. The top of later commits was built
by the same targets on that slice. `flow/README.rst` lists every stage
target.

`scripts/picture ODB PNG` draws any placed or routed database of either
level. It fails when the database can't be read or holds no placed cells.

Tools needed, all on the machine: the sign-off command `signoff` (the
project's sign-off, and only `SIGNOFF PASS` counts as signed off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout (its Python module draws the pictures),
and Rumur (Debian package `rumur`) for the models.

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
