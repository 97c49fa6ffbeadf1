# LDS top B0 ECO

source $::env(FLOW_DIR)/setup.tcl
if {$::env(STEPPING) ne "B0"} {
    error "the ECO runs with the B0 constraints (STEPPING=B0)"
}

# Read A0's filled design with the B0 constraints and the slices' B0 views
read_views {slow fast}
read_db [require_file $::env(A0_BUILD)/6_3_fill.odb]
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_kit_parasitics
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
step_time read

# Time A0's routes on their extracted parasitics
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
report_scene_slack "A0 routed, B0 constraints"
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
proc is_physical {master} {
    expr {[$master isFiller] || [string match TAPCELL* [$master getName]]}
}
set before [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![is_physical [$inst getMaster]]} {
        incr logic_cells
    }
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set change_limit [expr {int(0.03 * $logic_cells)}]
puts "eco: $logic_cells cells, at most $change_limit may be added or resized"
step_time record

# Repair transition, capacitance and hold on A0's extracted routes
# scan_en is left free so that shift paths get hold repair too. The nets that the repair makes have no
# extracted parasitics and are timed without wires (EST-0027); they are short, from a new buffer beside its
# loads. The repair works outside an incremental global route: in one, each change reroutes its nets before the
# next timing query, and each reroute computes the whole grid's overflow (grt.tcl gives the figures). Every
# net is routed again below instead.
# The slew margin of 5% (104.5 ps) lies just below A0's own repair target at the tree stage (30% of 150 ps,
# 105 ps), so that the allowance goes to the pins that routing moved beyond it.
remove_fillers
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

# Legalize the new cells around A0's, then let A0's cells make room for the resized ones
# New buffers may go far from their nets' pins where the rows are full. A resized cell that grew overlaps a
# neighbour, and the second pass moves one of the two along its row, by 2 um at most.
set a0_cells {}
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before [$inst getName]]} {
        lappend a0_cells $inst
    } else {
        lappend new_cells $inst
    }
}
foreach inst $a0_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {30 5}
foreach inst $a0_cells {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {2 0}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
check_legal

# Count the changes against B0's allowance
# B0 may add or resize 3% of the cells and move no cell of A0 more than 2 um.
set added 0
set resized 0
set worst_move 0
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_physical [$inst getMaster]]} continue
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$move > $worst_move} {
            set worst_move $move
        }
        if {$master eq [[$inst getMaster] getName] && $move == 0} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
set removed 0
dict for {name record} $before {
    set master [[ord::get_db] findMaster [lindex $record 0]]
    if {![is_physical $master] && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "eco: %d cells added, %d resized, %d removed, largest move of an A0 cell %.3f um" \
    $added $resized $removed [ord::dbu_to_microns $worst_move]]
if {$added + $resized > $change_limit || $removed || $worst_move > [ord::microns_to_dbu 2.0]} {
    write_db $build/6_4_eco_failed.odb
    error "the repair breaks B0's allowance"
}

# Clear every signal net's wires, and route them all globally again
# The detailed router routes every net that has guides. On the slice, with only the touched nets cleared, it
# routed the others again around their own old wires and stood at 577,482 violations at 80% of its first
# iteration. Every net is therefore routed again, on a new global route of the repaired netlist.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: [dict size $dirty] nets touched, wires of $cleared nets cleared in all"
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 $::env(UPPER_ADJUSTMENT)
pin_access
set grt_options [list -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/6_4_eco_congestion.rpt]
if {$::env(GRT_ALLOW_CONGESTION)} {
    lappend grt_options -allow_congestion
}
global_route {*}$grt_options
step_time repair

# Route the cleared nets
# As in A0's route, ROUTE_ALLOW_MARKERS=1 skips the mending rounds and takes the markers on to sign-off's DRC
source $::env(COMMON)/route.tcl
set marker_count [route_rounds 6_4_eco [expr {$::env(ROUTE_ALLOW_MARKERS) ? 0 : 2}]]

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
if {![design_is_routed] || ($marker_count && !$::env(ROUTE_ALLOW_MARKERS))} {
    write_db $build/6_4_eco_failed.odb
    error "the ECO's routing left $marker_count DRC markers or unrouted nets"
}
if {$marker_count} {
    puts "eco: $marker_count DRC markers left, written on (ROUTE_ALLOW_MARKERS=1)"
}

# Write the database before extraction, which drops the router's patches
write_db $build/6_4_eco.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_4_eco_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_4_eco_after.spef
}
report_scene_slack "B0, extracted"
report_design_area
count_electrical after
step_time write
