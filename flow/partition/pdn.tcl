source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/floorplan/floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails follow the rows, M5 and M6 straps cross the whole block and
# the macros, and the M6 straps become the block's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen packs via cuts 34 nm apart, under the 45 nm that sign-off's deck
# asks between V6 cuts. The M5 to M6 vias get a wider pitch to avoid the same
# fault on V5.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078

# macro grid
# The SRAMs bring their supply on M4 bars, which the M5 straps reach from above.
define_pdn_grid -name macros -macro -cells [list $delay_line_macro $weight_macro] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_db $build/pdn/pdn.odb
