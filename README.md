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

The routed top of run top_swap_2 (commit b9a8bc5) with the routed slice of
run slice_freeze_2 in each slice, drawn by `scripts/picture` with each cell
shaded by the unit in its instance name: the four mirrored slices around the
spine with their eight banks each, the two lookup ways, the port rows on the
side edges and the repeater columns in the channels. The rebuilt slice of
run slice_release_2 (commit 3ed9a4e), which signs off on its own but has no
signed-off top yet, is drawn in `runs/tpf_slice_route.png`.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| testbench on the RTL | every run passes | 12 runs, 16 of 16 items pass | top_signoff_9 | b9a8bc5 |
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | top_signoff_9 | b9a8bc5 |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.474 | top_signoff_9 | b9a8bc5 |
| update write-back latency | at most 14 cycles | 9 cycles, measured at the ports | top_signoff_9 | b9a8bc5 |
| line and branch coverage, top | at least 90% | 99.7% of lines, 99.6% of branches | top_signoff_9 | b9a8bc5 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | top_signoff_9 | b9a8bc5 |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20, by the slice's own bench of twelve runs | slice_signoff_5 | a140de2 |
| cells per slice | about 22,000 (estimate) | 30,718 synthesized (LANES 4), 36,588 routed | slice_signoff_5, slice_freeze_2 | a140de2, afd0260 |
| top's own cells | about 15,000 (estimate) | 30,349 synthesized, 40,196 routed | top_signoff_9 | b9a8bc5 |
| cells in all | about 103,000 (estimate) | 153,221 synthesized, 186,548 routed | slice_signoff_5, top_signoff_9 | a140de2, b9a8bc5 |
| slice die area | at most 19,550 um2 | 19,496.6 um2 (139.644 x 139.616 um) | slice_signoff_5 | a140de2 |
| top die area | at most 112,400 um2 | 112,056 um2 (375.246 x 298.62 um) | top_signoff_9 | b9a8bc5 |
| slice sign-off | SIGNOFF PASS | PASS, 29 passed | slice_signoff_5 | a140de2 |
| top sign-off | SIGNOFF PASS | PASS, 29 passed | top_signoff_9 | b9a8bc5 |
| slice setup, routed | at least 0 | +14.2 ps SS, +168.9 ps TT, +217.6 ps FF (func) | slice_signoff_5 | a140de2 |
| slice hold, routed | at least 0 | +16.8 ps SS, +10.8 ps TT, +4.9 ps FF | slice_signoff_5 | a140de2 |
| slice insertion delay | 350 ps | 298.8 ps at SS with the port's 9.6 ps, 188.0 ps at FF | slice_freeze_2 (own checks) | afd0260 |
| slice skew | 80 ps | 67.6 ps at SS, 48.9 ps at FF over the registers | slice_freeze_2 | afd0260 |
| banks clocked ahead of their registers | 30 to 50 ps | -10.6 to 48.3 ps at SS, -22.0 to 29.4 ps at FF | slice_freeze_2 | afd0260 |
| slice utilization | 56% | 56.2% routed (53.3% placed), padded 40.0% | slice_freeze_2 | afd0260 |
| SLVT share | at most 35% | slice 13.2% (slice_freeze_2), top 12.9% (top_swap_2) | own checks | afd0260, b9a8bc5 |
| hold buffers | under 10% of cell area | slice 6.65% (slice_freeze_2); top 7.99%, 6,507 buffers (top_swap_2) | own checks | afd0260, b9a8bc5 |
| IR drop | 1.5% a level, 3.0% in all | slice 0.67% VDD, 0.76% VSS (slice_signoff_5); top 1.23% VDD, 0.92% VSS (top_signoff_9); in all 1.90% and 1.68% | slice_signoff_5, top_signoff_9 | a140de2, b9a8bc5 |
| DRC, LVS | clean | pass at both levels | slice_signoff_5, top_signoff_9 | a140de2, b9a8bc5 |
| rules report | 0 each | reserved tracks 0 and padding 0 at both levels; clock trunk segments off their layers: slice 49 (47.4 um, slice_freeze_2), top 207 (308.8 um, top_swap_2) | own checks | afd0260, b9a8bc5 |
| channel widths | at most 10 um | 9.192 um | own checks (top_swap_2) | b9a8bc5 |
| scan shift and four-state | pass | pass on both routed levels (top: 21 chains, 23,988 flops) | own checks (slice_freeze_2, top_swap_2) | afd0260, b9a8bc5 |
| top setup, routed | at least 0 | +17.3 ps SS, +103.3 ps TT, +147.4 ps FF (func); output setup +20.6 ps SS; shift passes | top_signoff_9 | b9a8bc5 |
| top port register skew | 45.5 ps | 39.5 ps SS | top_signoff_9 | b9a8bc5 |
| top hold, routed | at least 0 | +8.3 ps SS, +7.8 ps TT, +5.8 ps FF | top_signoff_9 | b9a8bc5 |
| top slew and capacitance | 0.32 ns, 46.08 fF | no pin over either limit (worst slew 0.319 ns at SS); clock slew 35.8 ps at TT against 60 ps | top_signoff_9 | b9a8bc5 |
| flat timing through the hierarchy | at least 0 | setup +1.2 ps SS, +132.2 ps FF; hold +7.4 ps SS, +4.9 ps FF | own checks (top_swap_2) | b9a8bc5 |
| flat clock skew and insertion | 100 ps, 595 ps | skew 98.9 ps SS, 67.4 ps FF; insertion 454.3 ps SS | own checks (top_swap_2) | b9a8bc5 |

