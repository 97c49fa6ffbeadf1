# Balance the top's clock tree at its leaves
#
# The tree builder balances gated against free branches coarsely. On run P14 the leaves of clk were
# clocked from 519.7 to 682.0 ps at the slow corner (registers' mean 592.6 ps), the front ends' ungated
# registers at about 630 ps among the latest, so that their port inputs, whose budgets count from the mean
# arrival, needed about 100 ps of delay at the fast corner, which cost 2.5 times as much at the slow one.
# On P14's tree, balancing to the 97th percentile (641.2 ps) added 1,950 buffers in six passes; run P15
# then ended the tree stage at -61.1 ps of setup against P14's -116.1 ps, with hold met, but read -240.4 ps
# on its global route against P14's -149.0 ps, the routed clock nets putting the slices' clock pins up to
# 70 ps apart; the flow leaves it off by default (CLOCK_BALANCE_PERCENTILE=0). Here each leaf net of the tree (a net that clocks only registers, or a slice's clock
# pin) whose registers arrive well before the latest leaves gets a buffer after its driver, pass by pass,
# until it is within the tolerance of the target. The target is a high percentile of the registers'
# arrivals before any buffer is added, so that a few late outliers don't set it.

# The arrival of each leaf net at the slow corner, as {net {arrival pins}}: the mean late arrival of its
# registers' clock pins, a slice's clock pin counting with the view's insertion delay inside the slice
proc leaf_arrivals {clock inside} {
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {[get_property $cell ref_name] eq "lds_slice"} {
            set arrival [expr {$arrival + $inside}]
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend leaves $net $arrival
    }
    # A net that also clocks a clock gate or a buffer is no leaf
    set result [dict create]
    dict for {net arrivals} $leaves {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        if {[llength $loads] != [llength $arrivals]} continue
        set total 0.0
        foreach value $arrivals {
            set total [expr {$total + $value}]
        }
        dict set result $net [list [expr {$total / [llength $arrivals]}] [llength $arrivals]]
    }
    return $result
}

# Add buffers to the early leaves of clk, at most passes per leaf. Returns the number of buffers added.
# percentile: the share of registers (0 to 1) clocked at or before the target; tolerance in ps.
proc balance_clock_leaves {clock buffer_cell percentile tolerance passes} {
    set inside [slice_insertion slow max]
    set added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set leaves [leaf_arrivals $clock $inside]
        # The target, set in the first pass: the arrival below which the given share of the registers lie
        set weighted {}
        dict for {net entry} $leaves {
            lassign $entry arrival count
            lappend weighted [list $arrival $count]
        }
        set weighted [lsort -real -index 0 $weighted]
        set total 0
        foreach entry $weighted {
            incr total [lindex $entry 1]
        }
        if {$pass == 1} {
            set seen 0
            set target [lindex $weighted end 0]
            foreach entry $weighted {
                incr seen [lindex $entry 1]
                if {$seen >= $percentile * $total} {
                    set target [lindex $entry 0]
                    break
                }
            }
        }
        set early {}
        dict for {net entry} $leaves {
            lassign $entry arrival count
            if {$arrival < $target - $tolerance} {
                lappend early $net
            }
        }
        puts [format "balance: pass %d, %d leaves of %d registers, target %.1f ps, first %.1f ps, %d leaves early" \
            $pass [dict size $leaves] $total $target [lindex $weighted 0 0] [llength $early]]
        if {![llength $early]} break
        foreach net $early {
            set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
            if {![llength $driver]} continue
            lassign [sta::pin_location [lindex $driver 0]] x y
            insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] \
                -location [list [expr {1e6 * $x}] [expr {1e6 * $y}]] -buffer_name clock_balance -net_name clock_balance_net
            incr added
        }
    }
    puts "balance: $added buffers added"
    return $added
}
