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

The routed top with the mended RTL (run top_mend_2, commit 2d42ea1) with
the routed slice of run clean_signoff_3 in each slice, drawn by `scripts/picture`
with each cell shaded by the unit in its instance name: the four mirrored
slices around the spine with their eight banks each, the two lookup ways,
the port rows on the side edges and the repeater columns in the channels.

## Targets and measured results

The figures come from the mended RTL and constraints. Release 1.1's run
clean_signoff_4 built both levels of commit 3e7bd8f from an empty build
folder in one `make signoff` and passed the sign-off command at both
(slice_signoff_15, top_signoff_16; `runs/tpf_release_1_1.rst`). Its
databases equal those of the earlier runs behind the own checks: the slice
of run clean_signoff_3 (own checks own_mend_1, `runs/tpf_mend.rst`) and the
top of run top_mend_2 (own checks own_mend_2, `runs/tpf_mend_2.rst`), whose
final netlists and routed DEF are the same.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| testbench on the RTL | every run passes | 16 of 16 bench items pass | top_signoff_16, ci_run_20; ci_run_22 with the voxel arithmetic in its own package | 3e7bd8f; b552afb |
| slice testbench at LANES 2, 4 and 8 | every run passes, every listed fault caught | 18 of 18 runs pass; the one listed fault fails 6 of 6 runs at LANES 8 | slice_bench_1 (`runs/tpf_slice_bench.rst`), ci_run_21; ci_run_22 | 413aa21; b552afb |
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | top_signoff_16 | 3e7bd8f |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.415 | top_signoff_16 | 3e7bd8f |
| update write-back latency | at most 14 cycles | 9 cycles, measured at the ports | top_signoff_16 | 3e7bd8f |
| line and branch coverage, top | at least 90% | 99.7% of lines, 99.6% of branches | top_signoff_16 | 3e7bd8f |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | top_signoff_16 | 3e7bd8f |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | slice_signoff_15 | 3e7bd8f |
| cells per slice | about 22,000 (estimate) | 30,718 synthesized (LANES 4), 35,551 routed | slice_signoff_15 | 3e7bd8f |
| top's own cells | about 15,000 (estimate) | 30,281 synthesized, 39,463 routed | top_signoff_16 | 3e7bd8f |
| cells in all | about 103,000 (estimate) | 153,153 synthesized, 181,667 routed | top_signoff_16, slice_signoff_15 | 3e7bd8f |
| slice die area | at most 19,550 um2 | 19,496.5 um2 (139.644 x 139.616 um) | slice_signoff_15 | 3e7bd8f |
| top die area | at most 112,400 um2 | 112,056 um2 (375.246 x 298.62 um) | top_signoff_16 | 3e7bd8f |
| slice sign-off | SIGNOFF PASS | PASS, 29 passed | slice_signoff_15 | 3e7bd8f |
| top sign-off | SIGNOFF PASS | PASS, 30 passed | top_signoff_16 | 3e7bd8f |
| slice setup, routed | at least 0 | +7.2 ps SS, +229.9 ps TT, +341.4 ps FF (func); +6.42 ns SS from `scan_en` (shift) | slice_signoff_15 | 3e7bd8f |
| slice hold, routed | at least 0 | +26.5 ps SS, +14.1 ps TT, +6.4 ps FF, both modes | slice_signoff_15 | 3e7bd8f |
| slice insertion delay | 350 ps | 278.2 ps at SS, 178.8 ps at FF | own_mend_1 | 8c2f781 |
| slice skew | 80 ps | 59.2 ps at SS, 45.8 ps at FF over the registers | own_mend_1 | 8c2f781 |
| banks clocked ahead of their registers | 30 to 50 ps | 32.5 to 81.2 ps at SS, 21.3 to 47.5 ps at FF (open) | own_mend_1 | 8c2f781 |
| slice utilization | 56% | 55.8% routed, padded 39.4% | own_mend_1 | 8c2f781 |
| SLVT share | at most 35% | slice 13.5%, top 14.3% | own_mend_1, own_mend_2 | 8c2f781, 2d42ea1 |
| hold buffers | under 10% of cell area | slice 5.26%; top 7.04%, 5,704 buffers | own_mend_1, own_mend_2 | 8c2f781, 2d42ea1 (count of 3f56156) |
| IR drop | 1.5% a level, 3.0% in all | slice 0.74%; top 1.23% VDD, 0.92% VSS; in all 1.88% and 1.67% | slice_signoff_15, top_signoff_16, own_mend_2 | 3e7bd8f, 2d42ea1 |
| DRC, LVS | clean | pass at both levels, 0 violations | slice_signoff_15, top_signoff_16 | 3e7bd8f |
| rules report | 0 each | reserved tracks 0 and padding 0 at both levels; clock trunk segments off their layers: slice 19 (14.2 um), top 245 of 6,781 (371.5 um) (open) | own_mend_1, own_mend_2 | 8c2f781, 2d42ea1 |
| channel widths | at most 10 um | 9.192 um | own_mend_2 | 2d42ea1 |
| scan shift and four-state | pass | slice: pass (4 chains, 4,144 flops); top: pass (21 chains, 23,993 flops) | own_mend_1, own_mend_2 | 8c2f781, 2d42ea1 |
| top setup, routed | at least 0 | +9.8 ps SS, +99.8 ps TT, +142.8 ps FF (func); +301.4 ps SS (shift) | top_signoff_16 | 3e7bd8f |
| top port register skew | 45.5 ps | 40.1 ps SS, 31.9 ps TT, 28.0 ps FF | top_signoff_16 | 3e7bd8f |
| top hold, routed | at least 0 | +16.4 ps SS, +8.1 ps TT, +2.8 ps FF | top_signoff_16 | 3e7bd8f |
| top clock slew | 60 ps | 36.3 ps at TT | top_signoff_16 | 3e7bd8f |
| flat timing through the hierarchy | at least 0 | setup +2.8 ps SS, +129.2 ps FF; hold +7.1 ps SS, +2.8 ps FF | own_mend_2 | 2d42ea1 |
| flat clock skew and insertion | 100 ps, 595 ps | skew 83.3 ps SS, 61.9 ps FF; insertion 468.9 ps SS | own_mend_2 | 2d42ea1 |

