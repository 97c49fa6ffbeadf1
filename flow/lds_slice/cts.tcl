# Bank slice clock tree and timing repair

source $::env(COMMON)/setup.tcl
source $::env(COMMON)/checks.tcl
source $::env(COMMON)/reports.tcl
source $::env(COMMON)/clock_tree.tcl
set_thread_count $::env(THREADS)

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set sdc $::env(PROJECT)/constraints/lds_slice_func.sdc

# Read the stitched design
read_db [require_file $build/4_1_scan.odb]
read_kit_corners {slow fast} [list $kit_dir/lib/NLDM/fakeram7_256x32.lib]
read_sdc $sdc
set_kit_parasitics
set_dont_use $kit_dont_use
step_time read

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is M2's. The tree is routed on M5 mostly, at 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAMs off the tree
# The tree builder would give them a macro tree of their own, clocked well before the registers that feed them
set sram_clocks [detach_macro_clocks fakeram7_256x32 clk]

# Build the tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
step_time clock_tree_synthesis

# Hang the SRAMs on the register tree
# Each SRAM takes two BUFx2 and a BUFx12f from the net that clocks its bank's gates. The BUFx2 pair clocks
# the SRAM later than one strong buffer alone, which gives that time to the write data into the SRAM
# (15 levels from far_bank_q) and takes it from the read paths out of it. The SRAM's clock pin takes
# 25 fF: the last buffer must hold its slew under the SDC's 60 ps limit on clock paths at the slow corner,
# which a BUFx4 misses (about 85 ps) and a BUFx12f meets (about 35 ps in the Liberty table). The second
# BUFx2 gives back the delay that the stronger last buffer takes away.
hang_macro_clocks $sram_clocks ICGx1_ASAP7_75t_L CLK {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Buffer the clock port
# The SDC drives every input from a BUFx2. On the port's own net that BUFx2 met the tree's two root
# buffers 35 um away, and their net's slew (72 ps at the slow corner) broke the SDC's 60 ps limit on clock
# paths. A BUFx8 at the pin leaves the port's net a few microns long and drives the root buffers itself.
buffer_clock_port clk BUFx8_ASAP7_75t_L
detailed_placement
check_legal
step_time sram_clocks

# Time with the built tree
# The SDC is read again, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc_strict $sdc
estimate_parasitics -placement
report_cts
report_clock_skew -setup -scenes slow -digits 1
report_clock_latency -scenes slow -digits 1
report_scene_slack "clock tree, before repair"

# Repair setup
repair_timing -setup -setup_margin 20 -repair_tns 100
step_time repair_setup

# Repair hold at every corner, shift paths too
# scan_en is left free, so that the QN to SI paths and the enable itself get hold repair. The margin
# covers the hold that a slice loses in the flat timing of the top.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -setup_margin 10 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
step_time repair_hold

# Legalize
detailed_placement
optimize_mirroring
check_legal
global_connect
check_supplies {VDD VSS}
step_time detailed_placement

# Report
estimate_parasitics -placement
report_design_area
report_cell_mix
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
report_scene_slack "clock tree, repaired"
report_tns -max -digits 1
report_path_summary 10 -scenes slow
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast} \
    > $reports/5_cts_electrical.rpt
set electrical [open $reports/5_cts_electrical.rpt]
puts "timing: [regexp -all {VIOLATED} [read $electrical]] electrical violations"
close $electrical

write_db $build/5_cts.odb
step_time write
