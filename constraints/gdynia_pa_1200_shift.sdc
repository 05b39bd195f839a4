# Gdynia-PA scan shift mode, 1.2 GHz speed grade (release 2.0)
# Both clocks shift at the shift period. The crossing and reset bounds are one
# functional core period, set once here and derived from it. The scan port
# budgets in shift are 30% of the shift period, derived from it too; the
# functional ports' budgets are absolute.
set core_period 833
set shift_period 5000
set crossing_bound $core_period
set scan_shift_budget [expr {0.3 * $shift_period}]

# Shift clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# Shift holds the enable and the test mode at 1. The flow's own constraints
# leave both free, so that the gated registers get hold repair there too.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# No chain mixes the clocks, but the two shift clocks come from the tester
# without a fixed phase. Paths that still cross are bounded by one core period.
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

# Scan chains
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_shift_budget $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max $scan_shift_budget $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$fabric_edge -max $scan_shift_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $scan_shift_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]

# Functional ports during shift
# Outputs still toggle while the chains shift, so each interface keeps its
# functional budget: 380 ps on the NoC port and 425 ps on the pass-through bus.
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awaddr* axi_awlen* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready axi_araddr* axi_arlen* axi_arvalid axi_rready}]
set_input_delay {*}$core_edge -max 380 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 380 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs
set pass_inputs [get_ports {pt_in_data* pt_in_valid pt_in_side*}]
set pass_outputs [get_ports {pt_out_data* pt_out_valid pt_out_side*}]
set_input_delay {*}$core_edge -max 425 $pass_inputs
set_input_delay {*}$core_edge -min 0 $pass_inputs
set_output_delay {*}$core_edge -max 425 $pass_outputs
set_output_delay {*}$core_edge -min 0 $pass_outputs
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fabric_edge -max 1000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 1000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs
