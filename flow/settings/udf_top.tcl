# udf_top settings by stage

set top_module udf_top
set partition_views $::env(PARTITION_VIEWS)

# Memories and partitions
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $partition_views/udf_port.lef]
set macro_libs {}
foreach name {slow fast typical} {
  dict set macro_libs $name [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib \
    $partition_views/udf_port_$name.lib]
}

# Floorplan
set aspect_ratio 1.3
set channel 5.0
# A column between the die's west edge and the partitions for the PHY
# inputs' buffers: 2.16 um of rows beside the partitions' 2.16 um halo
set west_column 5.4
set core_margin 1.08
set macro_halo 2.16
set macro_gap 2.16

# Power grid
set grid_pin_layer M9

# Pins
set pin_layer_horizontal M6
set pin_layer_vertical M7
set west_pins {phy*_data phy*_valid}
set north_pins {gnt_* cfg_*}
set south_pins {clk_core clk_cfg rst_core_n rst_cfg_n scan_en scan_mode scan_in scan_out}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.65
set constant_ports {scan_en scan_mode}

# Chains for each clock port, and the first stage of a synchronizer; the
# top's chains follow the sixteen of the partitions
set scan_domains {clk_core 3 clk_cfg 1}
set scan_edge south
set scan_first_chain 16
set sync_first_stage {u_sync.*meta}

# Clock tree and repair. The top's paths into a partition are timed through
# its views, and flat timing reads hold inside a block 4 to 6 ps worse than
# alone, so the top keeps the partition's 10 ps of hold in hand.
set hold_margin 10
set input_hold_margin 20
set input_hold_ports {eg_ready bd_ready gnt_valid gnt_data[*] scan_in[16] scan_in[17] scan_in[18]}

# Chain order after the tree, by clock leaf within windows of this many flops
set scan_order_window 64

# Routing
set min_clock_layer M4
set routing_adjustment 0.10
set route_setup_margin 15

# Timing ECO. The hold repair after routing brings setup back to the first
# margin, since the top's sign-off reads about 5 ps under the flow and the
# eighth sign-off had +52.3 ps. Stepping B's rounds aim at the second.
set setup_margin_hold 55
set setup_margin_eco 25

# Stepping B's round repairs the top on its routed layout, moving cells
# where that pays. The top's rows are 92% full, and the repair that keeps
# every cell in place found no step worth its cost at -22.8 ps.
set routed_repair_eco 1
