# Flat timing of the LDS top and its slices

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_netlist [setting FLAT_TOP_NETLIST $project/build/lds/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $project/build/lds_slice/final.v]
set slice_spef [setting FLAT_SLICE_SPEF $project/build/lds_slice/final_$corner.spef]
set top_spef [setting FLAT_TOP_SPEF none]
set sdc_file [setting FLAT_SDC $project/constraints/lds_$mode.sdc]
set unannotated_max [setting FLAT_UNANNOTATED_MAX 10]
set path_count [setting FLAT_PATHS 5]
set reports [setting FLAT_REPORTS $project/build/flat_timing/${mode}_$corner]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set slices {u_slice_a0 u_slice_a1 u_slice_a2 u_slice_a3 u_slice_b0 u_slice_b1 u_slice_b2 u_slice_b3}
set scene "$mode $corner"
set failures 0

proc verdict {passed label detail} {
    if {$passed} {
        puts "PASS $label $::scene: $detail"
    } else {
        puts "FAIL $label $::scene: $detail"
        incr ::failures
    }
}

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Whether a driver (a port or an instance pin) has a load on its net: an instance input or an output port
# A port's net carries the port's name in the netlist.
proc driver_has_loads {driver} {
    if {[llength [get_ports -quiet $driver]] > 0} {
        set nets [get_nets -quiet $driver]
    } else {
        set nets [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    }
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] in {input inout}} {
                return 1
            }
        }
        set net_port [get_ports -quiet [get_full_name $net]]
        if {[llength $net_port] > 0 && [get_property $net_port direction] in {output inout}} {
            return 1
        }
    }
    return 0
}