The own checks are in `runs/own_checks_mend_1.txt` (slice) and
`runs/own_checks_mend_2.txt` (top), release 1.0's in `runs/own_checks.txt`,
the sign-off excerpts in `runs/tpf_slice_signoff_15.txt` and
`runs/tpf_top_signoff_16.txt`, and the records in `runs/tpf_mend.rst`,
`runs/tpf_mend_2.rst` and `runs/tpf_release.rst`. Routed cell
counts are standard cells without taps, fill and decap. A count in all is
four slices and the top's own cells.

## Status

The RTL and the shift constraints are mended for four port faults of
release 1.0 (Port faults mended, below), and both levels were laid out
again with them. Release 1.1's run (clean_signoff_4, commit 3e7bd8f) built
both levels from an empty build folder in one `make signoff`, and both pass
the sign-off command: the slice in slice_signoff_15 (SIGNOFF PASS, 29
passed) and the top in top_signoff_16 (SIGNOFF PASS, 30 passed). Its
databases equal those of runs clean_signoff_3 and top_mend_2. Of its own
checks, scan shift and four-state passed at both levels and the rules check
failed on the clock trunk rule alone; the clock tree, flat timing and IR
checks had not ended when the records were written. On the same databases
(own_mend_1, own_mend_2) the own checks pass but for the clock trunk rule,
and flat timing through the hierarchy passes at both corners, by 2.8 ps at
SS on two paths from `fab_out_ready` into the link's output buffer. The
hand-off views come from these databases and pass their acceptance check
(handoff_7). The clock trunk rule and the slice's bank lead stay open
(`signoff/pending`), so the make fails at `own-rules-slice` and
`own-rules-top`, as release 1.0's did.

Since release 1.1, a testbench of the slice alone runs in CI at `LANES` 2, 4
and 8 and passes all 18 of its runs (slice_bench_1, commit 413aa21;
`runs/tpf_slice_bench.rst`). The RTL is unchanged, so the layout and
sign-off figures above still stand. The bench's first runs showed that
"Interface of tpf_slice" (`doc/slice.rst`, Ops) gave the `op_ready` timing
wrong, and the section now states the timing of the register.