The own checks of runs slice_freeze_2 and top_swap_2 are in
`runs/own_checks.txt`. The records of the outlines are in
`runs/tpf_freeze.rst`, and those of the top's ECO and swaps in
`runs/tpf_top_eco.rst`.
Routed cell counts are standard cells without taps, fill and decap. A count
in all is four slices and the top's own cells.

## Status

The design is **not signed off** as a whole. Each level passes the
sign-off command (`SIGNOFF PASS`), but not yet in one clean `make signoff`,
and two of the project's own checks still fail after three attempts each.

### Release run

`make signoff` runs in a clean clone with an empty build folder. It has
rebuilt the slice with the third attempts on its clock trunk segments and
bank lead (`runs/tpf_release.rst`), and the rebuilt slice passes sign-off:
run slice_signoff_8 (commit 3ed9a4e, with `--record`) gave `SIGNOFF PASS
tpf_slice: 28 passed`, with setup +7.2 ps SS, +229.9 ps TT, +341.4 ps FF,
hold +26.5 ps SS, +14.1 ps TT, +6.4 ps FF and IR drop 0.74%
(`runs/tpf_slice_signoff_release.txt`). The top rebuilt on it (run
top_release_1, commit 3ed9a4e) reads setup -18.37 ps and hold -0.51 ps at SS after its ECO
once extracted, and its swap stage stops on the hold miss, so it has no
sign-off yet. The table above keeps the signed-off pair of slice_freeze_2
and top_swap_2.

| target | limit | rebuilt slice (slice_release_2, commit 3ed9a4e) |
|---|---|---|
| slice insertion delay | 350 ps | 278.2 ps SS, 178.8 ps FF |
| slice skew | 80 ps | 59.2 ps SS, 45.8 ps FF |
| banks clocked ahead of their registers | 30 to 50 ps | 32.5 to 81.2 ps SS, 21.3 to 47.5 ps FF |
| clock trunk segments off M5 and M6 | 0 | 19 (14.2 um) |
| hold buffers | under 10% | 5.26% |
| utilization | 56% | 55.8% |
| detailed route | | 28 min 49 s on eight threads, 0 violations |

### Closed

