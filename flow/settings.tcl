# Flow settings by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
    $platform/lef/fakeram7_256x256.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeregfile_128x64.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
set utilization 0.52
set aspect_ratio 2.0
set core_margin 2.16
set macro_grid_x 0.432
set macro_grid_y 2.16
set channel_width 25.0
set table_spacing 20.0
set rowbuf_lift 10.8
set rowbuf_bank_margin 20.0
set rowbuf_pin_shift 0.024
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pass_layer M6
set edge_layers_horizontal {M4 M6}
set edge_layers_vertical {M5 M7}
set pin_min_distance 0.56
# A file of place_pin commands that replaces the pins placed above; release
# 1.0 places its own
set pin_placement ""

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set mesh_offset 2.0
set m6_width 0.288
set m6_pitch 10.8
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m7_width 0.544
set m7_pitch 10.8
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m8_width 1.6
set m8_pitch 10.8
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m9_width 1.6
set m9_pitch 10.8
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
# Cut pitches of the via arrays between straps (x, y)
set v5_cut_pitch {0.070 0.078}
set v6_cut_pitch {0.078 0.078}
set v7_cut_pitch {0.078 0.078}
set v8_cut_pitch {0.114 0.114}
# Row buffers' own straps, offsets from each buffer's lower-left corner
set rowbuf_m5_pitch 1.62
set rowbuf_m5_offset 0.3
set rowbuf_m6_pitch 3.24
set rowbuf_m6_offset 0.5
set rowbuf_m6_spacing [expr {$rowbuf_m6_pitch / 2 - $m6_width}]
set rowbuf_m7_pitch 4.32
set rowbuf_m7_offset 0.5
set rowbuf_m7_spacing [expr {$rowbuf_m7_pitch / 2 - $m7_width}]
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains 8
set scan_fabric_chain 7
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_first_stage_pattern {*stage1*}

# Placement
set place_density 0.60
set max_fanout 24
set hold_margin 0.0
# Cones of logic that take SLVT (flow/vt_cones.tcl) and inputs whose loads get
# a planned buffer tree (flow/signal_tree.tcl), and clocks whose registers are
# kept in a placement region (flow/regions.tcl); release 1.0 names none
set vt_cones {}
set signal_trees {}
set register_regions {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL *_ASAP7_75t_R}

# Back end, from the clock tree to the finished layout

# Clock tree
# Clock wires are estimated as M5, where the trunks run, because the
# platform's blended clock value is about 2.7 times M5's resistance.
set cts_wire_layer M5
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_slew 45
set cts_max_skew 30
set cts_cluster_size 24
set cts_cluster_diameter 30
set macro_clock_pins {clk rclk wclk}
set cts_far_pin 30
set cts_gate_masters {ICG*}
set cts_gate_tap_reference leaf

# Repair after the tree
set setup_repair_margin 10
set hold_repair_margin 15
set hold_branch_ports {}
set hold_branch_buffer BUFx2_ASAP7_75t_L
set hold_branch_rounds 6
set hold_branch_setup_guard 40

# ECO
set port_buffer BUFx4_ASAP7_75t_L
set eco_setup_margin 0

# Routing
# M2 and M3 keep a quarter of their tracks for cell pin access. Above them
# no cell has pins and M6 is the only west-east layer over the banks, so no
# reserve is kept. At a quarter on every layer, 702 gcell edges around the row
# buffers and in the bank gap overflowed, and at a tenth above M3 still 34.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0 M5 0 M6 0 M7 0}
set route_max_overflow 0
set route_time_limit 3600

# Finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Settings of another configuration
# A configuration other than release 1.0 names files that set only what
# differs for it, each setting with its reason (make passes them as
# FLOW_SETTINGS, read in order). Release 1.0 and 1.1 name none.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}
