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
# Chain 19 holds the clk_cfg flops, so its pins go with the register port
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {scan_en scan_mode phy*_data[*] phy*_valid
  gnt_valid gnt_data[*] eg_ready bd_ready} $core_scan_in]]
set core_outputs [get_ports [concat {gnt_ready eg_* bd_*} $core_scan_out] -filter "direction == output"]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[19]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_err scan_out[19]}]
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

# Both reset pins stay asynchronous in shift, so we bound each pin to its
# first synchronizer stage at one period and drop its hold check, as in
# functional mode.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
