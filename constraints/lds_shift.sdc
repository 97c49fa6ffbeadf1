# LDS top, scan shift mode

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

# Clocks
# Both clocks shift their own chains at 10 ns
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk reg_clk}]

# Scan shift
# scan_en is held high while shifting, so every clock gate is open and every flop takes SI
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAMs sit inside the slices, which this level times by their views. A flat session that loads the
# SRAM's own view, which is typical only, derates it by 10% either way here.
if {[llength [get_lib_cells -quiet */fakeram7_256x32]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Electrical limits
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 60 [get_clocks {clk reg_clk}]

# Port budgets
# The tester drives and samples every port at 40% of the shift cycle
set outside [at_mean_arrival clk]
set share [expr {0.4 * $period}]
# Chain 31 carries the reg_clk flops and is timed with the register port
set scan_input_names {}
set scan_output_names {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend scan_input_names "scan_in\[$chain\]"
    lappend scan_output_names "scan_out\[$chain\]"
}
set clk_inputs [get_ports [concat {rst_n scan_en a_req_valid a_req_addr* a_req_data* a_req_mask* a_req_op* a_req_wave*
                                   b_req_valid b_req_addr* b_req_data* b_req_mask* b_req_op* b_req_wave*} $scan_input_names]]
set clk_outputs [get_ports [concat {a_req_ready a_ret_valid a_ret_data* b_req_ready b_ret_valid b_ret_data*} \
                                   $scan_output_names]]
set_input_delay {*}$outside -max $share $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max $share $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Register port
set host [at_mean_arrival reg_clk]
set host_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[31]}]
set host_outputs [get_ports {reg_ack reg_rdata* scan_out[31]}]
set_input_delay {*}$host -max $share $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max $share $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# Mode crossings
# The two-flop synchronizers of the requested and applied modes still join the clocks while shifting.
# Each crossing is bounded to one functional clk period, clock latency aside, as in functional mode.
set crossing_bound 909
set request_sync [get_pins u_mode/u_sync_request/meta*/D]
set applied_sync [get_pins u_mode/u_sync_applied/meta*/D]
set reset_sync [get_pins u_mode/u_sync_reg_reset/meta*/D]
set valid_sync [get_pins u_mode/u_sync_valid/meta*/D]
set clk_reset_sync [get_pins u_mode/u_sync_clk_reset/meta*/D]

# Bound the requested mode's crossing into clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to $request_sync
# The clocks are asynchronous, so the requested mode has no hold relation to clk
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Bound the applied mode's crossing into reg_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $applied_sync
# The clocks are asynchronous, so the applied mode has no hold relation to reg_clk
set_false_path -hold -from [get_clocks clk] -to $applied_sync

# Register reset into clk
# Bounded to the tester's share outside plus one functional clk period inside, as in functional mode
set_max_delay -ignore_clock_latency [expr {$share + $crossing_bound}] -from [get_ports reg_rst_n] -to $reset_sync
# The reset comes from the reg_clk domain, so it has no hold relation to clk
set_false_path -hold -from [get_ports reg_rst_n] -to $reset_sync

# Request loaded into clk
# Bounded to one functional clk period, clock latency aside, as in functional mode
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to $valid_sync
# The clocks are asynchronous, so the flag has no hold relation to clk
set_false_path -hold -from [get_clocks reg_clk] -to $valid_sync

# Clock-domain reset into reg_clk
# Bounded to the tester's share outside plus one functional clk period inside, as in functional mode
set_max_delay -ignore_clock_latency [expr {$share + $crossing_bound}] -from [get_ports rst_n] -to $clk_reset_sync
# The reset comes from the clk domain, so it has no hold relation to reg_clk
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_sync
