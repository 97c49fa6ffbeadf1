# LDS top transition and hold ECO

source $::env(FLOW_DIR)/setup.tcl

# Read the filled design
read_views {slow fast}
read_db [require_file $build/6_3_fill.odb]
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_kit_parasitics
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
step_time read

# Time the routed design on its extracted parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_4_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_4_eco_before.spef
}
proc count_electrical {label} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast} \
        > $::reports/6_4_eco_electrical_$label.rpt
    set file [open $::reports/6_4_eco_electrical_$label.rpt]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    puts "eco: $count electrical violations $label"
    return $count
}
report_scene_slack "routed, extracted"
count_electrical before
step_time extract

# Record each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance and hold on the routed parasitics
# scan_en is left free, as after the tree, so that shift paths get hold repair too.
remove_fillers
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells only
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement -max_displacement {1000 200}
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_legal

# Clear the wires of every signal net
# The detailed router routes every net that has guides, and routed around the old wires it stood at 776,000
# violations after its first iteration, while a routed net without guides broke its connectivity check.
# The whole design is therefore routed again on the repaired placement.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
set cleared 0
if {$changed} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "eco: $changed cells new, resized or moved, wires of $cleared nets cleared"
step_time repair

# Route globally again, as the global route stage does
# An incremental global route stopped at congestion (GRT-0232) once 81 buffers had gone in, and every net
# is routed again anyway.
if {$changed} {
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 $::env(UPPER_ADJUSTMENT)
    pin_access
    global_route -congestion_iterations 30 -verbose
    step_time global_route
}

# Route, where anything changed
source $::env(COMMON)/route.tcl
set marker_count [expr {$changed ? [route_rounds 6_4_eco] : 0}]

# Fill the rows again
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_legal
global_connect
check_supplies {VDD VSS}
step_time fill

# Check the routes and time the result
puts "eco: $marker_count DRC markers"
if {![design_is_routed] || $marker_count} {
    write_db $build/6_4_eco_failed.odb
    error "the ECO's routing left $marker_count DRC markers or unrouted nets"
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_4_eco_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_4_eco_after.spef
}
report_scene_slack "after the ECO, extracted"
report_design_area
count_electrical after

write_db $build/6_4_eco.odb
step_time write
