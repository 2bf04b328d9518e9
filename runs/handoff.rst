Hand-off views and their acceptance (run handoff_1)
===================================================

Run handoff_1 exercised the hand-off scripts on the rebuild of commit
1083c58 while it was under way. The rebuild reached the routed slice
before its ECO stage (``5_route.odb`` and the ``5_route.spef`` that the ECO
extracts). The ECO stage then stopped on ``[ERROR FLW-0984] unrouted nets
after the ECO``, so this rebuild has no slice ``6_final`` files and no top.
Everything below therefore ran on the slice before its ECO, on copies in a
scratch folder. The slice's views came from
``scripts/slice_views`` on it, its netlist from ``write_verilog`` with taps,
fill and decap left out, and the folder was filled step by step with the
commands of ``scripts/handoff``.

Rules report
------------

``scripts/rules/report.tcl`` gives the same figures as
``scripts/check_routed.tcl`` on the routed slice, which is unchanged and
still runs the own checks::

    RULES_ODB=slice_route.odb RULES_CLOCK_PORTS=clk RULES_TRUNK_LAYERS="M5 M6" \
      RULES_RESERVED="M6 0.012 0.256" openroad -exit -no_splash scripts/rules/report.tcl

    pass  rules/reserved_signal  0 of 5153 signal shapes on M6 within spacing of a reserved track, 36885 routed nets
    pass  rules/reserved_supply  54 supply shapes on M6, 0 wider than 0.160 um, 0 within spacing of a reserved track
    FAIL  rules/clock_trunk  27 of 2801 segments of 120 trunk nets (509 leaf nets) off M5-M6, 16.5 um long, ...
    pass  rules/padding  0 padding violations, 10478 padded cells of 273 masters with 5 or more signal pins
    3 passed, 1 failed

The reserved track (0.012 um, pitch 0.256 um) is the ``tpf_reserved_M6``
property of the database. The clock trunk rule fails on this slice before
its ECO, with 27 segments off M5 and M6 against 69 in run slice_signoff_2.

A copy of the database then got one violation of each rule, by a scratch
script (``plant.tcl``): 2 um of the signal net ``_00000_`` on M6 along the
reserved track at y = 69.644 um, 2 um of M3 on the trunk net
``clock_port7817`` at (90.06, 68.972) um, clear of its pins, and the
neighbour ``_38707_`` moved against the padded scan flop
``g_queue[0].u_queue.g_entry[3].data_q[24]$_DFF_P_``. The report found all
three and exited 1::

    FAIL  rules/reserved_signal  1 of 5154 signal shapes on M6 within spacing of a reserved track, 36885 routed nets; _00000_ (69.806, 69.628)
    pass  rules/reserved_supply  54 supply shapes on M6, 0 wider than 0.160 um, 0 within spacing of a reserved track
    FAIL  rules/clock_trunk  28 of 2802 segments of 120 trunk nets (509 leaf nets) off M5-M6, 18.5 um long, ...; clock_port7817 M3 (90.051, 68.963), ...
    FAIL  rules/padding  1 padding violations, 10478 padded cells of 273 masters with 5 or more signal pins; g_queue\[0\].u_queue.g_entry\[3\].data_q\[24\]$_DFF_P_/_38707_ (9.936, 75.870)
    1 passed, 3 failed

Acceptance check
----------------

``scripts/handoff_check FOLDER --levels tpf_slice`` on the slice's folder
passed every pin and timing line, with the model's port slacks equal to the
netlist's to 0.001 ps at each corner. It failed on the two files that the
run could not make: the slice's GDS, which only ``slice-final`` writes, and
so its outline. The die area in the folder was taken from the floorplan
(139.644 x 139.616 um) in place of a sign-off report::

    FAIL  files  18 of 19 hand-off files in .../handoff-slice/h; missing tpf_slice.gds
    FAIL  size/tpf_slice/gds  Unable to open file: .../h//tpf_slice.gds (errno=2) in Layout.read
    pass  size/tpf_slice/die_area  LEF 19496.5 um2, sign-off die_area_um2 19496.5
    pass  pins/tpf_slice/lef  373 signal pins in tpf_slice.lef, 372 netlist ports and 1 clocks agree
    pass  pins/tpf_slice/liberty/slow  375 pins in tpf_slice_slow.lib against the netlist's ports and the abstract's supply pins, all agree
    pass  timing/tpf_slice/slow  744 port slacks against the netlist with its SPEF, setup at most 0.000 ps off (upd_data[55]), hold 0.000 ps (rd_data[103]), tolerance 1.0 ps
    pass  timing/tpf_slice/fast  744 port slacks against the netlist with its SPEF, setup at most 0.000 ps off (op_data[121]), hold 0.000 ps (op_data[125]), tolerance 1.0 ps
    pass  timing/tpf_slice/typical  744 port slacks against the netlist with its SPEF, setup at most 0.000 ps off (op_data[108]), hold 0.000 ps (rd_data[112]), tolerance 1.0 ps
    handoff_check: FAIL, 2 failed

