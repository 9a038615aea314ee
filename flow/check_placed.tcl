set stage_db $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set failures 0

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} { read_lef $::env(BLOCK_LEF) }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} { read_liberty $::env(BLOCK_LIB) }
read_db $stage_db

# constraints that match nothing
# The timer only warns on a name that matches nothing, so the warnings of the
# read are caught and counted.
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
set unmatched [regexp -all -line -nocase {warning.*(not found|does nothing|matched nothing)} $sdc_messages]
puts "constraints matching nothing: $unmatched"
if {$unmatched > 0} {
    puts $sdc_messages
    incr failures
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_messages [sta::redirect_string_end]
set unconstrained [regexp -all -line {^\s+\S} $setup_messages]
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
    puts $setup_messages
    incr failures
}

# macros inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        puts "illegal macro: $name is not placed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "illegal macro: $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "illegal macro: $name is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "illegal macro: $name overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
puts "macros checked: [llength $macros]"

# supply pins on supply nets
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr unconnected
        }
    }
}
puts "unconnected supply pins: $unconnected"
if {$unconnected > 0} { incr failures }

if {$failures > 0} {
    puts "placement gate: $failures failed"
    exit 1
}
puts "placement gate: passed"
