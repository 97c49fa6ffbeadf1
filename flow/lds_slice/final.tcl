# Bank slice final database, netlist and parasitics

source $::env(COMMON)/setup.tcl
source $::env(COMMON)/checks.tcl
source $::env(COMMON)/reports.tcl
set_thread_count $::env(THREADS)

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Read the filled design, or B0's ECO
read_db [require_file $build/$::env(FINAL_INPUT)]
read_kit_corners {slow fast} [list $kit_dir/lib/NLDM/fakeram7_256x32.lib]
set ::clock_tree_built 1
read_sdc_strict $::env(PROJECT)/constraints/lds_slice_func.sdc
set_kit_parasitics
step_time read

# Write the database, the DEF and the netlist
# The DEF and the database are written ahead of extraction, which drops the router's patches
global_connect
check_supplies {VDD VSS}
check_legal
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v
step_time write

# Extract and write a SPEF for each corner
# ASAP7 has one set of extraction rules, so the corners' files hold the same parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}
step_time extract

# Report
report_design_area
report_cell_mix
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_scene_slack "final, extracted"
report_tns -max -digits 1
report_tns -min -digits 1
report_path_summary 10 -scenes slow
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast} \
    > $reports/final_electrical.rpt
set electrical [open $reports/final_electrical.rpt]
puts "timing: [regexp -all {VIOLATED} [read $electrical]] electrical violations"
close $electrical

step_time report
