# LDS top floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON)/scan_swap.tcl
source $::env(FLOW_DIR)/pins.tcl

# Read the netlist
read_kit_lefs [list $sram_lef [require_file $::env(SLICE_LEF)]]
read_views
read_verilog [require_file $build/1_synth.v]
link_design lds
read_sdc_strict $func_sdc
check_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set site_w 0.054
set row_h 0.270
proc snap {value pitch {mode round}} {
    return [expr {[tcl::mathfunc::$mode [expr {$value / $pitch}]] * $pitch}]
}
proc um {value} { return [format %.3f $value] }

# Swap the flops for their scan twins
# The swap comes first, so that the strips are sized for the scan flops. Each SI gets its own tie cell
# once the cells have places.
set flops [scan_swap scan_en TIELOx1_ASAP7_75t_L]
set tie_area [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] getWidth]] * $row_h}]

# Count cells, flops and area by unit
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit top
    regexp {^([A-Za-z0-9_]+)[/.]} [$inst getName] -> unit
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict update units $unit record {
        dict incr record cells
        dict incr record flops [string match SDF* [$master getName]]
        dict set record area [expr {([dict exists $record area] ? [dict get $record area] : 0) + $area}]
    }
}
puts [format "%-18s %8s %8s %10s" unit cells flops area_um2]
dict for {unit record} $units {
    puts [format "%-18s %8d %8d %10.1f" $unit [dict get $record cells] [dict get $record flops] [dict get $record area]]
}

# Size the die from the slice outline
set slice [[ord::get_db] findMaster lds_slice]
set slice_w [ord::dbu_to_microns [$slice getWidth]]
set slice_h [ord::dbu_to_microns [$slice getHeight]]
set channel_max $::env(CHANNEL_MAX)
set spine_w [snap $::env(SPINE_WIDTH) $site_w]
set gap_w [snap $channel_max $site_w floor]
set halo $::env(MACRO_HALO)

# Size the corridor
# The corridor takes the channel limit in whole rows, so that the north row starts on a row boundary. The
# top lays its M8 straps over each slice row on that row's own M6 straps (pdn.tcl), so the straps' phase no
# longer sets the corridor. At 8.44 um, the widest that phase allowed, the corridor had about 500
# horizontal tracks for the 1,270 nets that run along it between a half's two columns.
set corridor_h [snap $channel_max $row_h floor]
set die_h [snap [expr {2 * $slice_h + $corridor_h}] $row_h ceil]

# Size the edge strips
# Each holds its core's front end, with its tie cells, at the strip utilization, in rows that stop a halo
# short of the slices.
set front_end_area 0
foreach unit {u_fe_a u_fe_b} {
    set area [expr {[dict get $units $unit area] + [dict get $units $unit flops] * $tie_area}]
    set front_end_area [expr {max($front_end_area, $area)}]
}
set strip_util $::env(STRIP_UTIL)
set strip_w [snap [expr {$front_end_area / $strip_util / ($die_h - 2 * $row_h) + $halo}] $site_w ceil]

# Keep the outline fixed at RTL freeze
# Synthesis differs slightly between machines: one gave 4,251 um2 of front end and 43.686 um strips at 50%,
# where the frozen netlist gave 43.578 um. STRIP_WIDTH holds the strips, and with them the die, at that width.
set strip_line "  strip   front end [format %.0f $front_end_area] um2 at [format %.0f [expr {100 * $strip_util}]]% over\
    [um [expr {$die_h - 2 * $row_h}]] um of rows, plus a [um $halo] um halo = [um $strip_w] um"
if {$::env(STRIP_WIDTH) > 0} {
    set derived_w $strip_w
    set strip_w [snap $::env(STRIP_WIDTH) $site_w]
    set fixed_util [expr {100 * $front_end_area / (($strip_w - $halo) * ($die_h - 2 * $row_h))}]
    set strip_line "  strip   fixed at [um $strip_w] um (STRIP_WIDTH), front end [format %.0f $front_end_area] um2 at\
        [format %.1f $fixed_util]% of its rows (derived: [um $derived_w] um)"
}

