# Clock slew repair by driver sizing
#
# The tree is built on placement wires, and the global route can lengthen its nets. On run P14 the leaf buffer
# that drives half B's four slice clock buffers (a BUFx8 in the corridor) saw 26.6 fF on placement wires and
# 60.4 fF on the global route, which gave 106.5 ps of slew at the slice buffers' inputs and put half B's
# slice pins 65 ps after half A's at the slow corner. repair_design leaves clock nets alone. Here the clock
# network is traced from the clock ports through buffers, inverters and clock gates, and the driver of each
# net whose worst load slew exceeds the limit is sized up one step, round by round; a net whose driver is at
# the top of its ladder is split once by a buffer at its loads' centre.

set clock_buffer_count 0

# Insert a buffer of the given master ahead of the given load iterms, at x y in DBU, in the database
# insert_buffer stops on global-route parasitics (EST-0104), so the buffer and its net are made here.
proc insert_clock_buffer {loads master_name prefix x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set net [[lindex $loads 0] getNet]
    set index [incr ::clock_buffer_count]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${prefix}_$index]
    $new_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    return $buffer
}

# Sizing ladders of the clock drivers
set clock_driver_ladders {
    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

# The clock network's drivers, each as {port NAME} or {pin PIN}, from the given clock ports
proc clock_network_drivers {ports} {
    set drivers {}
    set queue [lmap port $ports {list port $port}]
    set seen [dict create]
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign $driver kind object
        set name [expr {$kind eq "port" ? $object : [get_full_name $object]}]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend drivers $driver
        foreach load [clock_driver_loads $driver] {
            set cell [get_cells -of_objects $load]
            set ref [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|CKINV|HB)} $ref] || ([string match ICG* $ref] && \
                    [get_property $load lib_pin_name] eq "CLK")} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [list pin $output]
                }
            }
        }
    }
    return $drivers
}

# The input pins that a driver's net reaches (a port's net is found by name in the database)
proc clock_driver_loads {driver} {
    lassign $driver kind object
    if {$kind eq "port"} {
        set bterm [[ord::get_db_block] findBTerm $object]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return {}
        }
        set net [get_nets -quiet [[$bterm getNet] getName]]
    } else {
        set net [get_nets -quiet -of_objects $object]
    }
    if {![llength $net]} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Worst slew in ps at any load of a driver's net
proc clock_net_worst_slew {driver} {
    set worst 0.0
    foreach load [clock_driver_loads $driver] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $load $property]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Size up the drivers of clock nets over limit_ps, for up to rounds rounds. Returns the number of resizes.
# reestimate is the command that brings the parasitics up to date after a round.
proc repair_clock_slew {ports limit_ps rounds reestimate {split_nets 1}} {
    set resized 0
    set split [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set over 0
        set worst 0.0
        set changed 0
        set stuck 0
        set to_split {}
        foreach driver [clock_network_drivers $ports] {
            set slew [clock_net_worst_slew $driver]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $limit_ps} continue
            incr over
            lassign $driver kind object
            if {$kind eq "port"} {
                incr stuck
                continue
            }
            set cell [get_cells -of_objects $object]
            set ref [get_property $cell ref_name]
            set next ""
            foreach ladder $::clock_driver_ladders {
                set index [lsearch -exact $ladder $ref]
                if {$index >= 0 && $index + 1 < [llength $ladder]} {
                    set next [lindex $ladder [expr {$index + 1}]]
                }
            }
            if {$next eq ""} {
                # At the top of its ladder the net is split once, after the round's sizing
                set net_name [get_full_name [get_nets -of_objects $object]]
                if {![dict exists $split $net_name]} {
                    lappend to_split $driver
                } else {
                    incr stuck
                }
                continue
            }
            # Swapped in the database: after replace_cell, repair_design stopped with EST-0104 on the routes
            # The driver is held in place (FIRM), so that legalization moves its neighbours and its nets keep
            # their routes
            set inst [sta::sta_to_db_inst $cell]
            $inst swapMaster [[ord::get_db] findMaster $next]
            $inst setPlacementStatus FIRM
            incr changed
        }
        # A split buffer at the net's loads' centre drives them, in a round without sizing
        if {!$changed && $split_nets} {
            foreach driver $to_split {
                lassign $driver kind object
                set net [[sta::sta_to_db_pin $object] getNet]
                dict set split [$net getName] 1
                set loads {}
                set xs {}
                set ys {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    lappend loads $load
                    lassign [$load getAvgXY] ok x y
                    lappend xs $x
                    lappend ys $y
                }
                if {![llength $loads]} continue
                insert_clock_buffer $loads BUFx12_ASAP7_75t_L clock_slew_split \
                    [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                incr changed
            }
        } else {
            incr stuck [llength $to_split]
        }
        puts [format "clock slew: round %d, %d nets over %.0f ps (worst %.1f ps), %d drivers sized up or nets split, %d left" \
            $round $over $limit_ps $worst $changed $stuck]
        incr resized $changed
        if {!$changed} break
        eval $reestimate
    }
    return $resized
}

# Bring each slice's clock back to the top registers' mean arrival at the slow corner
# Sizing the clock drivers shortens some branches more than others: on run P14's global route it took half B's
# slice pins from 489 to 384 ps while the top registers' mean moved from 655.5 to 650.1 ps, and the far
# crossbar's paths into half B's slices lost 55 ps of setup. The slices were balanced to that mean by the tree
# builder, and the port budgets count from it. A slice clocked more than tolerance_ps before the mean gets a
# buffer ahead of its own clock buffer, pass by pass. Returns the number of buffers added.
proc balance_slice_clocks {buffer_cell tolerance_ps passes reestimate} {
    set inside [slice_insertion slow max]
    set added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "lds_slice"} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} {
            error "balance: no top registers on clk"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        set early {}
        set line {}
        foreach cell [get_cells -filter "ref_name == lds_slice" *] {
            set name [get_full_name $cell]
            set total [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $inside}]
            lappend line [format "%s %.1f" $name $total]
            if {$total < $mean - $tolerance_ps} {
                lappend early $name
            }
        }
        puts [format "balance: pass %d, top registers' mean %.1f ps; slices %s; %d early" $pass $mean \
            [join $line {, }] [llength $early]]
        if {![llength $early]} break
        foreach name $early {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
            set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            set load [sta::sta_to_db_pin [lindex $input 0]]
            lassign [[$load getInst] getLocation] x y
            insert_clock_buffer [list $load] $buffer_cell slice_clock_delay $x $y
            incr added
        }
        eval $reestimate
    }
    puts "balance: $added buffers ahead of the slices' clock buffers"
    return $added
}
