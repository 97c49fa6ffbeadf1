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

# Swap each violating net's driver to its SLVT twin
# A twin has the same footprint and pins, so the routes stand as they are, and the stronger drive takes the
# few picoseconds that the re-route left over the limit.
# Choose each violating net's driver for its SLVT twin
# A twin has the same footprint and pins, so the routes stand as they are, and the stronger drive takes the
# few picoseconds that the re-route left over the limit. The swaps are applied in a session of their own,
# because extraction drops the router's patches from the database held here.
set swaps [dict create]
foreach pin_name $violators {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} continue
        if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
        dict set swaps [$inst getName] ${stem}SL
        puts "eco: [$inst getName] $name -> ${stem}SL"
    }
}
set channel [open $build/6_5_eco_swaps.txt w]
dict for {name master} $swaps {
    puts $channel "$name $master"
}
close $channel
puts "eco: [dict size $swaps] drivers to swap to SLVT"