# Find a slice pin on each vertical layer
# The slices' pins lie on their own tracks, which the top shares, so one pin a layer gives the offset.
set pin_x [dict create]
foreach term [$slice getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer in {M3 M5} && ![dict exists $pin_x $layer]} {
        dict set pin_x $layer [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set track [dict create M3 {9 36} M5 {12 48}]

# Give the nearest slice origin, searching one way from x, with the pins on their tracks
# A slice with pins on both M3 and M5 has no position mirrored about y with both on their tracks, since
# the layers' track offsets differ by 3 nm. A copy mirrored so (MY, R180) is placed with its M5 pins on
# track, and the M3 pins that it leaves off track are counted.
proc slice_x {x orient direction} {
    global pin_x track slice
    set layers [dict keys $pin_x]
    if {$orient in {MY R180} && [llength $layers] > 1} {
        error "a slice mirrored about y cannot have pins on both [join $layers { and }] on track"
    }
    set start [ord::microns_to_dbu $x]
    for {set step 0} {$step < 144} {incr step} {
        set origin [expr {$start + $direction * $step}]
        set legal 1
        foreach layer $layers {
            lassign [dict get $track $layer] offset pitch
            if {$orient in {MY R180}} {
                set center [expr {$origin + [$slice getWidth] - [dict get $pin_x $layer]}]
            } else {
                set center [expr {$origin + [dict get $pin_x $layer]}]
            }
            if {($center - $offset) % $pitch} {
                set legal 0
            }
        }
        if {$legal} {
            return [ord::dbu_to_microns $origin]
        }
    }
    error "no track position for a slice in $orient near $x"
}

proc count_off_track {inst layer} {
    global track
    lassign [dict get $track $layer] offset pitch
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {[[$box getTechLayer] getName] ne $layer} continue
        set placed [$iterm getBBox]
        if {(([$placed xMin] + [$placed xMax]) / 2 - $offset) % $pitch} {
            incr count
        }
    }
    return $count
}

# Set the columns on track
# Outer columns keep at least the strip's width to the die edge, and each channel stays within its limit.
set column_x(a,outer) [slice_x $strip_w R0 1]
set column_x(a,inner) [slice_x [expr {$column_x(a,outer) + $slice_w + $gap_w}] R0 -1]
set spine_x0 [expr {$column_x(a,inner) + $slice_w}]
set column_x(b,inner) [slice_x [expr {$spine_x0 + $spine_w}] MY 1]
set spine_x1 $column_x(b,inner)
set column_x(b,outer) [slice_x [expr {$column_x(b,inner) + $slice_w + $gap_w}] MY -1]
set half_a_x0 $column_x(a,outer)
set half_b_x1 [expr {$column_x(b,outer) + $slice_w}]
set die_w [snap [expr {$half_b_x1 + $strip_w}] $site_w ceil]
set row_y(south) 0.0
set row_y(north) [expr {$slice_h + $corridor_h}]

puts "Die derivation"
puts "  slice outline           [um $slice_w] x [um $slice_h] um"
puts "  height  2 x [um $slice_h] + corridor [um $corridor_h] (whole rows, at most $channel_max),\
    in whole rows = [um $die_h] um"
puts $strip_line
puts "  columns half A at [um $column_x(a,outer)] and [um $column_x(a,inner)], half B at\
    [um $column_x(b,inner)] and [um $column_x(b,outer)] (pins on track)"
puts "  channels [um [expr {$column_x(a,inner) - $column_x(a,outer) - $slice_w}]] and\
    [um [expr {$column_x(b,outer) - $column_x(b,inner) - $slice_w}]], spine [um [expr {$spine_x1 - $spine_x0}]] um"
puts "  die     [um $die_w] x [um $die_h] um, aspect [format %.2f [expr {$die_w / $die_h}]]"

initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h" -site asap7sc7p5t

# Drop the rows along the north and south edges
# Their outer rails would lie on the die's edge, where pdngen removes the rails' vias.
set die_top [ord::microns_to_dbu $die_h]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] >= $die_top} {
        odb::dbRow_destroy $row
    }
}
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Slice sites
# The slice's bus edge is its north edge in R0. The north row is mirrored about x (MX, R180), so both rows
# face the corridor, and half B is mirrored about y (MY, R180), so that near pins face the own core.
set slice_sites {
    u_slice_a0 a outer north MX
    u_slice_a1 a outer south R0
    u_slice_a2 a inner north MX
    u_slice_a3 a inner south R0
    u_slice_b0 b outer north R180
    u_slice_b1 b outer south MY
    u_slice_b2 b inner north R180
    u_slice_b3 b inner south MY
}

