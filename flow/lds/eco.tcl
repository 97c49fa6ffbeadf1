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

# Record each cell's master and place, and each signal net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
step_time record

# Repair slew, capacitance and hold in place, on an incremental global route
# scan_en is left free, as after the tree, so that shift paths get hold repair too. Setup is kept: a delay
# cell may not take a path's setup slack below zero.
remove_fillers
global_route -start_incremental

# Drive each slice's clock pin from a buffer of its own beside the pin, where the tree stage has not
# The tree builder hung the four slices of half B on one leaf buffer, and on placement P5b's global routes
# their clock pins were reached at 655 to 659 ps at the slow corner, against 405 to 439 ps in half A, with
# 186 ps on that one net at the fast corner. The buffer goes a row into the corridor that the pin faces.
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
    # A layout whose tree stage gave the pin its buffer already keeps it. insert_buffer appends a number to
    # the name that it is given, so the driver of the pin's net is matched by its leading name.
    set driven 0
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match slice_clock_buffer_${suffix}* [[$iterm getInst] getName]]} {
            set driven 1
        }
    }
    if {$driven} {
        puts "eco: $name already has its clock buffer"
        continue
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slice_clock_buffer_$suffix -net_name slice_clock_$suffix
    puts "eco: clock buffer for $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
# Hold repair that reaches its cell limit (RSZ-0060) keeps what it inserted, and the report below shows the
# misses left.
if {[catch {repair_hold_with_delay_cells -hold_margin 5 -setup_margin 0 -max_buffer_percent 10} message]} {
    set_dont_use $kit_hold_cells
    puts "eco: hold repair stopped: $message"
}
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
detailed_placement -max_displacement {200 40}
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_legal

# Clear the wires of the nets that the repair touched
# A net is touched when its pins changed or a cell on it is new, resized or moved. The other nets keep their
# wires, and the detailed router routes only the cleared ones.
set dirty [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
set cleared 0
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $dirty] nets touched, wires of $cleared cleared"
# The routed design keeps the overflow of its global route, so the incremental route gets few overflow
# iterations: on P3 it had not ended after 40 minutes with the default count.
global_route -end_incremental -congestion_iterations 3 -allow_congestion \
    -congestion_report_file $reports/6_4_eco_congestion.rpt
step_time repair

# Route the cleared nets
source $::env(COMMON)/route.tcl
set marker_count [expr {$changed ? [route_rounds 6_4_eco 0] : 0}]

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
# ROUTE_ALLOW_MARKERS=1 lets a first pass, whose routed database already holds markers, go on to sign-off.
puts "eco: $marker_count DRC markers"
if {![design_is_routed]} {
    write_db $build/6_4_eco_failed.odb
    error "the ECO's routing left unrouted nets"
}
if {$marker_count && !$::env(ROUTE_ALLOW_MARKERS)} {
    write_db $build/6_4_eco_failed.odb
    error "the ECO's routing left $marker_count DRC markers"
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_4_eco_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_4_eco_after.spef
}
report_scene_slack "after the ECO, extracted"
report_design_area
report_cell_mix
count_electrical after

write_db $build/6_4_eco.odb
step_time write
