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

The routed top of the release run (top_release_3, commit e8dbafc) with the
routed slice of slice_release_2 in each slice, drawn by `scripts/picture`
with each cell shaded by the unit in its instance name: the four mirrored
slices around the spine with their eight banks each, the two lookup ways,
the port rows on the side edges and the repeater columns in the channels.

## Targets and measured results

Figures of the release run: `make signoff` in a clean clone at commit
e8dbafc (runs slice_signoff_10 and top_signoff_11), with the top judged
again alone after the slice's run (top_signoff_12, commit 0eeb327); see
Status for why.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| testbench on the RTL | every run passes | 16 of 16 bench items pass | top_signoff_12 | 0eeb327 |
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | top_signoff_12 | 0eeb327 |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.474 | top_signoff_12 | 0eeb327 |
| update write-back latency | at most 14 cycles | 9 cycles, measured at the ports | top_signoff_12 | 0eeb327 |
| line and branch coverage, top | at least 90% | 99.7% of lines, 99.6% of branches | top_signoff_12 | 0eeb327 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | top_signoff_12 | 0eeb327 |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | slice_signoff_10 | e8dbafc |
| cells per slice | about 22,000 (estimate) | 30,718 synthesized (LANES 4), 35,551 routed | slice_signoff_10 | e8dbafc |
| top's own cells | about 15,000 (estimate) | 30,349 synthesized, 40,016 routed | top_signoff_12 | 0eeb327 |
| cells in all | about 103,000 (estimate) | 153,221 synthesized, 182,220 routed | slice_signoff_10, top_signoff_12 | e8dbafc, 0eeb327 |
| slice die area | at most 19,550 um2 | 19,496.5 um2 (139.644 x 139.616 um) | slice_signoff_10 | e8dbafc |
| top die area | at most 112,400 um2 | 112,056 um2 (375.246 x 298.62 um) | top_signoff_12 | 0eeb327 |
| slice sign-off | SIGNOFF PASS | PASS, 29 passed | slice_signoff_10 | e8dbafc |
| top sign-off | SIGNOFF PASS | PASS, 30 passed (FAIL on levels and record in the make's own run, top_signoff_11) | top_signoff_12 | 0eeb327 |
| slice setup, routed | at least 0 | +7.2 ps SS, +229.9 ps TT, +341.4 ps FF (func) | slice_signoff_10 | e8dbafc |
| slice hold, routed | at least 0 | +26.5 ps SS, +14.1 ps TT, +6.4 ps FF | slice_signoff_10 | e8dbafc |
| slice insertion delay | 350 ps | 278.2 ps at SS, 178.8 ps at FF | own checks of the release run | e8dbafc |
| slice skew | 80 ps | 59.2 ps at SS, 45.8 ps at FF over the registers | own checks of the release run | e8dbafc |
| banks clocked ahead of their registers | 30 to 50 ps | 32.5 to 81.2 ps at SS, 21.3 to 47.5 ps at FF (open) | own checks of the release run | e8dbafc |
| slice utilization | 56% | 55.8% routed, padded 39.4% | own checks of the release run | e8dbafc |
| SLVT share | at most 35% | slice 13.5%, top 13.5% | own checks of the release run | e8dbafc |
| hold buffers | under 10% of cell area | slice 5.26%; top 7.72%, 6,291 buffers | own checks of the release run | e8dbafc |
| IR drop | 1.5% a level, 3.0% in all | slice 0.65% VDD, 0.74% VSS; top 1.23% VDD, 0.92% VSS; in all 1.88% and 1.67% | slice_signoff_10, top_signoff_12 (`scripts/ir_share`) | e8dbafc, 0eeb327 |
| DRC, LVS | clean | pass at both levels | slice_signoff_10, top_signoff_12 | e8dbafc, 0eeb327 |
| rules report | 0 each | reserved tracks 0 and padding 0 at both levels; clock trunk segments off their layers: slice 19 (14.2 um), top 246 (357.1 um) (open) | own checks of the release run | e8dbafc |
| channel widths | at most 10 um | 9.192 um | own checks of the release run | e8dbafc |
| scan shift and four-state | pass | pass on both routed levels (top: 21 chains, 23,988 flops) | own checks of the release run | e8dbafc |
| top setup, routed | at least 0 | +5.6 ps SS, +104.1 ps TT, +136.3 ps FF (func); output setup +18.9 ps SS | top_signoff_12 | 0eeb327 |
| top port register skew | 45.5 ps | 32.6 ps SS | top_signoff_12 | 0eeb327 |
| top hold, routed | at least 0 | +10.1 ps SS, +11.7 ps TT, +4.7 ps FF | top_signoff_12 | 0eeb327 |
| top clock slew | 60 ps | 34.9 ps at TT | top_signoff_12 | 0eeb327 |
| flat timing through the hierarchy | at least 0 | setup -2.3 ps SS (TNS -4.8 ps), +127.2 ps FF; hold +9.6 ps SS, +4.7 ps FF (open) | own checks of the release run | e8dbafc |
| flat clock skew and insertion | 100 ps, 595 ps | skew 91.7 ps SS, 62.1 ps FF; insertion 455.4 ps SS | own checks of the release run | e8dbafc |

The own checks are in `runs/own_checks.txt`, the sign-off excerpts in
`runs/tpf_slice_signoff_release.txt` and `runs/tpf_top_signoff_release.txt`,
and the release run's record in `runs/tpf_release.rst`.
Routed cell counts are standard cells without taps, fill and decap. A count
in all is four slices and the top's own cells.

## Status

Both levels pass the sign-off command on the release databases, the slice
in the release run's `make signoff` (slice_signoff_10) and the top in a run
started alone after it (top_signoff_12). The fuser is **not signed off as a
whole**: no single clean `make signoff` has passed, and three of the
project's own checks fail.

### Release run

`make signoff` ran in a clean clone whose build folder was filled by that
clone alone, resumed after each change since the stages are keyed by the
content of their inputs (`runs/tpf_release.rst`). The top now has a second
ECO pass on its extracted result and a hold stage at the fast corner alone
(`flow/README.rst`). In that make the top's sign-off (top_signoff_11)
passed every timing, DRC and LVS item but failed `levels` and `record`,
because the Makefile started it beside the slice's sign-off and it read no
slice run, so it counted no slice power (28.74 mW against 245). Commit
0eeb327 starts the top's sign-off after the slice's. The same databases
then passed alone (top_signoff_12). `make handoff` and `make handoff-check`
pass on them (run handoff_5).

There is no release 1.0 yet. The release needs a clean `make signoff` at
the release commit, whose verdicts the README then gives.

### Closed

- `tpf_slice` and `tpf_top` each pass `signoff run` on the release
  databases (slice_signoff_10, top_signoff_12), DRC, LVS, bench, gate-level
  runs, coverage and mutants included.
- The hand-off views come from these databases and pass their acceptance
  check (handoff_5, `doc/integration.rst`).
- The testbench covers each reset alone in mid-traffic, an access in the
  first cycle after each reset, both resets at minimum length from a random
  start, and a reset in every cycle of a register transfer
  (`runs/function.rst`).

### Open

- No clean `make signoff` has passed in one piece; the race that failed
  top_signoff_11 is mended in commit 0eeb327 but not yet run.
- Flat timing through the hierarchy misses setup at SS by 2.3 ps (TNS
  -4.8 ps), on three paths from the input `fab_out_ready` to the link's
  output buffer (`out_data[22]`, `[28]`, `[20]`). The port budget counts
  from the mean clock arrival, which flat timing takes over the slices'
  registers too (455.0 ps at SS), later than at the top alone, so the
  input's 500 ps external delay starts later. The swaps' 20 ps margin
  (`flow/tpf_top/swap.tcl`) did not cover it on this top.
- Two of the project's own checks fail after three attempts each and stay
  in `signoff/pending` with their figures and causes: clock trunk segments
  off their layers (slice 19, 14.2 um; top 246, 357.1 um), which are
  detailed routing's jogs beside clock buffer pins beyond the 1 um pin
  allowance, and the slice's bank lead (32.5 to 81.2 ps at SS against 30
  to 50 ps), since the tree leaves about 50 ps between the banks.
