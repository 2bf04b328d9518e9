Router stop DRT-1231 after the top's second ECO pass
====================================================

Every detailed route of the top after the second ECO pass stops with::

    [ERROR DRT-1231] Pin u_link.u_in_buffer.out_data\[121\]$_DFFE_PP_/SI does not have access point

It stopped the input stage and the skew stage of run top_mend_2 (logs
``5_10_inputs.log`` and ``5_12_skew.log``), and the retry in
``flow/tpf_top/eco_top_procs.tcl`` took the wires off 164 nets and left 38
router violations for the hold stage to clear. This record gives the cause,
found in run drt1231_probe on copies of the databases of run top_mend_2
(commit 2d42ea1). The flow is not changed yet.

Cause
-----

The pin has access points. Pin access alone on ``5_9_eco.odb`` (the second
pass's result) gives the SI pin of this cell class four, at M1 x 224505 and
M2 x 224505, 224541 and 224577 dbu, the same as those stored in the
database, and no standard cell pin without one. The stop comes later, when
a detailed-route worker sets up its nets.

From the second iteration on, a worker that holds a violation takes as its
own every pin on which a wire of its nets ends without extension, and then
keeps only the pin's access points inside its box. The gcell grid has a
pitch of 570 dbu, so x 224580 is a gcell line and, in the iterations with an
offset of -5 gcells (the third, ninth and so on), a worker edge. The SI pin's
M2 shape runs from 224459 to 224582 and reaches 2 nm past the line, while
its last access point lies 3 nm before it. The wire of the pin's net
(``net9670``, from ``hold9671``) has an M2 end with zero extension at
x 224580, inside the pin. The worker east of the line therefore takes the
pin, finds none of its access points, and stops.

The end is not in the detailed route's database (``5_route.odb``). It first
appears in the first ECO pass (``5_5_eco.odb``) and stays in every later
database, since the retry's route laid the wire again with its end on the
same line. A route stops only when that worker holds a violation in an
iteration with offset -5. The input and skew stages had violations there,
while the second pass and the hold stage did not and passed with the same
wire in place.

The same pattern is on three more nets of ``5_9_eco.odb``, at the SI pins
of ``u_link.u_out_buffer.tail[109]`` and ``u_link.u_in_buffer.tail[38]``
(same line) and the D pin of ``u_alloc.request_key[1]`` (x 156750). The
final database ``6_1_fill.odb`` keeps two, on ``net13205`` and ``_09301_``,
so an ECO route on it can stop in the same way.

Reproduction and fix
--------------------

``runs/drt1231/dr_probe.tcl`` routes ``5_9_eco.odb`` for four iterations at
three threads with a violation planted east of the line: a copy of
``_38040_`` without nets on top of it, with the wires of ``_38040_``'s nets
removed, so that the short cannot be cleared. ``runs/drt1231/boundary_nets.tcl``
finds the signal wires that end without extension on a gcell line inside a
standard cell pin of their own net (about 5 s on the top), and with
``TPF_CLEAR_BOUNDARY=1`` the probe destroys them first, so that the router
lays them again from their guides.

============================== ============================ ==========================
probe on 5_9_eco.odb           third iteration              result
============================== ============================ ==========================
as built                       DRT-1231 at the same pin     stopped after 30 min
four boundary wires destroyed  2 violations to 1            rc 0, 26 min
============================== ============================ ==========================

The violation left is the planted short at (225.576, 155.475) um, inside the
worker that stopped before, so that worker was routed.

Proposed change
---------------

Each top ECO pass destroys the nets that ``tpf_boundary_pin_nets`` returns
before its ``detailed_route``, and the retry on DRT-1231 takes the wires off
the named pin's net and those nets alone rather than off every net within
2 um. The change enters the top's ECO stages, so it waits for the next
rebuild of the top from its first ECO pass, and it has not been run in a
stage.

Not checked
-----------

* Where the violations of the input and skew stages' second iterations lay.
* Whether the four wires came back clean and how timing moved, since the
  probe wrote no database.
* A route can still make a new truncated end on a gcell line within one run,
  as the retry did at this pin, so the check lowers the chance of a stop
  without removing it. A worker that takes a pin with no access point
  inside its box is the router's fault, and no report of it upstream was
  found.
* The earlier stop at ``u_link.u_in_buffer.tail[123]`` (run
  clean_signoff_2) was not looked at, since that database is gone. In
  top_mend_2 that cell's pin does not cross a gcell line.
