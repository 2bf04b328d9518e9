tpf_slice through placement
===========================

Both runs used the slice RTL of commit a436e93 at LANES 4, with the flow
scripts as they stood before their first commit. Timing is at SS (0.63 V,
100 C) with the 5% derates, 10% on the banks, 27 ps of setup uncertainty,
ideal clocks and placement parasitics.

First run
---------

Detailed placement stopped on the flow's own macro check::

    [ERROR FLW-0972] u_bank0.u_ram lies outside the core

``place_macro`` moves a macro up onto the M4 track grid of its pins. The
north row was asked for at 96.51 um, 42 um below the core top, and landed at
96.528 um, so its top edge stood 18 nm above the core. The north row is now
taken down to the 0.048 um grid before ``place_macro`` (96.48 um).

Second run
----------

All flow checks passed, and so did ``scripts/check_floorplan.tcl`` (24 items)
and ``signoff run --early`` on the placed database (lock, placement taps,
sdc, constrained, exceptions)::

    pass  utilization  55.5% of the core (cells, taps and macros), padded cell density 38.9% of the free core, target 56.0 +- 2
    pass  scan/coverage  3793 of 3793 scan flops on exactly one chain
    [INFO GPL-0042] Number of overflowed tiles: 1777 (2.97%)

=================== ========== ========== ======== =========== =========
step                WNS ps     TNS ps     hold ps  overflow    area um2
=================== ========== ========== ======== =========== =========
global placement    -133.7     -5,271     12.2     2.97%       10,490
detailed placement  -127.9     -6,529     11.7     2.97%       10,491
=================== ========== ========== ======== =========== =========

No timing repair has run yet (the flow repairs setup after the clock tree).
The worst paths start at the banks::

    u_bank0.u_ram/rd_out[60] (fakeram_256x64)   239.8   239.8 v
    ... 14 cells of the DOWN average ...
    u_ops.rd_data[31]$_DFF_P_/D                         986.3 v
    slack (VIOLATED)                                   -127.9

The bank's clock-to-output with the 10% derate is 240 ps, and the DOWN
average of eight voxels follows it in the same cycle (746 ps of logic). The
lane results (``g_pipe[0].u_pipe.result``) miss by about 103 ps. Clocking
the banks 30 to 50 ps early gives part of this back to the bank paths. The
rest needs repair or a register after the bank read in the op engine.

Not checked: clock tree, hold repair, routing, and the top's use of the
reserved M6 tracks.

``runs/tpf_slice_place.png`` is the placed slice, drawn by ``make
slice-picture`` (``scripts/picture``).

Third run
---------

The RTL of commit 9aeb47f registers the bank data before the DOWN sum and
builds the lane products in carry-save form with a Booth-coded multiply by
the reciprocal. The cells shrank to 30,777 (9,540 um2 with the banks), so the
core of the second run measured 53.4% and the floorplan check failed::

    FAIL  utilization  53.4% of the core (cells, taps and macros), padded cell density 35.9% of the free core, target 56.0 +- 2

The die was taken down by 3.456 um in each direction (64 sites, and 18
steps of the 0.192 um track alignment), to 136.188 x 136.352 um, and the
top's die by twice that. The run then passed all 25 floorplan items::

    pass  utilization  56.0% of the core (cells, taps and macros), padded cell density 38.5% of the free core, target 56.0 +- 2
    [INFO GPL-0042] Number of overflowed tiles: 1967 (3.46%)

=================== ========== ========== ======== =========== =========
step                WNS ps     TNS ps     hold ps  overflow    area um2
=================== ========== ========== ======== =========== =========
second run, placed  -127.9     -6,529     11.7     2.97%       10,491
global placement    0.0        0          n/a      3.46%       n/a
detailed placement  -12.8      -120       11.5     3.46%       10,072
=================== ========== ========== ======== =========== =========

Still without timing repair or a clock tree, so the last 13 ps are left to
the repair after the clock tree.
