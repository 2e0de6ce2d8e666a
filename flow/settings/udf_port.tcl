# udf_port settings by stage

set top_module udf_port

# Memories
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_128x64.lef]
set macro_libs {}
foreach name {slow fast typical} {
  dict set macro_libs $name [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_128x64.lib]
}

# Floorplan. The outline is the one that flow/scripts/outline.py solved at
# RTL freeze (make outline), and stays fixed when the netlist changes. One
# row was added later, when the top's first-beat logic filled its region,
# since that is what the die's area limit leaves room for.
set target_utilization 0.52
set core_rows 237
set die_width 266.328
set core_margin 0.540
set macro_halo 2.16

# Power grid
set grid_top_layer M6
set grid_pin_layer M6

# Pins
set pin_layer_horizontal M6
set pin_layer_vertical M5
set west_pins {phy_data phy_valid}
set north_pins {}
set south_pins {}

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Placement
set place_density 0.62
set constant_ports {scan_en}

# Chains for each clock port, and the first stage of a synchronizer
set scan_domains {clk_core 4}
set scan_edge east
set sync_first_stage {u_sync.*meta}
set scan_first_chain 0

# Clock tree and repair. Hold inside a partition can read a few ps worse in
# flat timing at the top, so the partition keeps 10 ps in hand.
set hold_margin 10

# Chain order after the tree, by clock leaf within windows of this many flops
set scan_order_window 64

# Routing. With a quarter of each layer held back, global routing left some
# hundred gcell edges over; a tenth leaves none, and detailed routing
# still closes.
set min_clock_layer M4
set routing_adjustment 0.10

# Timing ECO. The hold repair after routing brings setup back to the first
# margin, since the partition's sign-off reads about 8 ps over the flow and
# the eighth sign-off had +40.2 ps. Stepping B's rounds aim at the second.
set setup_margin_hold 35
set setup_margin_eco 25