## Port faults mended

Four faults of release 1.0 are mended in the RTL and the constraints
(`runs/tpf_mend.rst`):

- A resample source that was resident before the request is retired by a
  GEN beat, which advances its generation and clears its live bit, before
  the request's fills and before its first read. Late updates with the handles of a
  downsample's children, or of an upsample's parent, are dropped and
  counted in `DROP_COUNT`, where release 1.0 wrote them into freed slots or
  into the parent after its copy.
- `CTRL.flush` reads 1 until the last data beat of the flush's last EVICT
  has left on `fab_out`, where release 1.0 could read 0 with two beats still
  in the link's output buffer.
- After a register port reset the port takes a request only once `csr_req`
  has been low at a `csr_clk` edge, so a request held through the reset is
  not made and acknowledged a second time.
- The shift constraints leave `scan_en` free, so sign-off times its paths
  to every scan enable for setup and hold at the shift period, at both
  levels. Release 1.0 held it by case analysis in both modes.

The testbench's `levels`, `csr` and `transfer` runs check each fault. Each
case failed on the RTL before the mends (commit 7cc22bb) and passes now. The
seam run's throughput went from 8.474 to 8.415 voxels a cycle for the added
GEN beats.

The slice's RTL did not change, and its rebuild from an empty build folder
gave the figures of release 1.0's routed slice. The top's rebuild needed
these changes to the flow:

- `flow/tpf_top/port_skew.tcl`, a stage after the second ECO pass, swaps the
  cells of the fabric output paths and the registers of the link's output
  buffer to SLVT. It clocks those registers two clock buffers later and the
  input buffer's data registers one more, and moves gates beside their
  loads on the input paths still under 10 ps. The first top with the mends
  (run top_mend_1) missed flat timing by 11.3 ps on the paths from
  `fab_out_ready` with one buffer, and a trial with three failed the port
  register skew (`runs/tpf_mend_2.rst`). The stage takes the place of the
  input stage (`flow/tpf_top/flat_inputs.tcl`, `make top-inputs`), which is
  left in the tree outside the chain and shares its repairs
  (`flow/tpf_top/input_paths.tcl`). The input stage is part of the chain up
  to commit b404e61.
- The top's ECO passes route again when `detailed_route` stops on DRT-1231
  (`flow/tpf_top/eco_top_procs.tcl`): first the nets on the cells within
  2 um of the named pin, then every signal net. Every route after the second
  ECO pass meets it at the scan input of `u_link.u_in_buffer.out_data[121]`.
  In run top_mend_2 the skew stage's retry took the wires off 164 nets and
  its route left 38 violations of the router's rules, which the hold
  stage's route cleared. The pin keeps its access points. Its net's wire
  ends without extension on a gcell line inside the pin, so a worker whose
  edge is that line takes the pin without any of its access points
  (`runs/tpf_drt1231.rst`). Destroying such wires before the route removed
  the stop in a probe on the second pass's database; the flow does not do
  it yet (open).

## Release 1.1

Release 1.1 is one `make signoff` of the release commit from an empty build
folder, in one piece. Run clean_signoff_4 made it at commit 3e7bd8f in
3 h 39 min to the top's final database and 5 h 28 min to the end of the
top's sign-off, and both levels pass the sign-off command. Its own checks
that had ended gave the earlier results (`runs/tpf_release_1_1.rst`). The
first attempt (run clean_signoff_2, commit 72c8210) stopped in the top's
second ECO pass on DRT-1231. The flow changes made for
release 1.1 since release 1.0 are in runs clean_signoff_3 and top_mend_2
(`runs/tpf_mend.rst`, `runs/tpf_mend_2.rst`) and in the hand-off run
handoff_7:

- The flow's constraints count the top's input budgets from the flat clock
  mean once the tree is built, taken from the slice's views (`doc/plan.rst`,
  Input budgets through the hierarchy).
