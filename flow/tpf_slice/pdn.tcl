source $::env(TPF_ROOT)/flow/common/procs.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 strap positions
# straps sit midway between reserved M6 tracks, VDD and VSS ten reserved
# pitches apart. Note that pdngen counts the offset to the centre of the
# first strap.
lassign [tpf_reserved M6] axis origin pitch step
set strap_width 0.16
set m6_offset [tpf_strap_offset M6 $strap_width]
set m6_pitch [tpf_um [expr {20 * $pitch}]]
set m6_spacing [expr {[tpf_um [expr {10 * $pitch}]] - $strap_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks
# the banks bring their supplies on M4 stripes, which the M5 straps cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