# Place the slices
set placed {}
foreach {name half column row orient} $slice_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lds_slice"} {
        error "the netlist has no slice $name"
    }
    set location [list $column_x($half,$column) $row_y($row)]
    if {$orient in {MY R180}} {
        place_macro -macro_name $name -location $location -orientation $orient -exact
        puts "  $name: [count_off_track $inst M3] M3 pins off track"
    } else {
        place_macro -macro_name $name -location $location -orientation $orient
    }
    $inst setPlacementStatus FIRM
    lappend placed $name
    set box [$inst getBBox]
    set at [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    puts [format "  %-11s %-5s %4s at (%.3f, %.3f)" $name $row $orient {*}$at]
    if {[ord::microns_to_dbu [lindex $at 0]] != [ord::microns_to_dbu [lindex $location 0]]
            || [ord::microns_to_dbu [lindex $at 1]] != [ord::microns_to_dbu [lindex $location 1]]} {
        error "$name moved from its site ($location)"
    }
}

# Check that every slice has a site
foreach inst [get_cells -filter "ref_name == lds_slice" *] {
    if {[get_full_name $inst] ni $placed} {
        error "slice [get_full_name $inst] has no site"
    }
}

# Block M5 over each slice up to its bus-edge band
# The abstract keeps its M5 obstruction only in a band along the bus edge, because the global router halves
# M6 over a macro's M5 obstruction (flow/lds_slice/abstract.tcl). The rest of the slice's M5 is blocked here,
# from the far edge up to the band, which covers the bus-edge pins.
set band {}
foreach box [$slice getObstructions] {
    if {[[$box getTechLayer] getName] ne "M5"} continue
    if {![llength $band]} {
        set band [list [$box xMin] [$box yMin] [$box xMax]]
    }
    lassign $band x0 y0 x1
    set band [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}]]
}
if {![llength $band]} {
    error "the slice's abstract has no M5 obstruction"
}
lassign $band band_x0 band_y0 band_x1
set slice_w_dbu [$slice getWidth]
set slice_h_dbu [$slice getHeight]
foreach name $placed {
    set inst [$block findInst $name]
    set origin [$inst getBBox]
    lassign [list $band_x0 0 $band_x1 $band_y0] x0 y0 x1 y1
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {$slice_w_dbu - $x1}] [expr {$slice_w_dbu - $x0}]] x0 x1
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {$slice_h_dbu - $y1}] [expr {$slice_h_dbu - $y0}]] y0 y1
    }
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
        [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]
}
puts "M5 blocked over the slices up to [um [ord::dbu_to_microns $band_y0]] um from the far edge"

# Reserve the keep-out on every layer
set keepout_size 30.0
set keepout_cx [expr {$die_w / 2.0}]
set keepout_cy [expr {0.72 * $die_h}]
set keepout_x0 [snap [expr {$keepout_cx - $keepout_size / 2}] $site_w floor]
set keepout_x1 [snap [expr {$keepout_cx + $keepout_size / 2}] $site_w ceil]
set keepout_y0 [snap [expr {$keepout_cy - $keepout_size / 2}] $row_h floor]
set keepout_y1 [snap [expr {$keepout_cy + $keepout_size / 2}] $row_h ceil]
puts "Keep-out ([um $keepout_x0], [um $keepout_y0]) to ([um $keepout_x1], [um $keepout_y1])"
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set keepout_dbu [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {ord::microns_to_dbu $value}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
}

# Cut the rows under the keep-out
# Tapcell cuts rows only at macros, so the rows are split here to keep rails, taps and fill out of it. The
# rows that touch it go too, since their edge rail would lie on its boundary.
lassign $keepout_dbu keepout_x0_dbu keepout_y0_dbu keepout_x1_dbu keepout_y1_dbu
set row_margin [ord::microns_to_dbu [expr {5 * $site_w}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keepout_y0_dbu || [$box yMin] > $keepout_y1_dbu} continue
    if {[$box xMax] < $keepout_x0_dbu || [$box xMin] > $keepout_x1_dbu} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set west_sites [expr {($keepout_x0_dbu - $row_margin - $x) / $pitch}]
    set east_x [expr {$keepout_x1_dbu + $row_margin}]
    set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
}

# Keep logic out of the channels
# Soft blockages leave room for repeaters, clock buffers, taps and fill, which legalize into them.
foreach {x0 x1} [list $half_a_x0 $spine_x0 $spine_x1 $half_b_x1] {
    set gap_x0 [expr {$x0 + $slice_w}]
    create_blockage -soft -region [list $gap_x0 0 [expr {$gap_x0 + $gap_w}] $die_h]
    create_blockage -soft -region [list $x0 $slice_h $x1 $row_y(north)]
}

# Place the ports
plan_pins

# Insert taps and cut the rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Give each scan input its own tie cell
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

check_macros
write_db $build/2_floorplan.odb
