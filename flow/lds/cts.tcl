# LDS top clock tree and timing repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl

# TREE_RESUME=1 takes the stage up again from its saved setup repair (5_cts_setup.odb), for the hold steps
set resume [expr {[info exists ::env(TREE_RESUME)] && $::env(TREE_RESUME)}]
read_views {slow fast}
read_db [require_file $build/[expr {$resume ? "5_cts_setup.odb" : "4_1_scan.odb"}]]
if {$resume} {
    set ::clock_tree_built 1
}
read_sdc_strict $func_sdc
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use $kit_dont_use
set block [ord::get_db_block]
step_time read

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Slack of the functional mode: scan_en is held at 0 for the report only, since the hold steps leave it free
# and its unbuffered fanout would otherwise lead every report (-1,118 ps at the slow corner on run P14)
proc report_func_slack {label} {
    set_case_analysis 0 [get_ports scan_en]
    report_scene_slack $label
    unset_case_analysis [get_ports scan_en]
}

# The tree and setup repair, unless resumed
if {!$resume} {

# Build the trees of clk and reg_clk
# CTS_BUF_DISTANCE (um), where set, has the tree builder put a buffer at least that often along its wires,
# so that no clock net spans far: on P18's global route the trunk and leaf nets took guides three to four
# times their half-perimeters, and half B's leaf net gave its slice buffers 277 ps of slew.
set tree_distance {}
if {[info exists ::env(CTS_BUF_DISTANCE)] && $::env(CTS_BUF_DISTANCE) ne ""} {
    set tree_distance [list -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
}
# The slices' clock pins stay on the tree: their views give the insertion delay inside each slice
# (min_clock_tree_path and max_clock_tree_path), which the tree builder balances against the top's flops.
# The front ends' registers sit behind 168 clock gates. Balanced levels and clusters of at most 20 sinks
# within 40 um narrowed their arrivals at the slow corner from 550-800 ps to 575-675 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load {*}$tree_distance
step_time clock_tree_synthesis

# Buffer each clock port at its pin
# The tree's root buffer sits at its sinks' centre, and the port's driver with that wire gave clk a 156 ps
# slew and 98 ps of delay at the pin. A buffer at the pin leaves the port a single input.
set block [ord::get_db_block]
foreach port {clk reg_clk} {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {[$box yMax] + 1000}]]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $port -location $location -buffer_name ${port}_port_buffer \
        -net_name ${port}_port
}

# Drive each slice's clock pin from a buffer of its own beside the pin
# The tree builder hung the four slices of half B on one leaf buffer (placement P5b), whose net took 391 um
# of global route across both slice columns and 186 ps at the fast corner. The buffer goes a row into the
# corridor that the pin faces.
set row_height 270
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lds_slice"} continue
    set name [$inst getName]
    set pin [[$inst findITerm clk] getBBox]
    set outline [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] + $row_height}]
    } else {
        set y [expr {[$outline yMin] - 2 * $row_height}]
    }
    set suffix [string map {u_slice_ {}} $name]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slice_clock_buffer_$suffix -net_name slice_clock_$suffix
}

# Legalize the tree
# The tree builder puts some buffers over the slices, up to half a slice's width from the nearest row, which
# is beyond the legalizer's default reach (DPL-0036 on four clock buffers of placement P2).
detailed_placement -max_displacement {1000 200}
check_legal

# Balance the tree's leaves (CLOCK_BALANCE_PERCENTILE above 0; balance.tcl gives the reason)
if {[info exists ::env(CLOCK_BALANCE_PERCENTILE)] && $::env(CLOCK_BALANCE_PERCENTILE) > 0} {
    source $::env(FLOW_DIR)/balance.tcl
    set ::clock_tree_built 1
    read_sdc_strict $func_sdc
    estimate_parasitics -placement
    report_slice_clocks slow
    report_scene_slack "clock tree, before balancing"
    balance_clock_leaves clk BUFx4_ASAP7_75t_L $::env(CLOCK_BALANCE_PERCENTILE) 10 8
    detailed_placement -max_displacement {1000 200}
    check_legal
    step_time balance
}

