Scan shift and four-state runs
==============================

Two scripts simulate a netlist of either level in Icarus Verilog, with the
ASAP7 cell models of the kit. ``scripts/scan_shift`` shifts a pattern
through every scan chain in the ``shift`` mode, and ``scripts/four_state``
resets the design from an all-X state and checks that its control outputs
are known afterwards. Both take the Verilog that OpenROAD writes, placed or
routed, and both read the slice as a hardened block: the top netlist
instantiates ``tpf_slice`` as a cell, so the slice netlist is given after the
top netlist and supplies that module.

Running
-------

::

   slice=build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.v
   top=build/flow/tpf_top/results/asap7/tpf_top/base/6_final.v
   scripts/scan_shift $slice
   scripts/scan_shift $top $slice
   scripts/four_state $slice
   scripts/four_state $top $slice

The top module is the one module that no other netlist instantiates. Each
script writes its testbench, cell models and logs into the work folder and
prints one line per chain or per control output. The exit status is 0 when
every check passed, 1 when a check failed, and 2 when a netlist, a model or
the constraints could not be read or the simulation did not end cleanly.

=================== ============================================================
option              meaning
=================== ============================================================
``--work DIR``      build folder (default ``build/scan_shift/TOP`` or ``build/four_state/TOP``)
``--top NAME``      top module, when the netlists leave it open
``--constraints``   SDC to take clocks and constants from (default ``constraints/TOP_shift.sdc`` or ``constraints/TOP_func.sdc``)
``--margin N``      ``scan_shift``: pattern bits checked beyond each chain's length (default 128)
``--cycles N``      ``four_state``: ``clk`` cycles checked after the reset (default 300)
``--x-data``        ``four_state``: hold every data input at X instead of 0
``--timeout S``     limit on each compile and run, in seconds (default 7200)
=================== ============================================================

On the placed netlists (31,000 cells in a slice, 155,000 at the top with
its slices) the runs take about these times on one thread:

=================== =========== ===========
run                 tpf_slice   tpf_top
=================== =========== ===========
``scan_shift``      45 s        9 min
``four_state``      7 s         40 s
=================== =========== ===========

Cell models
-----------

The kit's behavioural models of the standard cells exist only for the RVT
cells. Each run writes a copy of them for every threshold voltage that the
netlist uses, with the cell names changed, into ``DIR/models``. In these
copies every flip-flop and latch drives its output 10 ps after the clock,
since the clock tree is simulated without delay and a clock edge reaches
flops at different depths of the tree several delta cycles apart. Without
the delay a flop behind a deeper branch can capture its neighbour's new
value. Clock gates keep the kit's zero delay. Physical-only cells (taps,
fillers, decaps) get empty modules.

The SRAM macros are modelled from the port widths of the kit's models:
``rd_out`` follows one cycle after an access with ``ce_in`` high and is X in
the cycle after ``ce_in`` was low, and the array starts at X.

Scan shift
----------

The chains are first traced in the flattened netlist. From each
``scan_out[k]`` the trace goes back through buffers and inverters to the
``QN`` of a scan flop, on from its ``SI``, and so on until it reaches
``scan_in[k]``. At the top this passes through the slices' own chains. The
clock of every flop of a chain is traced back through buffers, inverters and
clock gates to a port, and a chain must shift on the rising edge of one
clock. The number of inversions of a chain is its flops plus its inverters,
and the chain inverts when that number is odd.

The testbench holds ``scan_en`` at 1 and every input that the shift
constraints set by case analysis (the resets released), runs each clock at its
period in those constraints (10 ns), and holds every other input at X, so
a chain that depends on functional data fails. Each chain of length ``L``
is shifted for ``L`` plus the margin in cycles with this pattern:

=============== ========================================================
shift cycles    bit on ``scan_in[k]``
=============== ========================================================
0 to 31         a single 1 at cycle ``8 + k mod 16``
32 to 63        a single 0 at cycle ``40 + k mod 16``
64 on           a 32-bit LFSR, seeded from ``k``
=============== ========================================================

