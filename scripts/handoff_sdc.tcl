set mode $::env(MODE)
set corners {slow typical fast}

# final layout at every corner
# The first library read sets the units, so the kit's cells (ps, fF) come before the macros (ns, pF).
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
set loaded {}
foreach corner $corners {
    set corner_libs($corner) $::env([string toupper $corner]_VIEW_LIBS)
    foreach lib $corner_libs($corner) {
        if {$lib ni $loaded} {
            read_liberty $lib
            lappend loaded $lib
        }
    }
}
read_db $::env(LAYOUT)

# a scene for each corner
# Port delays count from the mean clock arrival. With every corner loaded, the reference pin
# that the SDC resolves to is the one nearest that mean at all of them.
set_mode $mode
foreach corner $corners {
    read_spef -name $corner $::env(SPEF_PREFIX)_$corner.spef
    define_scene $corner -mode $mode -liberty $corner_libs($corner) -spef $corner
}

# mode constraints as plain SDC
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT_SDC)