# Time with the built tree
# The SDC is read again, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc_strict $func_sdc
estimate_parasitics -placement
report_cts
report_clock_skew -setup -scenes slow -digits 1
report_clock_latency -scenes slow -digits 1
report_slice_clocks slow
report_scene_slack "clock tree, before repair"
write_db $build/5_cts_tree.odb

# Repair setup
# On placement P3 a first run with every move reached no second iteration in 37 minutes, at a clock gate's
# enable, though a rerun from the saved tree with 2 threads did not stall. Buffering is left out here.
# On run P13 the worst slack reached -13.04 ps by iteration 740 (about 45 minutes) and -12.98 ps after
# 7,770 s, the rest going into the total, so the iterations are capped.
if {$::env(SETUP_REPAIR_TNS) > 0} {
    repair_timing -setup -setup_margin 10 -repair_tns $::env(SETUP_REPAIR_TNS) -skip_buffering \
        -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
    step_time repair_setup
    report_scene_slack "clock tree, setup repaired"
}
write_db $build/5_cts_setup.odb
} else {
    estimate_parasitics -placement
    report_scene_slack "clock tree, setup repaired (resumed)"
}

# Repair hold at the failing data and scan inputs' own pins first
# scan_en is left free from here, so that the QN to SI links are timed. On run P13 the resizer alone took
# 4,113 s for 3,378 functional endpoints and 6,277 scan links, and its delay on the address ports cost
# 89 ps of setup (repair_hold_at_pins gives the reason).
unset_case_analysis [get_ports scan_en]
repair_hold_at_pins [register_data_pins] 10 10 3
report_func_slack "clock tree, hold at pins"
step_time repair_hold_pins

# Repair hold at every corner, shift paths too
# scan_en is left free, so that the QN to SI paths and the enable itself get hold repair, after the functional
# paths. Setup is kept:
# a delay cell is about 2.5 times slower at the slow corner than at the fast one, and on placement P5,
# with setup violations allowed, one put at the rst_n port (135.7 ps) and another in the input register's
# load took the worst setup from -174.1 to -288.4 ps.
repair_hold_functional_first -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
report_func_slack "clock tree, hold repaired"
step_time repair_hold

# Repair slew and capacitance left by the hold buffers
# scan_en stays free here too: repair_design skips a net under case analysis, and on placement P2 the
# enable's tree reached the scan flops with 222 ps of slew.
# The margin (TREE_SLEW_MARGIN, percent of the A0 limit of 150 ps) repairs towards B0's 110 ps: B0 may add or
# resize only 3% of the cells. On run P17b, repaired without margin, 43,213 pins were over 110 ps at the slow
# corner on placement wires and 52,074 on its global routes, and the latter's slews on placement wires were
# 106.7 ps at their tenth percentile and 121.1 ps at their median.
repair_design -slew_margin $::env(TREE_SLEW_MARGIN) -cap_margin $::env(TREE_SLEW_MARGIN)
report_func_slack "clock tree, repair_design"
step_time repair_design

# Legalize, then mend hold at the pins that legalization and repair_design left short
# On run P13 two beat buffer words of u_fe_a missed hold at the fast corner by 13.4 and 12.5 ps here.
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
report_func_slack "clock tree, legalized"
if {[repair_hold_at_pins [register_data_pins] 5 10 2]} {
    detailed_placement -max_displacement {1000 200}
}
set_case_analysis 0 [get_ports scan_en]
optimize_mirroring
check_legal
global_connect
check_supplies {VDD VSS}
step_time detailed_placement

# Report
estimate_parasitics -placement
report_design_area
report_cell_mix
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_slice_clocks slow
report_slice_clocks fast
report_scene_slack "clock tree, repaired"
report_tns -max -digits 1
report_path_summary 20 -scenes slow
report_path_wires 30 $reports/5_cts_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast} \
    > $reports/5_cts_electrical.rpt
set electrical [open $reports/5_cts_electrical.rpt]
puts "timing: [regexp -all {VIOLATED} [read $electrical]] electrical violations"
close $electrical

write_db $build/5_cts.odb
step_time write
