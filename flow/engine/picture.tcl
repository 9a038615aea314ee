foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] { read_lef $lef }
read_def $::env(DEF)

# highlighted groups: the spare cells, and the nets of an ECO
if {[info exists ::env(HIGHLIGHT_CELLS)]} {
    select -type Inst -name $::env(HIGHLIGHT_CELLS) -highlight 0
}
if {[info exists ::env(HIGHLIGHT_NETS)]} {
    select -type Net -name $::env(HIGHLIGHT_NETS) -highlight 1
}

# The supply nets are hidden unless SHOW_SUPPLY is 1.
set supply [expr {[info exists ::env(SHOW_SUPPLY)] && $::env(SHOW_SUPPLY) eq "1"}]
save_image -width $::env(PICTURE_WIDTH) -display_option [list Nets/Power $supply] \
    -display_option [list Nets/Ground $supply] $::env(PICTURE)
