# Gdynia-PA functional mode, 1.2 GHz speed grade (release 2.0)
# The core period is set once here. Every figure that follows it is derived
# from it: the crossing and reset bounds (one core period) and the scan port
# budgets in this mode (a fifth of each clock's period). The port budgets of
# the AXI, pass-through, AHB-Lite and interrupt ports are the neighbours' own
# delays and stay absolute.
set core_period 833
set fabric_period 2000
set crossing_bound $core_period
set scan_core_budget [expr {$core_period / 5.0}]
set scan_fabric_budget [expr {$fabric_period / 5.0}]

# Core and fabric clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram and fakeregfile views exist only at the typical corner, so their
# arcs get twice the derate of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]

# Crossings between clk and hclk
# The clocks are asynchronous. Configuration, status and the done event cross
# as held words qualified by synchronized toggles, so each word must settle
# within one core period of its launch. Hold is not meaningful across them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets
# Both resets assert asynchronously at the pin and release through two-flop
# synchronizers, so the pins get a bound on their wire and buffer delay only.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# NoC port, AXI4 on clk
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awaddr* axi_awlen* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready axi_araddr* axi_arlen* axi_arvalid axi_rready}]
set_input_delay {*}$core_edge -max 380 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 380 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# Pass-through bus on clk
set pass_inputs [get_ports {pt_in_data* pt_in_valid pt_in_side*}]
set pass_outputs [get_ports {pt_out_data* pt_out_valid pt_out_side*}]
set_input_delay {*}$core_edge -max 425 $pass_inputs
set_input_delay {*}$core_edge -min 0 $pass_inputs
set_output_delay {*}$core_edge -max 425 $pass_outputs
set_output_delay {*}$core_edge -min 0 $pass_outputs

# Register port, AHB-Lite on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Interrupt on hclk
set_output_delay {*}$fabric_edge -max 1000 [get_ports irq]
set_output_delay {*}$fabric_edge -min 0 [get_ports irq]

# Scan ports
# Chain 7 holds the hclk registers and chains 0 to 6 the clk registers. The
# enable and the test mode reach both domains, so they are timed against both.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$fabric_edge -max $scan_fabric_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $scan_fabric_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_edge -max $scan_core_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -max $scan_fabric_budget -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports {scan_en scan_mode}]
