source $::env(TPF_ROOT)/flow/common/procs.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# slice cover
# the flow's slice abstract has no M6 obstruction, so each slice is covered
# on M6 while the grid is built, to keep the core's M6 straps off it.
# flow/tpf_top/pdn_post.tcl replaces the cover by the slice's own M6 shapes.
set m6 [[ord::get_db_tech] findLayer M6]
foreach slice [tpf_macros tpf_slice] {
  set box [$slice getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# M7 strap positions
# as in the slice, straps sit midway between reserved tracks and are at most
# 0.16 um wide. Each slice draws about 77 mA through the V6 cuts where these
# straps cross its M6 straps, and sign-off feeds a slice's current at the
# middle of each of its supply pins, so a pair every eight reserved tracks
# (4.1 um) shares that current among enough cuts.
lassign [tpf_reserved M7] axis origin pitch step
set strap_width 0.16
set m7_offset [tpf_strap_offset M7 $strap_width]
set m7_pitch [tpf_um [expr {8 * $pitch}]]
set m7_spacing [expr {[tpf_um [expr {4 * $pitch}]] - $strap_width}]

# core grid
# M8 runs the same way as the rails and the way stripes and cannot reach
# them alone, so M5, M6 and M7 straps carry the supply down. pdngen cuts the
# M5 and M6 straps at the slices, whose abstracts hold M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 cuts break the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# each slice brings its supplies as M6 straps, which the M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tpf_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# lookup ways
define_pdn_grid -name ways -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_connect -grid ways -layers {M4 M5}
