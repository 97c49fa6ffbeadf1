# LDS top final database, netlist and parasitics

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl

read_views {slow fast}
read_db [require_file $build/$::env(FINAL_INPUT)]
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_kit_parasitics
step_time read

# Give each net a name that no instance has
# A Verilog netlist cannot hold a wire and a cell of one name. The tree's leaf balancing named its buffers and
# their nets alike (clock_balance, each with a number), and on run P17c 'clock_balance35279' was both, which
# stopped sign-off's netlist reader. balance.tcl now names the nets apart; trees built before keep their names
# until this step.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "final: $renamed nets renamed apart from instances"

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
report_slice_clocks slow
report_slice_clocks fast
report_scene_slack "final, extracted"
report_tns -max -digits 1
report_tns -min -digits 1
report_path_summary 20 -scenes slow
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
