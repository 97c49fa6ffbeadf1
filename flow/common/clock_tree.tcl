# Clock tree helpers

# Disconnect one pin of every instance of the named masters, and return each as {instance pin net}
proc detach_macro_clocks {masters pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no connected pin $pin"
        }
        lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
    puts "clock: detached $pin of [llength $detached] macros"
    return $detached
}

# Hang each detached pin on the tree beside a clock gate: a chain of buffers by the pin, the first
# driven from the net on the nearest gate's clock input and the last driving the pin. The macro is then
# clocked where the gated registers' branches leave the tree, a gate and a subtree ahead of those
# registers, which favours the read path out of the macro and hold at its inputs. Returns the new
# buffers, which the caller legalizes.
proc hang_macro_clocks {detached gate_master gate_pin buffer_masters} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_cells {}
    foreach buffer_master $buffer_masters {
        set buffer_cell [$db findMaster $buffer_master]
        if {$buffer_cell eq "NULL"} {
            error "clock: no buffer cell $buffer_master"
        }
        lappend buffer_cells $buffer_cell
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $gate_master && [[$inst findITerm $gate_pin] getNet] ne "NULL"} {
            lappend gates $inst
        }
    }
    if {![llength $gates]} {
        error "clock: no connected $gate_master"
    }

    set buffers {}
    foreach entry $detached {
        lassign $entry inst_name pin
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "clock: $inst_name/$pin has no shape"
        }

        # Find the nearest gate
        set best {}
        set best_distance {}
        foreach gate $gates {
            lassign [$gate getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $gate
                set best_distance $distance
            }
        }
        set parent [[$best findITerm $gate_pin] getNet]

        # Line the chain up one micron off the macro's edge, on the pin's side, the last buffer nearest
        set box [$inst getBBox]
        set left [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
        set x [expr {$left ? [$box xMin] - $dbu : [$box xMax] + $dbu}]
        set base [regsub -all {[^A-Za-z0-9]+} $inst_name _]
        set stages [llength $buffer_cells]
        set input $parent
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer_cell [lindex $buffer_cells $stage]
            set suffix [expr {$stage == $stages - 1 ? "" : "_$stage"}]
            set buffer [odb::dbInst_create $block $buffer_cell ${base}clock_buffer$suffix]
            set offset [expr {($stages - 1 - $stage) * 2 * [$buffer_cell getWidth]}]
            set buffer_x [expr {$left ? $x - $offset - [$buffer_cell getWidth] : $x + $offset}]
            $buffer setLocation $buffer_x [expr {min($pin_y, [$box yMax] - [$buffer_cell getHeight])}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${base}clock$suffix]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $net
            set input $net
            lappend buffers $buffer
        }
        $iterm connect $input
        puts "clock: $inst_name/$pin from [$parent getName] through [join $buffer_masters { and }], beside [$best getName] ([format %.1f [expr {double($best_distance) / $dbu}]] um)"
    }
    return $buffers
}

# Put a buffer of the given master at a clock port, inside the core beside the port's pin, and move every
# load of the port's net onto the buffer's output. The port's net then carries only the pin, a short wire
# and the buffer's input, whatever the tree's root buffers weigh and wherever they stand. Returns the
# buffer, which the caller legalizes.
proc buffer_clock_port {port_name master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock: no buffer cell $master_name"
    }
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock: no connected port $port_name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} {
        error "clock: port $port_name drives nothing"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        error "clock: port $port_name has no placed pin"
    }

    # Stand the buffer on the core's edge nearest the pin, its input towards the pin
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]

    set buffer [odb::dbInst_create $block $master ${port_name}_port_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${port_name}_port]
    $out setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    puts "clock: port $port_name buffered by $master_name at ([format %.3f [expr {double($x) / [$block getDbUnitsPerMicron]}]],\
        [format %.3f [expr {double($y) / [$block getDbUnitsPerMicron]}]]), [llength $loads] loads moved to [$out getName]"
    return $buffer
}
