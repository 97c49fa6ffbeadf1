# LDS top scan chains

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON)/scan_stitch.tcl

read_views {slow fast}
read_db [require_file $build/4_place.odb]
set_kit_parasitics
set_dont_use $kit_dont_use
set block [ord::get_db_block]
step_time read

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            error "clock of [$inst getName] passes through [[$inst getMaster] getName]"
        }
    }
    error "clock path too deep at [[$iterm getInst] getName]"
}

# Sort the scan flops by clock domain
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port [$inst getName]
}
dict for {port names} $domains {
    puts "scan: [llength $names] flops on $port"
}

# Assign the chain ports
# The RTL joins each slice's chains to port pairs of their own, half A's on 0 to 7 and half B's on 23 to 30.
# The reg_clk flops take pair 31, which the constraints time against reg_clk, and the clk flops the other
# fifteen, taken from west to east.
set pairs {}
for {set k 8} {$k < 23} {incr k} {
    lassign [scan_port_location $block scan_in\[$k\]] x y
    lappend pairs [list $k $x]
}
set clk_ports [lmap pair [lsort -integer -index 1 $pairs] {lindex $pair 0}]
set reg_clk_ports 31
set slice_ports [dict create a 0 b 23]

# Stitch the top's own chains, one domain at a time
# The synchronizers' first stages must not end a chain.
set chains {}
foreach {domain ports} [list clk $clk_ports reg_clk $reg_clk_ports] {
    set chains [concat $chains [scan_stitch -inputs [lmap k $ports {string cat scan_in\[$k\]}] \
        -outputs [lmap k $ports {string cat scan_out\[$k\]}] -flops [dict get $domains $domain] \
        -buffer BUFx2_ASAP7_75t_L -band 3.24 -avoid_end {u_mode/u_sync_*/meta*}]]
}
step_time stitch

# Find the port behind a pin, through buffers
proc port_through_buffers {iterm direction} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach candidate [$net getITerms] {
            set inst [$candidate getInst]
            if {[[$inst getMaster] getName] ni [scan_buffer_masters]} continue
            if {$direction eq "in" && [$candidate isOutputSignal]} {
                set next [$inst findITerm A]
            }
            if {$direction eq "out" && [$candidate isInputSignal]} {
                set next [$inst findITerm Y]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Check the slices' chains against their ports
set slice_chains {}
foreach half {a b} {
    for {set slice_index 0} {$slice_index < 4} {incr slice_index} {
        set name u_slice_$half$slice_index
        set slice [$block findInst $name]
        if {$slice eq "NULL"} {
            error "no slice $name"
        }
        foreach chain {0 1} {
            set k [expr {[dict get $slice_ports $half] + 2 * $slice_index + $chain}]
            set in_port scan_in\[$k\]
            set out_port scan_out\[$k\]
            set found_in [port_through_buffers [$slice findITerm scan_in\[$chain\]] in]
            set found_out [port_through_buffers [$slice findITerm scan_out\[$chain\]] out]
            if {$found_in ne $in_port || $found_out ne $out_port} {
                error "$name chain $chain runs from '$found_in' to '$found_out', not from $in_port to $out_port"
            }
            lappend slice_chains [list $in_port $out_port $name $chain]
            puts "scan stitch: $in_port to $out_port through $name chain $chain"
        }
    }
}

# Write the chain order
# SDFH has only QN, so every stage of the top's chains inverts. A slice chain lists its slice and chain.
set listing [open $reports/scan_chains.txt w]
foreach chain $chains {
    lassign $chain in_port out_port names
    puts $listing "# $in_port to $out_port, [llength $names] flops, shift order, each stage inverting (QN to SI)"
    foreach name $names {
        puts $listing $name
    }
}
foreach chain $slice_chains {
    lassign $chain in_port out_port name index
    puts $listing "# $in_port to $out_port, slice chain"
    puts $listing "$name scan_in\[$index\] scan_out\[$index\]"
}
close $listing

# Legalize the port buffers
detailed_placement
check_legal
step_time detailed_placement

# Repair slew and capacitance on the chain nets
read_sdc_strict $::env(PROJECT)/constraints/lds_shift.sdc
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 1 [get_ports scan_en]
detailed_placement
check_legal
global_connect
check_supplies {VDD VSS}
step_time repair_design

# Report shift timing with ideal clocks
open_clock_gates_in_shift scan_en
check_constraints
estimate_parasitics -placement
puts "timing: scan shift, stitched, ideal clocks"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/4_1_scan.odb
step_time write
