# Power grid

source [file dirname [info script]]/load.tcl
read_checkpoint $::env(FLOW_INPUT)

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, and straps on every layer from M5 to M9, each strap layer
# joined only to the next. No stack joins two strap layers across a third, so
# no pad takes a wide strap's height on a thin layer (the M6 width and V7
# enclosure rules). M8 and M9 carry no signals, so they get the dense pitch
# that brings a top-layer strap within half a pitch of every macro; M9 holds
# the supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $mesh_offset

# Join each layer to the next
# M5 to M6 takes arrays of plain cuts in place of the generator's bar cuts,
# which the drop analysis counts as one cut each. The arrays from M6 up get
# wider cut pitches, because the generator's default arrays break the kit's
# via spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $v5_cut_pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Row buffers: their own dense straps
# Each row buffer draws about 8 mA into M4 supply pins across its 8.36 um
# width. Dense M5 straps collect it, dense M6 straps take it off M5 within a
# short run, and M7 straps over the buffer carry it to the core's M8 straps.
define_pdn_grid -name rowbufs -voltage_domains Core -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_stripe -grid rowbufs -layer M5 -width $m5_width -spacing 0.072 -pitch $rowbuf_m5_pitch -offset $rowbuf_m5_offset
add_pdn_stripe -grid rowbufs -layer M6 -width $m6_width -spacing $rowbuf_m6_spacing -pitch $rowbuf_m6_pitch -offset $rowbuf_m6_offset
add_pdn_stripe -grid rowbufs -layer M7 -width $m7_width -spacing $rowbuf_m7_spacing -pitch $rowbuf_m7_pitch -offset $rowbuf_m7_offset
add_pdn_connect -grid rowbufs -layers {M4 M5}
add_pdn_connect -grid rowbufs -layers {M5 M6} -cut_pitch $v5_cut_pitch
add_pdn_connect -grid rowbufs -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid rowbufs -layers {M7 M8} -cut_pitch $v7_cut_pitch

# Banks and tables: reach their M4 supply pins from the core's M5 straps
define_pdn_grid -name macros -voltage_domains Core -macro \
    -cells {fakeram7_256x256 fakeram7_64x256} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
puts "power grid: wrote $::env(FLOW_OUTPUT)"
