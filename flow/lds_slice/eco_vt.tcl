# Bank slice B0 Vt swaps, the choice

source $::env(COMMON)/setup.tcl
source $::env(COMMON)/checks.tcl
source $::env(COMMON)/reports.tcl
set_thread_count $::env(THREADS)

set build $::env(BUILD)
set reports $build/reports
if {$::env(STEPPING) ne "B0"} {
    error "the Vt swaps belong to the B0 stepping (STEPPING=B0)"
}

# Read the ECO's routed design
read_db [require_file $build/6_4_eco.odb]
read_kit_corners {slow fast} [list $kit_dir/lib/NLDM/fakeram7_256x32.lib]
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT)/constraints/lds_slice_func.sdc
set_kit_parasitics
set block [ord::get_db_block]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_5_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_5_eco.spef
}
step_time read

# Find the pins over the transition limit
proc slew_violators {label} {
    set file $::reports/6_5_eco_electrical_$label.rpt
    report_check_types -max_slew -violators -scenes {slow fast} > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    puts "eco: [llength $pins] pins over the transition limit $label"
    return [lsort -unique $pins]
}
set violators [slew_violators before]

# Choose each violating net's driver for its SLVT twin
# A twin has the same footprint and pins, so the routes stand as they are, and the stronger drive takes the
# few picoseconds that the re-route left over the limit. The swaps are tried here on the timer and applied in
# a session of their own, because extraction drops the router's patches from the database held here.
proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} {
        return ""
    }
    if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} {
        return ""
    }
    return ${stem}SL
}
set swaps [dict create]
foreach pin_name $violators {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        set inst [$block findInst $name]
        set twin [slvt_twin $inst]
        if {$twin eq "" || [dict exists $swaps $name]} continue
        puts "eco: $name [[$inst getMaster] getName] -> $twin"
        replace_cell $name $twin
        dict set swaps $name $twin
    }
}
puts "eco: [dict size $swaps] drivers to swap to SLVT"
set slew_swaps [dict size $swaps]

# Choose cells on the failing setup paths for their SLVT twins
# The re-route of every net can cost setup against A0's routes (-15.8 ps on one build, where A0 had
# +15.5 ps). The paths' own combinational cells take their twins, worst path first, until setup has a 3 ps
# margin; a swap that takes hold below its worst before the swaps is undone.
set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]
puts [format "eco: setup %.1f ps, hold %.1f ps before the setup swaps" [sta::worst_slack -max] [sta::worst_slack -min]]
set setup_target 3.0
for {set pass 1} {$pass <= 4 && [sta::worst_slack -max] < $setup_target} {incr pass} {
    # Collect the cells first, since a swap invalidates the paths
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
            -slack_max $setup_target -sort_by_slack -scenes slow] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {$name ni $candidates} {
                lappend candidates $name
            }
        }
    }
    set tried 0
    foreach name $candidates {
        if {[sta::worst_slack -max] >= $setup_target} break
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [dict exists $swaps $name]} continue
        set twin [slvt_twin $inst]
        if {$twin eq ""} continue
        set master [[$inst getMaster] getName]
        replace_cell $name $twin
        incr tried
        if {[sta::worst_slack -min] < $hold_floor} {
            replace_cell $name $master
            puts "eco: $name keeps $master, its twin breaks hold"
            continue
        }
        dict set swaps $name $twin
        puts "eco: $name $master -> $twin for setup"
    }
    puts [format "eco: setup pass %d, setup %.1f ps, hold %.1f ps, %d cells for setup" $pass \
        [sta::worst_slack -max] [sta::worst_slack -min] [expr {[dict size $swaps] - $slew_swaps}]]
    if {!$tried} break
}

slew_violators after

# Write the choice
set channel [open $build/6_5_eco_swaps.txt w]
dict for {name master} $swaps {
    puts $channel "$name $master"
}
close $channel
puts "eco: [dict size $swaps] cells to swap to SLVT"