- The ECO passes read hold from extraction again after `repair_timing`, and
  the hold stage runs at the fast corner alone.
- `tpf_slvt_master`, the gate balancing, the slice latency read and the
  clock summary each have one definition, and `hold_fix.tcl` loads through
  `eco_load.tcl`.
- `scripts/handoff_sdc.tcl` reads a budget written as a bracketed command,
  such as the flow's `[expr {365 + $input_lag}]`, on which `make handoff`
  had stopped since the flat input budgets came in.
- A fourth attempt on the clock trunk rule, which routed the trunk nets
  first and alone, is not in the flow (`runs/tpf_trunk.rst`), and the rule
  stays open (`signoff/pending`).
- The fourth review of the plan and these scripts is in
  `doc/design_review.rst`. Its finding U6 stays open: after the repair, the
  ECO's second read of the extraction leaves the old wire on a net whose
  loads moved behind a kept buffer (10.1 ps at one driver of the release
  slice).

## Release 1.0

Release 1.0 is commit a7e64f7, whose stages and sign-off inputs are those of
commit 4a786bd. It carries the port faults mended above. The sections below
are its record.

### Release run

`make signoff` at commit 4a786bd, in a clone of the repository with no local
change, whose build folder was filled by that clone's own makes alone. The
stages are keyed by the content of their inputs and command lines
(`scripts/stage`), so the make reused the stages whose inputs were unchanged
since the clone's earlier makes (from commit 3ed9a4e on; the top's second
ECO pass on the flat input budgets ran in its make at commit 91022cb) and
ran the rest: the top's input stage, its hold stage and its final stage,
then both sign-off runs and the own checks (`runs/tpf_release.rst`).
A run of the same commit from an empty build folder was started beside it.
When this release was made it had passed the slice's sign-off and built the
top through its input stage, with the same slice netlist and the same
extracted top as the release run; its top sign-off had not run. The release run's make ends with
`make: *** [Makefile:244: signoff] Error 2`, from the clock trunk rule in
`own-rules-slice` and `own-rules-top`; every other target passed.

### Views

`make handoff` writes into `build/handoff` from the release databases
(run handoff_6; `make handoff-check` passes with 0 failed):

- `tpf_top.gds`, with the slices merged from their own GDS;
- `tpf_top.lef`, the abstract, with supply pins on M9 and the reserved M7
  tracks left open;
- `tpf_top_slow.lib`, `tpf_top_fast.lib`, `tpf_top_typical.lib` and their
  `_min` copies for hold;
- `tpf_top_model.sdc`, `tpf_top_func.sdc`, `tpf_top_shift.sdc`, standing on
  their own;
- `tpf_top.v`, `tpf_top.spef`, the reserved tracks, the M7 shapes and the die
  area;
- the slice's views and its routed `tpf_slice.odb`;
- `rules/`, the product's rule scripts and the rules report.

`doc/integration.rst` says how to use them.

### Verdicts

| level | sign-off | run |
|---|---|---|
| `tpf_slice` | SIGNOFF PASS, 29 passed | slice_signoff_11 |
| `tpf_top` | SIGNOFF PASS, 30 passed | top_signoff_13 |

### Open items

- The clock trunk rule: 19 segments (14.2 um) of the slice's trunk nets lie
  off M5 and M6, and 246 (357.1 um) of the top's off M6 and M7, beyond the
  rules report's 1 um pin allowance. They are detailed routing's jogs beside
  clock buffer pins and short wires from clock gates to the buffer beside
  them (`signoff/pending`, three attempts in `runs/tpf_slice_clock.rst`,
  `runs/tpf_closure.rst` and `runs/tpf_release.rst`).
- The slice's banks are clocked 32.5 to 81.2 ps ahead of their registers'
  mean at SS and 21.3 to 47.5 ps at FF, against the plan's 30 to 50 ps
  (`signoff/pending`, three attempts). Sign-off's timing passes with it.
- Cell counts are above the requirements' estimates (Size below).
- The lookup ways and the banks have only a typical timing view, so every
  timing figure through them is an estimate with 5% extra derate.
