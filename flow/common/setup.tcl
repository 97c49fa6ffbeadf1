# ASAP7 kit setup

set kit_dir $::env(PLATFORM_DIR)
set kit_vts {LVT RVT SLVT}

# Cells that the flow must not add
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Delay cells that hold repair may use
# The xp pattern above bars the kit's hold buffers too. HB4xp67 gives about 30 ps at the fast corner for
# 0.102 um2, against 12 ps for BUFx2's 0.073, so the top's 13,287 hold buffers of placement P3 (80% of their
# area on QN to SI links between differently gated clock branches) would take about half the area.
set kit_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair hold with the delay cells allowed, and bar them again for the later steps
proc repair_hold_with_delay_cells {args} {
    unset_dont_use $::kit_hold_cells
    repair_timing -hold {*}$args
    set_dont_use $::kit_hold_cells
}

# Read the technology, the cell LEFs of every Vt and the macros' LEFs
proc read_kit_lefs {macro_lefs} {
    read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::kit_vts {
        set tag [string map {VT {}} $vt]
        read_lef $::kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Define the corners and read each one's cell Liberty, LVT first, then the macros' views
proc read_kit_corners {corners macro_libs} {
    set process [dict create slow SS fast FF typical TT]
    source $::kit_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        if {![dict exists $process $corner]} {
            error "unknown corner $corner: use slow, fast or typical"
        }
        set pvt [dict get $process $corner]
        # The platform's releases of each family
        foreach vt $::kit_vts {
            foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                       SIMPLE 211120.lib.gz SEQ 220123.lib} {
                read_liberty -corner $corner \
                    [require_file $::kit_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${pvt}_nldm_$release]
            }
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Set the kit's layer and wire parasitics
proc set_kit_parasitics {} {
    source $::kit_dir/setRC.tcl
}

# Check that a file exists before a stage reads it
proc require_file {path} {
    if {![file exists $path]} {
        error "missing input $path"
    }
    return $path
}
