# udf_top, scan shift mode (ps, fF)

# Both clocks shift at 100 MHz
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_cfg -period $period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Shift held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, every port on clk_core but the register port
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set core_inputs [get_ports {rst_core_n rst_cfg_n scan_en scan_mode scan_in[*] phy*_data[*] phy*_valid
  gnt_valid gnt_data[*] eg_ready bd_ready}]
set core_outputs [get_ports {scan_out[*] gnt_ready eg_* bd_*} -filter "direction == output"]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_err}]
set_input_delay {*}$core_outside -max [expr {0.40 * $period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max [expr {0.40 * $period}] $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {0.40 * $period}] $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# The clocks stay asynchronous in shift, and the register-port handshake
# still crosses through its synchronizers. We bound it to one period and
# drop its hold check, as in functional mode.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Both resets assert asynchronously in shift as well, so their pins keep no
# hold check here either.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
