# Detailed routing in rounds

# Count a router report's markers, with the nets and cells named at them
proc route_markers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set insts {}
    foreach line [split $text \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {-> net} [regexp -all -inline {net:(\S+)} $line] {
            lappend nets $net
        }
        foreach {-> inst} [regexp -all -inline {inst:(\S+)} $line] {
            lappend insts $inst
        }
    }
    return [list [regexp -all -line {^violation type} $text] [lsort -unique $nets] [lsort -unique $insts]]
}

# Find a net or an instance by a name that the router may have escaped
proc route_find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {\\ {}} $name]]
    }
    return $object
}

# Route in rounds of 24 iterations (ROUTE_ITERATIONS), and return the markers left
# A marker that the router cannot clear in its first rounds can hold each later round for ten minutes or
# more, so each round stops after 24 iterations. The nets at any marker left then lose their wires, and a
# cell at a marker moves two microns west with its nets rerouted globally, before the next round. A flop's
# pin beside an SRAM's M4 supply shape kept one net's marker through every reroute on its own.
proc route_rounds {stage {mending 2} {first 1}} {
    set report $::reports/${stage}_drc.rpt
    set route [list detailed_route -output_drc $report -output_maze $::build/logs/${stage}_maze.log \
        -droute_end_iter [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 24}] -verbose 1]
    if {$first} {
        {*}$route
        step_time detailed_route
    }
    lassign [route_markers $report] marker_count nets insts
    for {set round 1} {$round <= $mending && $marker_count} {incr round} {
        set dirty {}
        foreach name $nets {
            set net [route_find Net $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend dirty $net
            }
        }
        set moved 0
        if {[llength $insts]} {
            global_route -start_incremental
            foreach name $insts {
                set inst [route_find Inst $name]
                if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED}} continue
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x - 2000}] $y
                incr moved
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend dirty $net
                    }
                }
            }
            detailed_placement
            check_legal
            global_route -end_incremental
        }
        set cleared 0
        foreach net [lsort -unique $dirty] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "route: $marker_count markers, $moved cells moved and wires of $cleared nets removed for round $round"
        {*}$route
        step_time detailed_route_round_$round
        lassign [route_markers $report] marker_count nets insts
    }
    return $marker_count
}