- Known weaknesses: the ECO passes load both corners in one session, and
  there read hold at one scan input 5 ps better than sign-off did, so the
  top needs the hold stage at the fast corner alone; the top's mutant
  survivors are 26 and 99 (`rtl/slice/tpf_fusion_lane.sv` lines 81 and 94,
  top_signoff_12); mutant 97 of the slice survives and is argued
  unreachable (`runs/function.rst`); `flow/tpf_top/cts_post.tcl` repeats
  parts of `flow/common/clock_balance.tcl`; a comment in
  `flow/common/eco.tcl` still gives the removed bank moves as the reason
  for opening the incremental route first.
- Every miss stands in `signoff/pending` or above with its figure and run.

### Size

Both levels are larger than the requirements' estimates. A slice synthesizes
to 30,718 cells against about 22,000 (run slice_signoff_5), the top's own
logic to 30,349 against about 15,000 (run top_signoff_6), and the fuser
(four slices and the top) to 153,221 against about 103,000. The routed
layouts of the release run (slice_release_2 and top_release_3) hold 35,551, 40,016 and
182,220 cells, the clock trees, hold buffers and repairs included. No logic was added or removed to move these counts.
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
(run clean_signoff_1). The release run, resumed in one clone from commit
3ed9a4e to e8dbafc, is recorded in `runs/tpf_release.rst`. `flow/README.rst` lists every stage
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
