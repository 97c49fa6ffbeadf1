# Own check of clock-path slew against the SDC's limit, at the slow corner on routed parasitics
#
# The SDC's 'set_max_transition -clock_path' limit is not reported by OpenSTA's report_check_types, so
# this check measures it itself: every pin and port on a clock net of the routed database (the tree's nets, gated
# clock nets and the SRAMs' clock nets) is read at the slow corner with the SPEF of that corner, and
# the check fails on any pin whose slew exceeds the limit, on a missing input, or on a clock network of
# no pins.
#
# CLOCK_SLEW_DB     routed database
# CLOCK_SLEW_SPEF   its slow-corner SPEF
# CLOCK_SLEW_SDC    the SDC that sets the limit (ps)
# CLOCK_SLEW_LIBS   macro Liberty files, space-separated (optional)

if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source [file join [file dirname [info script]] .. flow common setup.tcl]

proc fail {message} {
    puts "FAIL clock_slew: $message"
    exit 1
}

foreach name {CLOCK_SLEW_DB CLOCK_SLEW_SPEF CLOCK_SLEW_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "no input $name"
    }
}
set sdc $::env(CLOCK_SLEW_SDC)
set text [read [set channel [open $sdc]]]
close $channel
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
    fail "$sdc sets no clock-path transition limit"
}

read_db $::env(CLOCK_SLEW_DB)
set libs [expr {[info exists ::env(CLOCK_SLEW_LIBS)] ? $::env(CLOCK_SLEW_LIBS) : ""}]
read_kit_corners {slow} $libs
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(CLOCK_SLEW_SPEF)

# The pins and ports of the clock nets: every net that the tree builder, the flow or its repairs marked CLOCK
set pins {}
set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    foreach bterm [$net getBTerms] {
        set port [get_ports -quiet [$bterm getName]]
        if {[llength $port]} {
            lappend pins $port
        }
    }
}
if {![llength $pins]} {
    fail "no pins on clock nets"
}

set over {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        fail "no slew at [get_full_name $pin]"
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
set over [lsort -real -decreasing -index 1 $over]
puts "clock_slew: [llength $pins] pins on $nets clock nets, limit $limit ps from [file tail $sdc]"
foreach entry [lrange $over 0 9] {
    puts [format "clock_slew: over %s %.1f ps" {*}$entry]
}
if {[llength $over]} {
    fail "[llength $over] pins over $limit ps, worst [format %.1f [lindex $over 0 1]] ps"
}
set all {}
foreach pin $pins {
    lappend all [list [get_full_name $pin] [get_property $pin slew_max]]
}
set all [lsort -real -decreasing -index 1 $all]
foreach entry [lrange $all 0 4] {
    puts [format "clock_slew: %s %.1f ps" {*}$entry]
}
puts [format "PASS clock_slew: worst %.1f ps, limit %s ps" [lindex $all 0 1] $limit]
