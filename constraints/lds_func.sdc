# LDS top, functional mode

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

# Register port clock
set reg_period 5000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks reg_clk]

# Scan off
# scan_en is held low in functional operation, so the clock gates follow their enables and every flop takes D
set_case_analysis 0 [get_ports scan_en]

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

# Core ports
# The shader cores abut the west and east edges and take 360 ps of each cycle on their side
set outside [at_mean_arrival clk]
set core_share 360
set core_inputs [get_ports {a_req_valid a_req_addr* a_req_data* a_req_mask* a_req_op* a_req_wave*
                            b_req_valid b_req_addr* b_req_data* b_req_mask* b_req_op* b_req_wave*}]
set core_outputs [get_ports {a_req_ready a_ret_valid a_ret_data* b_req_ready b_ret_valid b_ret_data*}]
set_input_delay {*}$outside -max $core_share $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_share $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Reset
# rst_n comes from a reset register of the clk domain beside the LDS. It gates both ready and both return
# valid outputs combinationally, and those carry the cores' 360 ps, so 250 ps leaves about 270 ps for the
# gate and the wire from the south edge to the west and east edges.
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
# They are inert in this mode and get the cores' share, so a stitched chain end is timed like a core port.
# Chain 31 carries the reg_clk flops and is timed against reg_clk.
set scan_input_names {scan_en}
set scan_output_names {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend scan_input_names "scan_in\[$chain\]"
    lappend scan_output_names "scan_out\[$chain\]"
}
set scan_inputs [get_ports $scan_input_names]
set scan_outputs [get_ports $scan_output_names]
set reg_scan_input [get_ports {scan_in[31]}]
set reg_scan_output [get_ports {scan_out[31]}]
set_input_delay {*}$outside -max $core_share $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $core_share $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Register port
set host [at_mean_arrival reg_clk]
set host_share [expr {0.45 * $reg_period}]
set host_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$host -max $host_share $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max $host_share $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# Register scan chain ports, against reg_clk in place of clk
set_input_delay {*}$host -max $core_share $reg_scan_input
set_input_delay {*}$host -min 0 $reg_scan_input
set_output_delay {*}$host -max $core_share $reg_scan_output
set_output_delay {*}$host -min 0 $reg_scan_output

# Mode crossings
# The requested mode enters the clk domain and the applied mode the reg_clk domain, each through a two-flop
# synchronizer of single-bit levels. Each crossing is bounded to one clk period from launch to the first
# stage, clock latency aside, so that a synchronized level is never older than a cycle.
set request_sync [get_pins u_mode/u_sync_request/meta*/D]
set applied_sync [get_pins u_mode/u_sync_applied/meta*/D]
set reset_sync [get_pins u_mode/u_sync_reg_reset/meta*/D]
set valid_sync [get_pins u_mode/u_sync_valid/meta*/D]
set clk_reset_sync [get_pins u_mode/u_sync_clk_reset/meta*/D]

# Bound the requested mode's crossing into clk
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to $request_sync
# The clocks are asynchronous, so the requested mode has no hold relation to clk
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Bound the applied mode's crossing into reg_clk
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to $applied_sync
# The clocks are asynchronous, so the applied mode has no hold relation to reg_clk
set_false_path -hold -from [get_clocks clk] -to $applied_sync

# Register reset into clk
# reg_rst_n is synchronized into the clk domain to hold the applied mode while the register domain is in
# reset. Its bound is the register port's share outside plus one clk period inside.
set_max_delay -ignore_clock_latency [expr {$host_share + $period}] -from [get_ports reg_rst_n] -to $reset_sync
# The reset comes from the reg_clk domain, so it has no hold relation to clk
set_false_path -hold -from [get_ports reg_rst_n] -to $reset_sync

# Request loaded into clk
# After its reset the register domain keeps loading the request from the applied mode until rst_n is seen
# high there. Its flag for the end of that enters the clk domain to hold the applied mode until then, and is
# bounded as the requested mode is.
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to $valid_sync
# The clocks are asynchronous, so the flag has no hold relation to clk
set_false_path -hold -from [get_clocks reg_clk] -to $valid_sync

# Clock-domain reset into reg_clk
# rst_n is synchronized into the reg_clk domain, where it ends that loading. Its bound is its share outside
# plus one clk period inside.
set_max_delay -ignore_clock_latency [expr {250 + $period}] -from [get_ports rst_n] -to $clk_reset_sync
# The reset comes from the clk domain, so it has no hold relation to reg_clk
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_sync