`tpf_slice` is signed off on the outline of RTL freeze. Run slice_signoff_5
(commit a140de2, databases of slice_freeze_2) gave `SIGNOFF PASS tpf_slice:
29 passed`, with setup +14.2 ps SS, +168.9 ps TT, +217.6 ps FF, hold
+16.8 ps SS, +10.8 ps TT, +4.9 ps FF, no slew over the limit, IR drop 0.76%,
DRC, LVS, bench, gate-level runs, coverage and mutants (30 of 30, 19 of 20
by the slice's own bench). The ECO's new slew step cleared the 29 pins that
failed before.

`tpf_top` is signed off on its new outline. Run top_signoff_9 (commit
b9a8bc5, the top of run top_swap_2) gave `SIGNOFF PASS tpf_top: 29
passed`, with setup +17.3 ps SS, +103.3 ps TT, +147.4 ps FF, output setup
+20.6 ps SS, hold +8.3 ps SS, +7.8 ps TT, +5.8 ps FF, no slew or
capacitance over the limit, clock slew 35.8 ps at TT, port register skew
39.5 ps, IR drop 1.23% VDD and 0.92% VSS, DRC, LVS, bench, coverage and
mutants. Its side ports' wires are buffered beside their pins and again in
a repeater column across each channel, and each slice pin has a clock chain
of its own. The top's ECO routes the repaired top again with
resistance-aware layer assignment and repairs it once more on those global
routes, and the new stage `top-swap` then moves 251 cells on paths short of
slack to their SLVT twins, which needs no new wire (`runs/tpf_top_eco.rst`).
Flat timing through the hierarchy now passes (setup +1.2 ps SS), as do the
flat skew (98.9 ps), the top's hold buffers (7.99%) and the drop in all
(1.90%).

The slice's RTL findings are settled: `st_busy` is removed, and directed
runs catch the two slice survivors and the lost reset of `slot_gen`. The
testbench covers each reset alone in mid-traffic, an access in the first
cycle after each reset, both resets at minimum length from a random start,
and a reset in every cycle of a register transfer (`runs/function.rst`).

`make handoff` wrote the views from the signed-off slice and the top of
top_swap_2 (run handoff_4), and `make handoff-check` passes on them. The 36
port timing entries that failed before belong to `csr_addr[1:0]` and
`csr_wdata[31:16]`, which no logic reads, so the model rightly leaves them
untimed (commit bb31283, `runs/handoff.rst`).

### Open

- The fuser is not yet signed off as a whole. The top rebuilt on the new
  slice misses setup by 18.37 ps and hold by 0.51 ps after its ECO
  (top_release_1, commit 3ed9a4e), and no clean `make signoff` has finished.
- Two of the project's own checks fail after three attempts each, and stay
  in `signoff/pending` with their best figures and causes: clock trunk
  segments off their layers (slice 19, 14.2 um, slice_release_2; top 207,
  308.8 um, top_swap_2), which are detailed routing's jogs beside clock
  buffer pins beyond the 1 um pin allowance, and the slice's bank lead
  (32.5 to 81.2 ps at SS against 30 to 50 ps), since the tree leaves about
  50 ps between the banks. An ECO that moved the banks' clock buffers by
  extracted arrivals read up to 50 ps off its estimates after routing and
  was taken out (run slice_signoff_6).
- Known weaknesses: the slice's fast timing model gives outputs their
  longest clock-to-output, so the top reads hold from a slice up to 16.0 ps
  optimistic (run handoff_1, `doc/integration.rst`); mutant 97 of the slice
  survives and is argued unreachable in the built configuration
  (`runs/function.rst`); `flow/tpf_top/cts_post.tcl` repeats parts of
  `flow/common/clock_balance.tcl`. The top of top_swap_2 keeps only 1.2 ps
  at SS on its flat port inputs, and its slew is 0.319 ns at worst against
  0.32 ns. The rebuilt slice keeps 7.2 ps of setup at SS.
- No release 1.0: the release run has not finished.
- Every miss stands in `signoff/pending` with its figure and run.

### Size

Both levels are larger than the requirements' estimates. A slice synthesizes
to 30,718 cells against about 22,000 (run slice_signoff_5), the top's own
logic to 30,349 against about 15,000 (run top_signoff_6), and the fuser
(four slices and the top) to 153,221 against about 103,000. The routed
layouts (runs slice_freeze_2 and top_swap_2) hold 36,588, 40,196 and
186,548 cells, the clock trees, hold buffers and repairs included. No logic was added or removed to move these counts.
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
and 1083c58 (top die 375.246 x 298.62 um). Every layout figure in the table above
is on these outlines.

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

`make signoff` runs outside CI. It builds the slice to its views first,
then runs the slice's sign-off beside the top's flow. From a clean checkout
of commit 5e7fa73 it once ran in one piece in 245 minutes on eight threads
(run clean_signoff_1). The release run of commit 3ed9a4e has so far taken
the slice through sign-off in about four hours, restarts included
(`runs/tpf_release.rst`). `flow/README.rst` lists every stage
target.

`scripts/picture ODB PNG [SLICE_ODB]` draws any placed or routed database of
either level, and with the slice's database it draws the slice's banks and
cells inside each slice of the top. It fails when a database can't be read,
holds no placed cells, or when the slice's die matches no partition of the
top.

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
