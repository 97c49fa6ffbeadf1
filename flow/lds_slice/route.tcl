# Bank slice detailed routing and fill

source $::env(COMMON)/setup.tcl
source $::env(COMMON)/checks.tcl
source $::env(COMMON)/reports.tcl
set_thread_count $::env(THREADS)

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Read the globally routed design, or the routed one whose markers are left to mend (ROUTE_RESUME=1)
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
read_db [require_file $build/[expr {$resume ? "6_2_route_failed.odb" : "6_1_grt.odb"}]]
read_kit_corners {slow fast} [list $kit_dir/lib/NLDM/fakeram7_256x32.lib]
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT)/constraints/lds_slice_func.sdc
set_kit_parasitics
step_time read

# Route
source $::env(COMMON)/route.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
set marker_count [route_rounds 6_2_route 2 [expr {!$resume}]]

# Check
# The kit's technology LEF has no antenna rules, so this reports what it can and repairs nothing
check_antennas -report_file $reports/6_2_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
puts "route: $marker_count DRC markers"
if {$marker_count} {
    write_db $build/6_2_route_failed.odb
    error "detailed routing left $marker_count DRC markers"
}
write_db $build/6_2_route.odb
step_time check
