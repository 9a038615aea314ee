foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] { read_lef $lef }
read_def $::env(DEF)

# The supply nets are hidden unless SHOW_SUPPLY is 1.
set supply [expr {[info exists ::env(SHOW_SUPPLY)] && $::env(SHOW_SUPPLY) eq "1"}]
save_image -width $::env(PICTURE_WIDTH) -display_option [list Nets/Power $supply] \
    -display_option [list Nets/Ground $supply] $::env(PICTURE)
