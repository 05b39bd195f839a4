# Floorplan

source [file dirname [info script]]/load.tcl

# Read the netlist
read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Measure macro and cell area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: macros %.0f um2, cells %.0f um2 from synthesis" $macro_area $cell_area]

# Take a given cell area in place of the synthesized one, which holds the outline
if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
    set cell_area $::env(FLOORPLAN_CELL_AREA)
    puts "floorplan: cell area set to $cell_area um2"
}

# Size the die
set die_area [expr {($macro_area + $cell_area) / $utilization}]
set die_height [expr {sqrt($die_area / $aspect_ratio)}]
set core_height [expr {round(($die_height - 2 * $core_margin) / $macro_grid_y) * $macro_grid_y}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {round(($aspect_ratio * $die_height - 2 * $core_margin) / $macro_grid_x) * $macro_grid_x}]
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, %.1f%% utilization of the die" \
    $die_width $die_height [expr {100 * ($macro_area + $cell_area) / ($die_width * $die_height)}]]

# Keep the cell area with the floorplan for its check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and order them by index
proc macros_of {master_name unit} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        set at [string first $unit $name]
        if {$at < 0 || ![regexp {(\d+)} [string range $name [expr {$at + [string length $unit]}] end] -> index]} {
            set index 0
        }
        lappend found [list $index $name $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

set banks [macros_of fakeram7_256x256 u_strip]
set tables [macros_of fakeram7_64x256 u_twiddle]
set rowbufs [macros_of fakeregfile_128x64 u_stream]
if {[llength $banks] != 8 || [llength $tables] != 2 || [llength $rowbufs] != 8} {
    error "floorplan: found [llength $banks] banks, [llength $tables] tables and [llength $rowbufs] row buffers"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "floorplan: %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Place the strip banks in four columns of two
# Pins are on the master's west edge, so the two west columns are mirrored to
# face east and the two east columns face west, all towards the lanes.
set first_bank [lindex $banks 0]
set bank_width [microns [[$first_bank getMaster] getWidth]]
set bank_height [microns [[$first_bank getMaster] getHeight]]
set column_x [list \
    $core_left \
    [snap_up [expr {$core_left + $bank_width + $channel_width}] $macro_grid_x] \
    [snap_down [expr {$core_right - 2 * $bank_width - $channel_width}] $macro_grid_x] \
    [snap_down [expr {$core_right - $bank_width}] $macro_grid_x]]
set upper_y [snap_down [expr {$core_top - $bank_height}] $macro_grid_y]
set lower_y $core_bottom
set bank_slots {
    0 {0 upper MY} 1 {0 lower MY} 2 {1 upper MY} 3 {1 lower MY}
    6 {2 upper R0} 7 {2 lower R0} 4 {3 upper R0} 5 {3 lower R0}
}
foreach {index slot} $bank_slots {
    lassign $slot column level orientation
    set y [expr {$level eq "upper" ? $upper_y : $lower_y}]
    place_at [lindex $banks $index] [lindex $column_x $column] $y $orientation
}
set centre_left [expr {[lindex $column_x 1] + $bank_width}]
set centre_right [lindex $column_x 2]
set centre_x [expr {($centre_left + $centre_right) / 2}]
puts [format "floorplan: bank gap %.2f um, central region %.2f um wide" \
    [expr {$upper_y - $lower_y - $bank_height}] [expr {$centre_right - $centre_left}]]

# Place the twiddle tables north of the lanes, pins facing each other
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set table_y [snap_down [expr {$core_top - $table_height}] $macro_grid_y]
place_at [lindex $tables 0] [snap_down [expr {$centre_x - $table_spacing / 2 - $table_width}] $macro_grid_x] $table_y MY
place_at [lindex $tables 1] [snap_up [expr {$centre_x + $table_spacing / 2}] $macro_grid_x] $table_y R0

# Place the row buffers in one row above the AXI band, each with its own channel
# The row stands rowbuf_lift above the core's south edge, so that the AXI pins
# have the whole central stretch of the edge and the port registers sit
# beneath the buffers. The western four are mirrored so that their pins face
# east and the eastern four face west, all towards the middle, and each buffer
# has a channel on its pin side for its own read and write logic. The row keeps
# rowbuf_bank_margin from the inner banks, whose pins face the central region.
set rowbuf_width [microns [[[lindex $rowbufs 0] getMaster] getWidth]]
set rowbuf_y [expr {$core_bottom + $rowbuf_lift}]
set row_left [expr {$centre_left + $rowbuf_bank_margin}]
set row_right [expr {$centre_right - $rowbuf_bank_margin}]
set rowbuf_channel [snap_down [expr {($row_right - $row_left - 8 * $rowbuf_width) / 8}] $macro_grid_x]
puts [format "floorplan: row buffers at y %.2f um, channel %.3f um on each pin side" $rowbuf_y $rowbuf_channel]
set x [snap_up $row_left $macro_grid_x]
foreach rowbuf [lrange $rowbufs 0 3] {
    place_at $rowbuf $x $rowbuf_y MY
    set x [snap_up [expr {$x + $rowbuf_width + $rowbuf_channel}] $macro_grid_x]
}
set x [snap_down [expr {$row_right - $rowbuf_width}] $macro_grid_x]
foreach rowbuf [lreverse [lrange $rowbufs 4 7]] {
    # Shift the unmirrored buffers by half a track, so that their M4 pins sit between
    # the M5 tracks as the mirrored ones' do; on a track their vias break the
    # end-of-line rules against the buffer's own M4 supply rails.
    place_at $rowbuf [expr {$x + $rowbuf_pin_shift}] $rowbuf_y R0
    set x [snap_down [expr {$x - $rowbuf_width - $rowbuf_channel}] $macro_grid_x]
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pass-through pins
# Bit i of the output sits on the same track as bit i of the input, so that
# both neighbours line up. M6 crosses the outer banks, whose obstructions end on M4.
set pass_names {}
for {set bit 0} {$bit < 256} {incr bit} { lappend pass_names "data\[$bit\]" }
lappend pass_names valid
for {set bit 0} {$bit < 8} {incr bit} { lappend pass_names "side\[$bit\]" }
set pass_layer_db [[$db getTech] findLayer $pass_layer]
set track_pitch [microns [$pass_layer_db getPitchY]]

# Take the track origin from the block's track grid, which differs from the LEF offset
set track_offset [microns [lindex [[$block findTrackGrid $pass_layer_db] getGridPatternY 0] 0]]
set pass_span [expr {$core_height - 2 * $macro_halo}]
set pass_step [snap_down [expr {$pass_span / [llength $pass_names]}] $track_pitch]
set pass_start [expr {[snap_up [expr {$core_bottom + $macro_halo}] $track_pitch] + $track_offset}]
set pin_length 0.4
set index 0
foreach name $pass_names {
    set y [expr {$pass_start + $index * $pass_step}]
    place_pin -pin_name pt_in_$name -layer $pass_layer -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.032]
    place_pin -pin_name pt_out_$name -layer $pass_layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.032]
    incr index
}
puts [format "floorplan: %d pass-through pairs, %.3f um apart" [llength $pass_names] $pass_step]

# Place the other pins by edge
proc port_names {pattern} {
    global block
    lmap term [$block getBTerms] {
        set name [$term getName]
        if {![string match $pattern $name]} continue
        set name
    }
}
set south_pins [port_names axi_*]
set north_pins [concat [port_names ahb_*] [port_names irq] [port_names scan_*] \
    [port_names clk] [port_names hclk] [port_names rst_n] [port_names hresetn]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" $centre_left $centre_right]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" $centre_left $centre_right]
# The least distance spreads the 656 AXI pins over the whole central stretch,
# two layers deep, in place of a cluster beside their registers.
place_pins -hor_layers $edge_layers_horizontal -ver_layers $edge_layers_vertical -corner_avoidance 5 \
    -min_distance $pin_min_distance

# A configuration that drops into another layout's place takes that layout's
# pins: each pin's box replaces the one placed above, exactly as given
proc pin_box {name layer x0 y0 x1 y1 status} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "floorplan: no port $name for its pin box" }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} { error "floorplan: no layer $layer for the pin of $name" }
    odb::dbBox_create $pin $tech_layer $x0 $y0 $x1 $y1
    # odb calls DEF's FIXED status FIRM
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
}
if {$pin_placement ne ""} {
    source $pin_placement
    puts "floorplan: pins placed as in $pin_placement"
}

# Save the floorplan
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
puts "floorplan: wrote $::env(FLOW_OUTPUT)"