From cycle ``L`` on, ``scan_out[k]`` must carry the bit that entered ``L``
cycles earlier, inverted when the chain inverts. A chain fails when its
trace breaks (an open, tied or undriven net, a cell other than a buffer or
inverter, a chain into another port), when it holds no flops, when its flops
do not share one rising clock, or when any checked bit is wrong or X. The
run also fails when a scan flop of the netlist lies on no passing chain.

The report gives each chain's clock, flops, inversions and result, then the
total of the passing chains:

::

   chain  clock     flops inversions  result
   0      clk        1036  1036 even  PASS
   ...
   total: 4145 flops on 4 passing chains of 4
   scan flops in the netlist: 4145, on no passing chain: 0
   flops and latches without scan: 0

Flops without a scan twin, such as the reset synchronizers, are counted on
the last line and are on no chain by design.

Four-state run
--------------

The run starts with every flop, latch and macro at X. Both clocks run at the
periods of the ``func`` constraints, ``csr_clk`` offset by 137 ps so that no
two edges meet. After 1 ns every reset is asserted and the other inputs
take their idle values. The resets are held for four periods of the slowest
clock (40 ns at the top, which meets the minimum of both ``rst_n`` and
``csr_rst_n`` in "Interface of tpf_top", section Resets, and four ``clk``
cycles at the slice) and released together at a falling edge of ``clk``.
Eight periods of the slowest clock later the check starts. At every falling
edge of ``clk`` for the given number of cycles, no bit of a control output
may be X or Z.

=================== ==============================================
input               idle value
=================== ==============================================
valid, request      0
ready               1, so that a BARRIER header can leave
``scan_en``         0, from the ``func`` constraints
``scan_in``         0
data                0, or X with ``--x-data``
=================== ==============================================

An output is a control output when its name ends in ``_valid``, ``_ready``,
``_ack``, ``_req``, ``_request``, ``_credit``, ``_irq`` or ``_interrupt``,
starts with ``st_`` or contains ``status``. These outputs start or end
transfers, or report state that the receiver acts on in every cycle, so an
X on any of them after reset is a defect. Data outputs are qualified by a
valid or an acknowledge and may be X while it is low, so their X bits are
only counted in the report. ``scan_out`` has no defined value in the
``func`` mode and is left out.

=================== ================================ ==================================
level               control outputs                  data outputs (not checked)
=================== ================================ ==================================
``tpf_top``         ``prj_alloc_ready``,             ``prj_resp_data``,
                    ``prj_resp_valid``,              ``fab_out_head``,
                    ``prj_upd_ready``,               ``fab_out_data``,
                    ``fab_in_ready``,                ``csr_rdata``
                    ``fab_out_valid``, ``csr_ack``
``tpf_slice``       ``upd_credit``, ``op_ready``,    ``rd_data``
                    ``rd_valid``, ``st_pending``,
                    ``st_drop``, ``st_retire``
=================== ================================ ==================================

``fab_out_head`` is treated as data because it only marks the beat that
``fab_out_valid`` offers.

Each control output is printed with its value at the end of the reset and
at the end of the run, and the number of checked cycles in which it was X
or Z.

What is not checked
-------------------

* Timing. Cells switch without delay apart from the 10 ps of the flops, so
  neither run finds setup or hold failures, in the shift path or elsewhere.
* Capture. ``scan_shift`` never lowers ``scan_en``, so the functional paths
  into the scan flops and the capture clocking are not exercised.
* Function after reset. ``four_state`` checks only for X and Z. It does not
  check that the outputs take their specified values, nor does it send
  requests, register transfers or fabric beats.
* Other reset sequences. Only the minimum lengths with both resets together
  are run, not one reset alone, a reset in the middle of traffic, or a
  release near a clock edge.
* The 2048-cycle table sweep after a core reset lasts longer than the
  default run, so ``prj_alloc_ready`` and ``prj_upd_ready`` are checked while
  they are held low. ``--cycles 2400`` covers the end of the sweep.
