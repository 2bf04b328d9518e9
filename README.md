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

Release 1.0. The routed top of the release run (top_release_4, commit
4a786bd) with the routed slice of slice_release_2 in each slice, drawn by
`scripts/picture` with each cell shaded by the unit in its instance name: the
four mirrored slices around the spine with their eight banks each, the two
lookup ways, the port rows on the side edges and the repeater columns in the
channels.

## Targets and measured results

Figures of the release run: `make signoff` at commit 4a786bd (sign-off runs
slice_signoff_11 and top_signoff_13, own checks own_release_2). See Release
1.0 for how it ran.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| testbench on the RTL | every run passes | 16 of 16 bench items pass | top_signoff_13 | 4a786bd |
| sustained throughput (`bench_voxels_per_cycle`) | at least 15.5 voxels per cycle | 16.0 | top_signoff_13 | 4a786bd |
| throughput with level changes (`bench_seam_voxels_per_cycle`) | recorded | 8.474 | top_signoff_13 | 4a786bd |
| update write-back latency | at most 14 cycles | 9 cycles, measured at the ports | top_signoff_13 | 4a786bd |
| line and branch coverage, top | at least 90% | 99.7% of lines, 99.6% of branches | top_signoff_13 | 4a786bd |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | top_signoff_13 | 4a786bd |
| mutants caught, slice | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | slice_signoff_11 | 4a786bd |
| cells per slice | about 22,000 (estimate) | 30,718 synthesized (LANES 4), 35,551 routed | slice_signoff_11 | 4a786bd |
| top's own cells | about 15,000 (estimate) | 30,349 synthesized, 40,016 routed | top_signoff_13 | 4a786bd |
| cells in all | about 103,000 (estimate) | 153,221 synthesized, 182,220 routed | slice_signoff_11, top_signoff_13 | 4a786bd |
| slice die area | at most 19,550 um2 | 19,496.5 um2 (139.644 x 139.616 um) | slice_signoff_11 | 4a786bd |
| top die area | at most 112,400 um2 | 112,056 um2 (375.246 x 298.62 um) | top_signoff_13 | 4a786bd |
| slice sign-off | SIGNOFF PASS | PASS, 29 passed | slice_signoff_11 | 4a786bd |
| top sign-off | SIGNOFF PASS | PASS, 30 passed | top_signoff_13 | 4a786bd |
| slice setup, routed | at least 0 | +7.2 ps SS, +229.9 ps TT, +341.4 ps FF (func) | slice_signoff_11 | 4a786bd |
| slice hold, routed | at least 0 | +26.5 ps SS, +14.1 ps TT, +6.4 ps FF | slice_signoff_11 | 4a786bd |
| slice insertion delay | 350 ps | 278.2 ps at SS, 178.8 ps at FF | own_release_2 | 4a786bd |
| slice skew | 80 ps | 59.2 ps at SS, 45.8 ps at FF over the registers | own_release_2 | 4a786bd |
| banks clocked ahead of their registers | 30 to 50 ps | 32.5 to 81.2 ps at SS, 21.3 to 47.5 ps at FF (open) | own_release_2 | 4a786bd |
| slice utilization | 56% | 55.8% routed, padded 39.4% | own_release_2 | 4a786bd |
| SLVT share | at most 35% | slice 13.5%, top 13.6% | own_release_2 | 4a786bd |
| hold buffers | under 10% of cell area | slice 5.26%; top 7.72%, 6,291 buffers | own_release_2 | 4a786bd |
| IR drop | 1.5% a level, 3.0% in all | slice 0.65% VDD, 0.74% VSS; top 1.23% VDD, 0.92% VSS; in all 1.88% and 1.67% | slice_signoff_11, top_signoff_13 | 4a786bd |
| DRC, LVS | clean | pass at both levels, 0 violations | slice_signoff_11, top_signoff_13 | 4a786bd |
| rules report | 0 each | reserved tracks 0 and padding 0 at both levels; clock trunk segments off their layers: slice 19 (14.2 um), top 246 (357.1 um) (open) | own_release_2 | 4a786bd |
| channel widths | at most 10 um | 9.192 um | own_release_2 | 4a786bd |
| scan shift and four-state | pass | pass on both routed levels (top: 21 chains, 23,988 flops) | own_release_2 | 4a786bd |
| top setup, routed | at least 0 | +10.3 ps SS, +101.1 ps TT, +136.3 ps FF (func); output setup +19.0 ps SS | top_signoff_13 | 4a786bd |
| top port register skew | 45.5 ps | 32.6 ps SS | top_signoff_13 | 4a786bd |
| top hold, routed | at least 0 | +8.9 ps SS, +9.1 ps TT, +4.7 ps FF | top_signoff_13 | 4a786bd |
| top clock slew | 60 ps | 34.9 ps at TT | top_signoff_13 | 4a786bd |
| flat timing through the hierarchy | at least 0 | setup +3.0 ps SS, +127.0 ps FF; hold +8.9 ps SS, +4.7 ps FF | own_release_2 | 4a786bd |
| flat clock skew and insertion | 100 ps, 595 ps | skew 91.8 ps SS, 62.2 ps FF; insertion 455.5 ps SS | own_release_2 | 4a786bd |

