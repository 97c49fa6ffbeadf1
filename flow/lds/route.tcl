# LDS top detailed routing

source $::env(FLOW_DIR)/setup.tcl

read_views {slow fast}

# Read the globally routed design, or the routed one whose markers are left to mend (ROUTE_RESUME=1)
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
read_db [require_file $build/[expr {$resume ? "6_2_route_failed.odb" : "6_1_grt.odb"}]]
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_kit_parasitics
step_time read

# Route
source $::env(COMMON)/route.tcl
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
# A first pass (ROUTE_ALLOW_MARKERS=1) skips the mending rounds and takes its markers on to sign-off's DRC
set mending [expr {$::env(ROUTE_ALLOW_MARKERS) ? 0 : 2}]
set marker_count [route_rounds 6_2_route $mending [expr {!$resume}]]

# Check
# The kit's technology LEF has no antenna rules, so this reports what it can and repairs nothing
check_antennas -report_file $reports/6_2_antennas.rpt
if {![design_is_routed]} {
    write_db $build/6_2_route_failed.odb
    error "unrouted nets remain"
}
puts "route: $marker_count DRC markers"
if {$marker_count} {
    write_db $build/6_2_route_failed.odb
    # ROUTE_ALLOW_MARKERS=1 lets a first pass go on to fill, GDS and sign-off, whose DRC then counts them
    if {!$::env(ROUTE_ALLOW_MARKERS)} {
        error "detailed routing left $marker_count DRC markers"
    }
    puts "route: $marker_count DRC markers left, written on as 6_2_route.odb (ROUTE_ALLOW_MARKERS=1)"
}
write_db $build/6_2_route.odb
step_time check