In a copy of that folder the pin ``op_ready`` was deleted from
``tpf_slice.lef``, and ``tpf_slice_fast_min.lib`` was replaced by the main
FF model under the ``_min`` library name. Both were found::

    FAIL  pins/tpf_slice/lef  372 signal pins in tpf_slice.lef, 372 netlist ports and 1 clocks; 1 differ: op_ready only in the netlist
    FAIL  timing/tpf_slice/fast  744 port slacks against the netlist with its SPEF, setup at most 0.000 ps off (op_data[121]), hold 15.957 ps (scan_out[2]), tolerance 1.0 ps; 153 over: op_ready hold 268.6 ps in the model, 258.8 in the netlist, ...
    handoff_check: FAIL, 4 failed

Hold at the model's outputs
---------------------------

The first comparison used the models as ``write_timing_model`` writes them,
and setup matched exactly while hold at 153 of the 153 timed outputs did not.
The model gives each output the clock-to-output of its longest path, which a
timer then also uses for hold. At FF the slice's outputs read up to 16.0 ps
later than their shortest path (``scan_out[2]``), 9.8 ps on ``op_ready``.
The slice's own ``tpf_slice_fast.lib``, which the top's flow and sign-off
read, carries the same optimism at the slice outputs.

``scripts/handoff_min_lib.tcl`` now writes a ``_min`` copy of each model
with each output's delay table moved down to the shortest path, read with
``read_liberty -min``. A first version measured the shortest path at each
load of the table by ``set_load``. Its figures depended on the order of the
loads: once a net's parasitics are reduced for one load, OpenSTA does not
reduce them again after a later ``set_load``, and a value of 277.2 ps stood
for loads of 0 and 1.44 fF where a fresh session gave 274.9 and 275.9 ps. The
copy is therefore moved by the difference of the two paths, taken once
without load, with the model's table read at the pin's own capacitance,
which the timer adds to the load.

Constraints without the helper
------------------------------

``scripts/handoff_sdc.tcl`` writes each mode's constraints with the budgets
as numbers and reads them back in a session without
``/opt/signoff/sdc.tcl``. The first version added the clock arrival to
output delays too, and the port slacks differed by twice the arrival: with a
reference pin the capture edge of an output moves later by the arrival, so
the output delay is the budget less the arrival. OpenSTA takes the late
arrival for ``-max`` and the early one for ``-min``, on inputs and outputs.

=================================================== ============ ============
figure                                              before       after
=================================================== ============ ============
output hold, model against netlist, FF (slice)      15.957 ps    0.000 ps
port slacks, resolved SDC against the project's     613.8 ps     0.031 ps
=================================================== ============ ============

Not run
-------

The top's views were not made from the top's database, which the rebuild had
not reached. ``flow/tpf_top/views.tcl``, ``scripts/handoff_lef.tcl``,
``scripts/handoff_min_lib.tcl`` and the top's part of ``handoff_check.tcl``
ran only on the installed flow's small example design (gcd), routed in a
scratch folder and renamed ``tpf_top`` in a copy, with a ``csr_clk`` port,
M9 supply pins, two M7 straps and a reserved-track property added. There the
abstract came out with one M7 rectangle for each strap, M9 closed but for
the pins and M8 closed, and the check passed::

    pass  lef/tpf_top/reserved  2 M7 obstructions, 0 within spacing of the 34 reserved tracks from 0.016 um every 0.256 um
    pass  lef/tpf_top/supply  M8 1.0000 of the outline obstructed, M9 1.0000 obstructed or supply pin
    pass  pins/tpf_top/lef  55 signal pins in tpf_top.lef, 53 netlist ports and 2 clocks agree
    pass  timing/tpf_top/slow  106 port slacks against the netlist with its SPEF, setup at most 0.000 ps off (resp_msg[13]), hold 0.000 ps (resp_msg[2]), tolerance 1.0 ps

The top's ``func`` and ``shift`` constraints have not been written, since
they need the top's netlist. Neither ``make handoff`` nor
``make handoff-check`` has run in one piece, and the GDS outline and the
sign-off die areas were not checked on the fuser's own files.

Register port inputs without a load
-----------------------------------