The own checks are in `runs/own_checks.txt`, the sign-off excerpts in
`runs/tpf_slice_signoff_release.txt` and `runs/tpf_top_signoff_release.txt`,
and the release run's record in `runs/tpf_release.rst`.
Routed cell counts are standard cells without taps, fill and decap. A count
in all is four slices and the top's own cells.

## Status

Both levels pass the sign-off command in one `make signoff` of the release
commit's design (slice_signoff_11 and top_signoff_13, each SIGNOFF PASS).
Every project check passes there except the clock trunk rule, which stays
open with the slice's bank lead after three attempts each. The fuser is therefore signed off by the sign-off command at
both levels, with two of the product's targets open.
The flow on main does not yet rebuild the top to its end: release 1.1's
first run stopped in the top's second ECO pass (run clean_signoff_2, see
Toward release 1.1), so release 1.0 stays the signed-off release.

## Toward release 1.1

The table above and the release notes below are those of release 1.0
(commit 4a786bd). Commits after it change the flow for release 1.1, which is
made by one `make signoff` from an empty build folder. Its first attempt
(run clean_signoff_2, commit 72c8210, `runs/tpf_release_1_1.rst`) did not
reach the top's sign-off: the top's second ECO pass stopped in its detailed
route with DRT-1231, no access point at the scan input of
`u_link.u_in_buffer.tail[123]`, which the ECO procedures do not handle, and
neither a retry of the route nor rerouting the neighbours' nets cleared it
(runs top_dev_5 and top_dev_6). No figure in the table comes from the
current flow yet.

- The slice of that run is release 1.0's: the same final netlist, the same
  parasitics but for their date, the same views, and SIGNOFF PASS with
  release 1.0's figures (run slice_signoff_12, 28 passed).
- At the top, the flow's constraints now count the input budgets from the
  flat clock mean once the tree is built, taken from the slice's views
  (`doc/plan.rst`, Input budgets through the hierarchy), in place of the
  second ECO pass's fixed 10 ps. On the run's routed top the first ECO
  pass read -38.18 ps on its own global routes (release 1.0: +1.33 ps), but
  its extracted result read -5.41 ps after the swaps (release 1.0:
  +4.11 ps, counted from the top's own registers), on the input paths from
  `fab_out_ready` to the link's output buffer. On a trial top the later
  stages left those paths at +0.84 ps at the top alone and -6.43 ps in flat
  timing (run top_dev_2). This is the second fault that release 1.1 waits
  on: the inputs cross from the east edge to the spine, and the
  multiplexers' gates stand up to 46 um from the gates beside the
  registers.
- The input stage's moves of those gates had no timing feedback: moving a
  cell leaves its nets on their extracted parasitics. Timing each move with
  placement estimates (run top_dev_3), or making the moves in the first ECO
  pass (run top_dev_4), read better before routing and worse after it, so
  neither is in the flow.
- The hold stage at the fast corner alone added no buffer on the trial top
  (run top_dev_2); it stays until a release run shows the same.
- A fourth attempt on the clock trunk rule routed the trunk nets first and
  alone. The slice then had 11 trunk segments off M5 and M6 after its
  detailed route (run slice_dev_2), against 19 in release 1.0, but its final
  netlist read setup -2.57 ps at SS on two bank write paths, and the top had
  401 segments after its detailed route, against 363 (run top_dev_1). Both
  levels therefore route as in release 1.0, and the rule stays open
  (`runs/tpf_trunk.rst`, `signoff/pending`).
- The ECO passes read hold from extraction again after `repair_timing`,
  which leaves a placement estimate on each net where it tried a hold buffer
  and took it out; that, not the two corners in one session, made the passes
  read a scan input 5 ps better than sign-off.
- `tpf_slvt_master`, the gate balancing, the slice latency read and the
  clock summary each have one definition, `hold_fix.tcl` loads through
  `eco_load.tcl`, and the unused variable and the stale comment are gone.
- The fourth review of the plan and these scripts is in
  `doc/design_review.rst`. Its finding U6 stays open: after the repair,
  the ECO's second read of the extraction leaves the old wire on a net whose
  loads moved behind a kept buffer (10.1 ps at one driver of the release
  slice).
- With trial runs beside it, this attempt reached the top's first ECO pass
  at 2 h 48 min; release 1.0's run from an empty build folder took
  183 minutes in all.

## Release 1.0

This README is release 1.0. The release changes only documentation and
records against commit 4a786bd, so the stages and sign-off inputs are those
of the release run.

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
  mended on main since, as "Toward release 1.1" says): the ECO passes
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
- `doc/verification.rst`: the testbench and its runs
- `doc/netlist_checks.rst`: scan shift and four-state runs on the netlists
- `doc/own_checks.rst`: the project's checks on the routed databases
- `doc/integration.rst`: hand-off views and chip-level rules
- `flow/README.rst`: the implementation flow and its settings
- `runs/`: the table of runs, `runs/signoff.csv` and a record of each run
  that decided something
