source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/floorplan/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# die-wide straps
# M7 runs north-south over the partitions and is their only top-level signal layer, so its straps
# take one track pair in about eighteen. V6 and V8 cuts get a pitch of their own because the
# generated via arrays break the cut spacing rules of the kit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 carry no signals, so they form a mesh of 1.5 um straps at a 5 um pitch for each
# rail: 60% of each layer, at the 1.0 um spacing that the kit asks between wide wires. The kit's
# top metals have about 0.36 ohm a square, and straps at a 25 um pitch left 4.8% of drop under
# bumps 50 um apart.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, supply pins on M6
define_pdn_grid -macro -cells $partition_master -name partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# cluster tables, supply pins on M4
define_pdn_grid -macro -cells $table_master -name tables -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
foreach net {VDD VSS} { check_power_grid -net $net }

# The kit gives M8 and M9 no resistance, which stops any drop analysis of this grid, so they
# take the values of the extraction rules. The values are kept in the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $build/pdn/pdn.odb