On the folder of run handoff_2, ``make handoff-check`` failed the top's port
timing at each corner on 36 entries, the setup and hold of ``csr_addr[1:0]``
and ``csr_wdata[31:16]``::

    FAIL  timing/tpf_top/slow  1394 port slacks against the netlist with its SPEF, setup at most 0.002 ps off (csr_wdata[1]), hold 0.000 ps (fab_out_data[124]), tolerance 1.0 ps; 36 over: csr_addr[1] setup INF in the model, 0.000000 in the netlist, csr_addr[1] hold INF in the model, 0.000000 in the netlist, csr_addr[0] setup INF in the model, 0.000000 in the netlist, csr_addr[0] hold INF in the model, 0.000000 in the netlist, csr_wdata[31] setup INF in the model, 0.000000 in the netlist, ...
    handoff_check: FAIL, 3 failed

The model was right and the check was not. The register port keeps only
``csr_addr[11:2]`` and the registers read only ``access_wdata[15:0]``, so
synthesis left these 18 ports without a load. The netlist connects them to
no net, the SPEF has none for them, and the model gives them no timing arc
and a capacitance of 0. OpenSTA reads the slack of an input without fanout
as its arrival against a required time of 0, which gave the 0 ps. Under the
top's ``func`` constraints the same ports read -5130.1 ps for setup and
112.0 ps for hold, their input delay and clock arrival, and
``find_timing_paths`` found no path from them under either set of
constraints. The case analysis on ``scan_en`` and the crossing bounds in
``tpf_top.sdc`` play no part. A chip team reading the model finds these
ports untimed, as they are in the netlist.

``scripts/handoff_check.tcl`` now takes an input that reaches no pin as
untimed on the netlist side, and its timing lines count the entries that
are untimed in both (commit bb31283). The views are unchanged. The check
passes, and the 42 untimed entries of the top are these 36 and the three
outputs ``prj_resp_data[12]``, ``[13]`` and ``[15]``, which tie cells drive
and which were INF on both sides before::

    pass  timing/tpf_top/slow  1394 port slacks against the netlist with its SPEF and 42 untimed in both, setup at most 0.002 ps off (csr_wdata[1]), hold 0.000 ps (fab_out_data[124]), tolerance 1.0 ps
    pass  timing/tpf_top/fast  1394 port slacks against the netlist with its SPEF and 42 untimed in both, setup at most 0.002 ps off (csr_req), hold 0.000 ps (prj_upd_data[229]), tolerance 1.0 ps
    pass  timing/tpf_top/typical  1394 port slacks against the netlist with its SPEF and 42 untimed in both, setup at most 0.002 ps off (csr_addr[9]), hold 0.000 ps (fab_out_data[118]), tolerance 1.0 ps
    handoff_check: PASS, 0 failed

Two copies of the folder each got one fault. In the first, ``csr_wdata[31]``
was deleted from ``tpf_top.lef``. In the second, ``csr_addr[2]`` lost its
timing arcs in ``tpf_top_slow.lib`` and ``tpf_top_slow_min.lib``, and the
check read it with ``--levels tpf_top``. Each failed once::

    FAIL  pins/tpf_top/lef  719 signal pins in tpf_top.lef, 718 netlist ports and 2 clocks; 1 differ: csr_wdata[31] only in the netlist
    handoff_check: FAIL, 1 failed

    FAIL  timing/tpf_top/slow  1392 port slacks against the netlist with its SPEF and 42 untimed in both, setup at most 0.002 ps off (csr_wdata[1]), hold 0.000 ps (fab_out_data[124]), tolerance 1.0 ps; 2 over: csr_addr[2] setup INF in the model, 10014.810547 in the netlist, csr_addr[2] hold INF in the model, -44.090183 in the netlist
    handoff_check: FAIL, 1 failed

Release databases (run handoff_5)
---------------------------------

``make handoff`` and ``make handoff-check`` ran in the release clone at
commit 0eeb327 on the slice of slice_release_2 and the top of
top_release_3, with the die areas of slice_signoff_10 and of the top's
run top_signoff_11 (the same outline as top_signoff_12)::

    handoff_check: PASS, 0 failed

Release 1.0 (run handoff_6)
---------------------------

``make handoff`` and ``make handoff-check`` ran in the release clone at
commit 4a786bd on the slice of slice_release_2 and the top of
top_release_4, with the die areas of slice_signoff_11 and top_signoff_13,
after the release run's sign-off. Every item passed, among them::

    pass  files  37 of 37 hand-off files in /var/cache/tpf-release/main/build/handoff
    pass  size/tpf_top/die_area  LEF 112056.0 um2, sign-off die_area_um2 112055.96052
    pass  pins/tpf_top/lef  720 signal pins in tpf_top.lef, 718 netlist ports and 2 clocks agree
    pass  timing/tpf_top/slow  1394 port slacks against the netlist with its SPEF and 42 untimed in both, setup at most 0.002 ps off (csr_addr[4]), hold 0.000 ps (fab_out_valid), tolerance 1.0 ps
    pass  sdc/tpf_top/func  720 ports, slacks within 0.030 ps of the project's constraints
    handoff_check: PASS, 0 failed
