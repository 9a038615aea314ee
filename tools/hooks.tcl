# laypnr's per-net layer range, for the spare cells' ties and scan links, so that a metal-only
# ECO can reconnect any spare without touching a wire above M3
proc hold_spare_nets {layers} {
    set nets [get_nets -quiet spare_*]
    if {[llength $nets]} {
        set_net_routing -layers $layers $nets
        puts "spare nets held on $layers: [llength $nets]"
    }
}