proc slice_of {name} {
    foreach slice $::slices {
        if {[string match $slice/* $name]} {
            return $slice
        }
    }
    return top
}

proc capture {command file} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set log [sta::redirect_string_end]
    set channel [open $file w]
    puts -nonewline $channel $log
    close $channel
    if {$failed} {
        error $result
    }
    return [list $result $log]
}

if {[catch {
    puts "flat: $scene, top $top_netlist, slice $slice_netlist"
    file mkdir $reports
    set start [clock milliseconds]

    # Check the inputs
    if {$mode ni {func shift} || $corner ni {slow fast}} {
        error "mode $mode or corner $corner unknown: use func or shift, slow or fast"
    }
    set inputs [list $top_netlist $slice_netlist $sdc_file]
    foreach spef [list $slice_spef $top_spef] {
        if {$spef ne "none"} {
            lappend inputs $spef
        }
    }
    foreach path $inputs {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }

    # Read the kit's cells and the SRAM at one corner
    # The platform's message suppressions are written for openroad.
    if {[info commands suppress_message] eq ""} {
        proc suppress_message {tool id} {
            suppress_msg $id
        }
    }
    source $project/flow/common/setup.tcl
    source $project/flow/common/checks.tcl
    read_kit_corners [list $corner] [list [require_file $kit_dir/lib/NLDM/fakeram7_256x32.lib]]

    # Link the top with the slice's netlist
    read_verilog $top_netlist
    read_verilog $slice_netlist
    lassign [capture {link_design -no_black_boxes lds} $reports/link.log] result log
    puts -nonewline $log
    if {![sta::network_is_linked]} {
        set unknown [regexp -all -inline -line {^Warning.* not found .*$} $log]
        error "lds not linked, [llength $unknown] instances without a module or cell: [lindex $unknown 0]"
    }
    puts "flat: read and linked at [elapsed]"

    # Check that every leaf has a cell and every slice its gates
    set unlinked {}
    set leaves 0
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        incr leaves
        if {[get_property $cell liberty_cell] in {"" NULL}} {
            lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    foreach name [lrange $unlinked 0 4] {
        puts "flat: unlinked $name"
    }
    verdict [expr {![llength $unlinked]}] linked "[llength $unlinked] of $leaves leaf instances without a Liberty cell"
    set missing {}
    foreach slice $slices {
        set cell [get_cells -quiet $slice]
        if {![llength $cell] || [get_property $cell ref_name] ne "lds_slice" || ![get_property $cell is_hierarchical]
                || ![llength [get_cells -quiet $slice/*]]} {
            lappend missing $slice
        }
    }
    set linked [expr {[llength $slices] - [llength $missing]}]
    verdict [expr {![llength $missing]}] slices \
        "$linked of [llength $slices] linked as gates, missing: [expr {[llength $missing] ? $missing : "none"}]"

    # Read the mode's constraints with propagated clocks
    # The SDC sets port loads, which OpenSTA takes in only when the SPEF is read after them.
    set ::clock_tree_built 1
    lassign [capture {read_sdc $sdc_file} $reports/sdc.log] result log
    puts -nonewline $log
    set warnings [regexp -all -inline -line -nocase {^.*(warning|error).*$} $log]
    verdict [expr {![llength $warnings]}] sdc "[file tail $sdc_file], [llength $warnings] warnings"
    if {$mode eq "shift"} {
        open_clock_gates_in_shift scan_en
    }
    set_propagated_clock [all_clocks]

    # Silence the common-period warning of every report
    # clk and reg_clk are asynchronous, and the SDC bounds their crossings with set_max_delay.
    suppress_msg 1010

    # Annotate the top, then each slice
    # A slice's SPEF adds its part of each net that crosses its edge to the top net's parasitics, and
    # the top's SPEF would replace them, so it is read first.
    if {$top_spef ne "none"} {
        read_spef $top_spef
    }
    if {$slice_spef ne "none"} {
        foreach slice $slices {
            read_spef -path $slice $slice_spef
        }
    }
    puts "flat: constraints and parasitics read at [elapsed]"

    # Count the drivers left without parasitics, in each slice and at the top
    # A driver is listed with one space ahead, and each of a partly annotated driver's bare loads with two.
    # A slice driver counts against its slice when it has no parasitics or lacks loads in the same slice.
    # Its loads outside belong to the top's nets.
    lassign [capture {report_parasitic_annotation -report_unannotated} $reports/annotation.rpt] result log
    set bare [dict create top {}]
    foreach slice $slices {
        dict set bare $slice {}
    }
    set section none
    set driver {}
    foreach line [split $log \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set section [expr {$partial ne "" ? "partial" : "bare"}]
        } elseif {[regexp {^ (\S+)\s*$} $line -> driver]} {
            if {$section eq "bare"} {
                dict lappend bare [slice_of $driver] $driver
            } elseif {[slice_of $driver] eq "top"} {
                dict lappend bare top $driver
            }
        } elseif {[regexp {^  (\S+)\s*$} $line -> load] && $section eq "partial" && [slice_of $driver] ne "top"} {
            set owner [expr {[slice_of $load] eq [slice_of $driver] ? [slice_of $driver] : "top"}]
            if {[lsearch -exact [dict get $bare $owner] $driver] < 0} {
                dict lappend bare $owner $driver
            }
        }
    }
    # A top driver whose net has no load has no wire to extract: an input port that the design leaves
    # unread (listed under [[allow]] in the sign-off configuration) is named in a note and not counted.
    set loaded {}
    set unloaded {}
    foreach driver [dict get $bare top] {
        if {[driver_has_loads $driver]} {
            lappend loaded $driver
        } else {
            lappend unloaded $driver
        }
    }
    dict set bare top $loaded
    if {[llength $unloaded] > 0} {
        puts "note: [llength $unloaded] top drivers without parasitics have no load and are not counted: [lrange $unloaded 0 9][expr {[llength $unloaded] > 10 ? " ..." : ""}]"
    }
    set bare [dict map {owner drivers} $bare {llength $drivers}]
    set slice_bare [tcl::mathfunc::max {*}[lmap slice $slices {dict get $bare $slice}]]
    verdict [expr {$slice_bare <= $unannotated_max}] "slice parasitics" \
        "at most $slice_bare unannotated drivers in a slice, limit $unannotated_max"
    if {$top_spef ne "none"} {
        verdict [expr {[dict get $bare top] <= $unannotated_max}] "top parasitics" \
            "[dict get $bare top] unannotated drivers, limit $unannotated_max"
    } else {
        puts "note: top nets are unextracted ([dict get $bare top] drivers), so their wires count as pin loads alone"
        puts "note: these figures leave out the top's wires and are not of sign-off accuracy"
    }

    # Check for unclocked registers, unconstrained endpoints and loops
    lassign [capture {check_setup -verbose} $reports/check_setup.rpt] clean log
    set problems [regexp -all -inline -line {^Warning.*$} $log]
    foreach problem [lrange $problems 0 4] {
        puts "flat: $problem"
    }
    verdict [expr {$clean && [string trim $log] eq ""}] constraints "check_setup gave [llength $problems] warnings"

    # Sort each endpoint's worst path by where it starts and ends
    # Inputs of a slice go straight to its input registers, so the paths that cross its edge are mostly
    # the worst at their endpoints, and one search of every endpoint's worst path finds them. A filtered
    # search for each kind took minutes.
    set kinds {top "top to slice" "slice to top" "slice to slice" "inside a slice"}
    set worst [dict create]
    foreach delay {max min} check {setup hold} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                       -sort_by_slack]
        puts "flat: $scene $check, [llength $paths] endpoints timed at [elapsed]"
        puts [format "flat: %-5s %9s  %-60s %s" $check slack startpoint endpoint]
        foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
            puts [format "flat: %-5s %9.1f  %-60s %s" $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        # Keep names and figures alone, since a later report frees the paths
        set first [dict create]
        foreach path $paths {
            set endpoint [get_property $path endpoint]
            set figures [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                             [get_full_name $endpoint] $endpoint]
            set from [slice_of [lindex $figures 1]]
            set to [slice_of [lindex $figures 2]]
            if {$from eq "top"} {
                set kind [expr {$to eq "top" ? "top" : "top to slice"}]
            } elseif {$to eq "top"} {
                set kind "slice to top"
            } else {
                set kind [expr {$from eq $to ? "inside a slice" : "slice to slice"}]
            }
            if {![dict size $first]} {
                dict set worst $check $figures
            }
            if {![dict exists $first $kind]} {
                dict set first $kind $figures
                if {[dict size $first] == [llength $kinds]} {
                    break
                }
            }
        }
        report_checks -path_delay $delay -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
            > $reports/$check.rpt
        foreach kind $kinds {
            if {![dict exists $first $kind]} {
                puts "flat: $scene $kind no $check path"
                continue
            }
            lassign [dict get $first $kind] slack from to endpoint
            puts [format "flat: %s %s worst %s slack %.1f ps, %s to %s" $scene $kind $check $slack $from $to]
            report_checks -path_delay $delay -to $endpoint -format full_clock_expanded \
                -fields {fanout capacitance slew} -digits 1 > $reports/${check}_[string map {" " _} $kind].rpt
        }
    }

    # Compare the clock insertion delay at the slices' registers and SRAMs with the top's
    # Every clock rises at 0 with no source latency, so the late arrival at a clock pin is its insertion delay.
    set clocked [dict create]
    set srams [get_pins -quiet -of_objects [get_cells -quiet [lmap slice $slices {string cat $slice/*}] \
                                                -filter "ref_name==fakeram7_256x32"] -filter "lib_pin_name==clk"]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set latency [dict create]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            dict lappend latency [slice_of [get_full_name $pin]] [get_property $pin arrival_max_rise]
        }
        foreach pin $srams {
            if {$clock_name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
                dict lappend latency SRAMs [get_property $pin arrival_max_rise]
            }
        }
        if {![dict size $latency]} {
            continue
        }
        puts [format "flat: %-8s %-10s %6s %8s %8s %8s %8s" clock registers count mean least greatest "to top"]
        set top_mean {}
        foreach group [concat top $slices SRAMs] {
            if {![dict exists $latency $group]} {
                continue
            }
            set values [dict get $latency $group]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set gap ""
            if {$group eq "top"} {
                set top_mean $mean
            } elseif {$top_mean ne ""} {
                set gap [format %+.1f [expr {$mean - $top_mean}]]
            }
            dict set clocked $clock_name $group [llength $values]
            puts [format "flat: %-8s %-10s %6d %8.1f %8.1f %8.1f %8s" $clock_name $group [llength $values] $mean \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $gap]
        }
    }
    puts "flat: clocks measured at [elapsed]"

    # Check that the slices have their registers clocked alike
    set counts {}
    foreach slice $slices {
        set count 0
        dict for {clock_name groups} $clocked {
            if {[dict exists $groups $slice]} {
                incr count [dict get $groups $slice]
            }
        }
        lappend counts $count
    }
    set expected [tcl::mathfunc::max {*}$counts]
    verdict [expr {$expected > 0 && [tcl::mathfunc::min {*}$counts] == $expected}] "slice clocks" \
        "clocked registers per slice [join $counts {, }]"

    # Judge setup at the slow corner and hold at the fast one
    set check [dict get {slow setup fast hold} $corner]
    if {[dict exists $worst $check]} {
        lassign [dict get $worst $check] slack from to
        verdict [expr {$slack >= 0}] $check [format "worst slack %.1f ps, %s to %s" $slack $from $to]
    } else {
        verdict 0 $check "no path timed"
    }
    puts "flat: $scene done at [elapsed], $failures failed"
} message]} {
    puts "FAIL flat timing $scene: $message"
    exit 1
}
exit [expr {$failures > 0}]
