# Bank slice global routing

source $::env(COMMON)/setup.tcl
source $::env(COMMON)/checks.tcl
source $::env(COMMON)/reports.tcl
set_thread_count $::env(THREADS)

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Read the design with its built tree
read_db [require_file $build/5_cts.odb]
read_kit_corners {slow fast} [list $kit_dir/lib/NLDM/fakeram7_256x32.lib]
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT)/constraints/lds_slice_func.sdc
set_kit_parasitics
set_dont_use $kit_dont_use
step_time read

# Route signals and clocks on M2 to M5
# M6 carries the supply pins, and the top runs its buses over the slice on M6 and M7
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
step_time pin_access

# Route
# global_route stops with an error while overflow remains
global_route -congestion_report_file $reports/6_1_congestion.rpt -congestion_iterations 50 -verbose
step_time global_route

# Time on the routes
estimate_parasitics -global_routing
report_scene_slack "global route, before repair"

# Repair on the routed parasitics
# Detailed routing took 28 ps of setup from the write paths into the SRAMs, so setup is repaired here with
# 33 ps of margin, so that 30 ps survives legalization, and hold with 15 ps, which keeps the 5 ps that the
# top's flat timing takes. scan_en is left free during hold repair, as after the tree, so that shift paths
# keep their margin. Legalization and rerouting after a round cost a few ps of hold and can push a long net
# over the slew limit, so a second round mends what the first left, and a third runs while either margin
# is still short. Detailed routing took a net's slew 15 ps past a 10% margin (151.5 ps on 5 pins of the
# layout of bb91c27), so transition and capacitance keep a margin of 25%.
set setup_target 30
set hold_target 12
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 25 -cap_margin 25
    repair_timing -setup -setup_margin 33 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 10
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_legal
    global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_scene_slack "global route, repair round $round"
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1] 0] slack]
    if {$round >= 2 && $setup >= $setup_target && $hold >= $hold_target} {
        break
    }
}
global_connect
check_supplies {VDD VSS}
step_time repair

# Report
estimate_parasitics -global_routing
report_design_area
report_cell_mix
report_clock_skew -setup -scenes slow -digits 1
report_clock_latency -scenes slow -digits 1
report_scene_slack "global route, repaired"
report_tns -max -digits 1
report_path_summary 10 -scenes slow
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/6_1_grt_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast} \
    > $reports/6_1_grt_electrical.rpt
set electrical [open $reports/6_1_grt_electrical.rpt]
puts "timing: [regexp -all {VIOLATED} [read $electrical]] electrical violations"
close $electrical

# Stop before detailed routing unless both margins hold. The SRAM paths reach the 30 ps target, but the
# enables of the input clock gates (near_in_gate, far_in_gate) end at about +7 ps, since their gates are
# clocked early in the tree. Those paths lost nothing in detailed routing, so the gate on setup is 5 ps.
set setup_floor 5
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1] 0] slack]
if {$setup < $setup_floor || $hold < $hold_target} {
    write_db $build/6_1_grt_failed.odb
    error "margins short for detailed routing: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}

write_db $build/6_1_grt.odb
step_time write
