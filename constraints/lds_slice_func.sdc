# Bank slice, functional mode

source /opt/signoff/sdc.tcl

# Stepping
# B0 raises the hold uncertainty to 10 ps and tightens the data transition limit to 110 ps. The flow and
# sign-off select it with STEPPING=B0 in the environment.
set stepping [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "A0"}]
if {$stepping ni {A0 B0}} {
    error "unknown stepping '$stepping'"
}
set hold_uncertainty [expr {$stepping eq "B0" ? 10 : 5}]
set data_transition [expr {$stepping eq "B0" ? 110 : 150}]

# Main clock
set period 909
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Scan off
# scan_en is held low in functional operation, so the clock gates follow their enables and every flop takes D
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port drivers and loads
# A timing model is written without drivers, because write_timing_model would add the clock driver to every arc
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Electrical limits
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# Port budgets
# Inputs go straight to input registers and outputs come from registers, so 60% of the cycle is left to the
# lane and return buses outside the slice
set outside [at_mean_arrival clk]
set outside_share [expr {0.6 * $period}]

# Lane buses in
set lanes_in [get_ports {near_hit* near_head* near_bank* near_row* near_data* near_op* \
                         far_hit* far_head* far_bank* far_row* far_data* far_op*}]
set_input_delay {*}$outside -max $outside_share $lanes_in
set_input_delay {*}$outside -min 0 $lanes_in

# Return buses out
set returns [get_ports {near_ret_data* near_ret_refused* far_ret_data* far_ret_refused*}]
set_output_delay {*}$outside -max $outside_share $returns
set_output_delay {*}$outside -min 0 $returns

# Reset and status
set_input_delay {*}$outside -max $outside_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $outside_share [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# Scan ports
set_input_delay {*}$outside -max $outside_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $outside_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
