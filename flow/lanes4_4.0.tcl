# Settings of release 4.0: the four-lane derivative
# flow/settings.tcl reads this file after release 3.0's, so release 4.0 keeps
# the grade's pins and levers, release 2.1's spare field and release 3.0's
# gates. The plan and the trial behind each entry are in runs/lanes4-1.rst.

# Outer bank channels of 15 um
# In the trial with release 3.0's floorplan the central region held 45.6% of
# its 27,643 um2 of room at placement, and the placer pushed 1,845 um2 of
# the lanes and factor generators into the outer channels and the bank gaps
# (factor generators 0 and 2 into the west channel, half of lane 1 into the
# east one). Release 3.0's finished channels are 5% and 10% full. Each
# micrometre taken off both channels gives the central region 372 um2; the
# outer banks' 1,044 wires and the pass-through still climb from M4 to M6 in
# the channel, on 312 M5 tracks of each.
set channel_width 15.0

# Spare grid on the narrower channels
# The columns stay in the middle of the outer channels (x 42.98 and 337.17
# um, eight pitches apart), so the pitch across grows to 36.77 um.
dict set spare_field origin {42.98 94.9}
dict set spare_field pitch {36.77 36.6}

# Memory gate taps against each macro's own stations (G-11)
# Release 3.0 tapped each gate where its pin landed on the registers of the
# leaf that it was hung beside; the row buffers' pins then landed up to
# 89.5 ps before their stations at SS.
set cts_gate_tap_reference stations

# Row buffers three grid steps higher
# The trial's three overflowed gcells were horizontal, under row buffer 3
# at y 1.7 to 9.1 um, where the AXI read data pins (x 165 to 185 um) fan
# out to their port registers in the band beneath the buffers. One grid
# step cleared them, but the netlist with the held-take flop, which
# synthesis builds at medium effort with 2,338 more cells, overflowed the
# same gcells again (3), two steps left none, and two steps with the
# shallower scan_en tree below left one at y 13.7 um. Three steps give the
# band three fifths more horizontal tracks than release 3.0's.
set rowbuf_lift 17.28

# scan_en tree one level shallower
# With the held-take flop's netlist, func-mode scan_en missed its 833 ps
# bound by 7.5 ps into lane 0's operand stations after both ECO rounds: the
# path ran through eight BUFx12f stages (288 ps), and the top level split
# the loads into halves whose buffers stood at their halves' centres, so the
# trunk went 135 um west to the west half's buffer and came back 36 um east.
# Eight branches from the second level up leave the tree one level shorter
# and let the root drive the third level directly.
set signal_trees [lmap entry $signal_trees {
    if {[lindex $entry 0] eq "scan_en"} {
        lset entry 1 2 {8 BUFx16f_ASAP7_75t_SL}
    }
    set entry
}]