- Known weaknesses of this release (all but the mutant survivors are
  mended since, as "Release 1.1" says): the ECO passes
  load both corners in one session, and
  there read hold at one scan input 5 ps better than sign-off did, so the
  top needs its hold stage at the fast corner alone; the input stage
  (`flow/tpf_top/flat_inputs.tcl`) counts the flat input budgets with a
  fixed 10 ps lag measured on one top, and flat setup at SS keeps +3.0 ps;
  the flat input budgets enter only the top's last ECO stages, not its
  placement, tree and routing, where the flow's constraints still count
  from the top's own registers; `flat_inputs.tcl` repeats `swap.tcl`'s
  SLVT twin lookup (`tpf_slvt_twin`, `tpf_slvt_master`) and keeps an unused
  variable `um`, both left so as not to change the release run's stages;
  the top's mutant survivors 26 and 99 (`rtl/slice/tpf_fusion_lane.sv`
  lines 81 and 94) change no output and are argued equivalent, and the
  slice's survivor 97 is argued unreachable (`runs/function.rst`);
  `flow/tpf_top/cts_post.tcl` repeats parts of
  `flow/common/clock_balance.tcl`; `flow/tpf_top/hold_fix.tcl` repeats six
  lines of `flow/common/eco_load.tcl`; a comment in `flow/common/eco.tcl`
  still gives the removed bank moves as the reason for opening the
  incremental route first.

### Closed

- Both levels pass `signoff run`, DRC, LVS, bench, gate-level runs, coverage
  and mutants included, in the release run.
- Flat timing through the hierarchy now passes at both corners: the input
  budgets counted from the flat clock arrival are met by the top's input
  stage (from -2.3 ps to +3.0 ps at SS; `runs/tpf_release.rst`, Flat input
  budgets).
- The hand-off views come from the release databases and pass their
  acceptance check.
- The testbench covers each reset alone in mid-traffic, an access in the
  first cycle after each reset, both resets at minimum length from a random
  start, and a reset in every cycle of a register transfer
  (`runs/function.rst`).

### Size

Both levels are larger than the requirements' estimates. A slice synthesizes
to 30,718 cells against about 22,000 (run slice_signoff_5), the top's own
logic to 30,349 against about 15,000 (run top_signoff_6), and the fuser
(four slices and the top) to 153,221 against about 103,000. The routed
layouts of the release run (slice_release_2 and top_release_4) hold 35,551, 40,016 and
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
--only lock,design,bench,mutants,coverage` on the top, runs the slice's own
testbench at `LANES` 2, 4 and 8 and checks that it catches each fault in
`tb/slice/faults.tsv`, synthesizes and places
`tpf_slice` and checks the placed design against the floorplan and scan
targets, runs `signoff run --early` on both levels, and fails on any
unconstrained endpoint, unmatched constraint, illegal macro or unconnected
supply.

| target | result |
|---|---|
| `make ci` | the checks above, as CI runs them |
| `make slice-bench`, `make slice-faults` | the slice testbench at each lane count, and the faults that it must catch (`doc/verification.rst`, Slice testbench) |
| `make slice`, `make top` | each level through placement, its floorplan check and its picture |
| `make slice-picture`, `make top-picture` | `runs/tpf_slice_place.png`, `runs/tpf_top_place.png` from the placed databases |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the views for chip integration |
| `make model` | the two Murphi protocol models |

`make signoff` runs outside CI. It builds the slice to its views first,
then runs the slice's sign-off beside the top's flow. From a clean checkout
of commit 5e7fa73 it once ran in one piece in 245 minutes on eight threads
(run clean_signoff_1). The release run, at commit 4a786bd in a clone whose
stages were kept from its earlier makes, is recorded in
`runs/tpf_release.rst`. `flow/README.rst` lists every stage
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
- `doc/verification.rst`: the testbenches of the top and the slice, and their runs
- `doc/netlist_checks.rst`: scan shift and four-state runs on the netlists
- `doc/own_checks.rst`: the project's checks on the routed databases
- `doc/integration.rst`: hand-off views and chip-level rules
- `flow/README.rst`: the implementation flow and its settings
- `runs/`: the table of runs, `runs/signoff.csv` and a record of each run
  that decided something
