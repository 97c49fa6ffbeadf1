# LDS top power grid

source $::env(FLOW_DIR)/setup.tcl
read_db [require_file $build/2_floorplan.odb]
set block [ord::get_db_block]

# Find the slices' supply straps, row by row
# The top's M8 straps run over the slices' own M6 pin straps at the same pitch, so pitch, width and offset
# are taken from the placed slices rather than typed in. The two slice rows are apart by the corridor, not by
# a whole strap pitch, so each row gets M8 straps of its own, and every slice of a row must share its grid.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lds_slice"} continue
    set row [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "M6"} continue
            dict lappend rows $row $type [expr {([$box yMin] + [$box yMax]) / 2}]
            set slice_strap_w [$box dy]
        }
    }
}

set m8_straps {}
foreach row [lsort -integer [dict keys $rows]] {
    set straps [dict create POWER {} GROUND {}]
    foreach {type y} [dict get $rows $row] {
        dict lappend straps $type $y
    }
    set power_y [lsort -integer -unique [dict get $straps POWER]]
    set ground_y [lsort -integer -unique [dict get $straps GROUND]]
    if {[llength $power_y] < 2 || [llength $ground_y] < 2} {
        error "the slice row at [ord::dbu_to_microns $row] has too few M6 supply straps for the top's M8 straps"
    }
    set pitch [expr {[lindex $power_y 1] - [lindex $power_y 0]}]
    foreach net {POWER GROUND} list [list $power_y $ground_y] {
        foreach y $list {
            if {($y - [lindex $list 0]) % $pitch} {
                error "slice $net strap at [ord::dbu_to_microns $y] is off its row's M8 grid"
            }
        }
    }

    # Start the row's M8 pattern with whichever net's strap is lowest
    if {[lindex $power_y 0] < [lindex $ground_y 0]} {
        set first [list POWER [lindex $power_y 0] [lindex $ground_y 0] [llength $power_y]]
    } else {
        set first [list GROUND [lindex $ground_y 0] [lindex $power_y 0] [llength $ground_y]]
    }
    lassign $first first_net first_y second_y count
    lappend m8_straps [list $first_net [ord::dbu_to_microns $first_y] [ord::dbu_to_microns [expr {$second_y - $first_y}]] \
        [ord::dbu_to_microns $pitch] $count]
    puts [format "pdn: slice row at %.3f, M6 straps %.3f wide, every %.3f um a net, VDD from %.3f and VSS from %.3f;\
        %d VDD and %d VSS straps" [ord::dbu_to_microns $row] [ord::dbu_to_microns $slice_strap_w] \
        [ord::dbu_to_microns $pitch] [ord::dbu_to_microns [lindex $power_y 0]] [ord::dbu_to_microns [lindex $ground_y 0]] \
        [llength $power_y] [llength $ground_y]]
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid and the mesh
set m8_width 1.6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
# Lay each slice row's M8 straps
# A row's pattern ends with a partner strap beyond its last M6 strap, in the corridor or at the die's edge.
foreach strap $m8_straps {
    lassign $strap first_net first_y strap_gap strap_pitch count
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$strap_gap - $m8_width}] -pitch $strap_pitch \
        -offset $first_y -starts_with $first_net -number_of_straps $count
}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 8.0
# Feed each slice column at its centre
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lds_slice"} continue
    set box [$inst getBBox]
    lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
foreach centre [lsort -real -unique $centres] {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 200 -number_of_straps 1 \
        -offset [expr {$centre - 0.816 - $core_x0}]
    puts "pdn: M7 pair at the slice centre [format %.3f $centre]"
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space V6 cuts at 78 nm: pdngen's 34 nm default breaks the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Space V8 cuts at 114 nm, which the deck's wide-metal rules need.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 straps to the M7 straps
define_pdn_grid -name slice -macro -cells lds_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Keep the M5 and M6 straps off the slices
# The top's buses use M6 over the slices between their own supply straps. pdngen cuts its straps at
# obstructions, so temporary ones are laid over the slices for the run and removed afterwards.
set tech [[ord::get_db] getTech]
set strap_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lds_slice"} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend strap_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Keep the slice centre pairs out of the corridor
# Half B's near and far data cross the corridor between the slice rows on M7 at the slices' bus edges, and
# on placement P7 the pair over half B's west column stood in the middle of that crossing (M7 overflow 530,
# against 210 on P6 without the pairs). The pairs are needed only over the slices' M6 pins.
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lds_slice"} continue
    set box [$inst getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
}
set half_window [ord::microns_to_dbu 0.9]
dict for {centre spans} $columns {
    set spans [lsort -integer -index 0 $spans]
    for {set k 1} {$k < [llength $spans]} {incr k} {
        set gap_y0 [lindex $spans [expr {$k - 1}] 1]
        set gap_y1 [lindex $spans $k 0]
        if {$gap_y1 <= $gap_y0} continue
        lappend strap_blocks [odb::dbObstruction_create $block [$tech findLayer M7] \
            [expr {$centre - $half_window}] $gap_y0 [expr {$centre + $half_window}] $gap_y1]
    }
}
pdngen
foreach obstruction $strap_blocks {
    odb::dbObstruction_destroy $obstruction
}

# Check that the mesh stays out of the keep-out
# The keep-out is the obstruction on M9, the only one that layer has.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
        set keepout $box
    }
}
set intruders 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMax] > [$keepout xMin] && [$wire xMin] < [$keepout xMax]
                    && [$wire yMax] > [$keepout yMin] && [$wire yMin] < [$keepout yMax]} {
                incr intruders
            }
        }
    }
}
if {$intruders} {
    error "$intruders supply shapes lie in the keep-out"
}
puts "check: no supply shape in the keep-out"

check_supplies {VDD VSS} -floorplanning
write_db $build/3_pdn.odb
