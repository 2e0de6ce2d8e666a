# udf_top, functional mode (ps, fF)

# clk_core
set core_period 1041.6
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg, asynchronous to clk_core
set cfg_period 5000
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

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

# Test pins held in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# PHY, west edge
set phy_inputs [get_ports {phy*_data[*] phy*_valid}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs

# Grant bus, north edge
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {gnt_valid gnt_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports gnt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports gnt_ready]

# Egress and burst descriptors, east edge
set east_inputs [get_ports {eg_ready bd_ready}]
set east_outputs [get_ports {eg_* bd_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Scan pins, south edge, not used in this mode; chain 19 holds the clk_cfg
# flops, so its pins are timed on that clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[19]}]

# Register port, north edge
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_err}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# The register port crosses between the clocks by a four-phase handshake
# through two-flop synchronizers. Address and data are loaded at the edge that
# raises the request (and read data at the edge that raises the acknowledge)
# and then held. We bound the crossing to one core period so that they settle
# before the synchronized level is seen, and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Both reset pins are asynchronous, and each reaches its logic through its own
# two-flop synchronizer and one more flop, on assertion as on release, so we
# bound the pin to the first stage at one core period and drop its hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
