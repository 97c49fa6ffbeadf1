# Bank slice B0 Vt swaps, applied

source $::env(COMMON)/setup.tcl
source $::env(COMMON)/checks.tcl

set build $::env(BUILD)

# Read the ECO's routed design and the chosen swaps
read_db [require_file $build/6_4_eco.odb]
set block [ord::get_db_block]
set channel [open [require_file $build/6_5_eco_swaps.txt]]
set swaps [split [string trim [read $channel]] "\n"]
close $channel

# Swap each cell to its twin
foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "no cell $name or master $master_name"
    }
    $inst swapMaster $master
    puts "eco: $name -> $master_name"
}
puts "eco: [llength $swaps] cells swapped"
check_legal
write_db $build/6_5_eco.odb
