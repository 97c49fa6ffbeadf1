# ECO allowance check

# Compare an ECO's database with its start: B0 may add or resize 3% of the start's cells, remove none and
# move none more than 2 um. ECO_START and ECO_FINAL name the databases.
set start_path $::env(ECO_START)
set final_path $::env(ECO_FINAL)
set change_pct 3.0
set move_um 2.0

# Read a database's cells: master and place of every cell that is not fill or a tap
proc read_cells {path} {
    if {![file exists $path]} {
        puts "FAIL eco allowance: no database $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    set units [[$db getTech] getDbUnitsPerMicron]
    odb::dbDatabase_destroy $db
    return [list $cells $units]
}

puts "eco allowance: reading $start_path"
lassign [read_cells $start_path] start units
puts "eco allowance: reading $final_path"
lassign [read_cells $final_path] final final_units

# Count added, resized, removed and moved cells
set added 0
set resized 0
set removed 0
set worst_move 0.0
set worst_cell ""
dict for {name record} $start {
    if {![dict exists $final $name]} {
        incr removed
        continue
    }
    lassign $record master x0 y0
    lassign [dict get $final $name] new_master x1 y1
    if {$master ne $new_master} {
        incr resized
    }
    set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
    if {$move > $worst_move} {
        set worst_move $move
        set worst_cell $name
    }
}
dict for {name record} $final {
    if {![dict exists $start $name]} {
        incr added
    }
}
set limit [expr {int($change_pct / 100.0 * [dict size $start])}]
set share [expr {100.0 * ($added + $resized) / [dict size $start]}]
puts [format "eco allowance: %d start cells, %d added, %d resized (%.2f%%, at most %d), %d removed" \
    [dict size $start] $added $resized $share $limit $removed]
puts [format "eco allowance: largest move %.3f um (%s), at most %.1f um" $worst_move $worst_cell $move_um]

# Judge
set failed 0
if {$units != $final_units} {
    puts "FAIL eco allowance: the databases have different units"
    set failed 1
}
if {$added + $resized > $limit} {
    puts "FAIL eco changes: [expr {$added + $resized}] cells added or resized, at most $limit"
    set failed 1
}
if {$removed} {
    puts "FAIL eco removals: $removed cells of the start removed"
    set failed 1
}
if {$worst_move > $move_um} {
    puts [format "FAIL eco moves: %s moved %.3f um" $worst_cell $worst_move]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS eco allowance"
