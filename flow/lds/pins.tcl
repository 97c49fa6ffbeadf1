# LDS top pin plan

# Core A's ports on the west edge, core B's on the east edge, the register port, clocks, reset and scan
# on the south edge across the spine, which lies between the two halves' slices
proc plan_pins {} {
    set block [ord::get_db_block]
    set spine_x0 0
    set spine_x1 [[$block getDieArea] xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lds_slice"} continue
        set box [$inst getBBox]
        if {[string match u_slice_a* [$inst getName]]} {
            set spine_x0 [expr {max($spine_x0, [$box xMax])}]
        } else {
            set spine_x1 [expr {min($spine_x1, [$box xMin])}]
        }
    }
    set spine_x0 [ord::dbu_to_microns $spine_x0]
    set spine_x1 [ord::dbu_to_microns $spine_x1]
    puts [format "pins: south ports between x %.3f and %.3f" $spine_x0 $spine_x1]

    # Put each core's ready and return valid at the south end of its edge
    # Both are gated combinationally by rst_n, whose pin is on the south edge, and the path between the two
    # ports has 272 ps. From mid-edge its wire was 363 um long and missed by 60 ps.
    set gated {a_req_ready a_ret_valid b_req_ready b_ret_valid}
    foreach side {a b} edge {left right} {
        set ports {}
        foreach port [get_ports ${side}_*] {
            if {[get_full_name $port] ni $gated} {
                lappend ports $port
            }
        }
        set_io_pin_constraint -pin_names $ports -region $edge:*
        set_io_pin_constraint -pin_names [get_ports "${side}_req_ready ${side}_ret_valid"] -region $edge:0-12
    }
    # The region bounds the pins' centres, so it stays 1 um inside the spine: at the spine's very edge a pin
    # (scan_in[24] on placement P9) reached 6 nm past it, and the floorplan check failed.
    set_io_pin_constraint -pin_names [get_ports {reg_* clk reg_clk rst_n scan_*}] \
        -region bottom:[expr {$spine_x0 + 1.0}]-[expr {$spine_x1 - 1.0}]
    place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:*
}
