# Settings of the 1.2 GHz speed grade (release 2.0): the drop-in
# The grade takes release 1.1's place in the chip, so its outline is release
# 1.1's (make sizes the floorplan from release 1.0's cell area) and its pins
# are release 1.1's, in the same order: flow/pins_1.1.tcl holds them, written
# by scripts/pin_placement.py from release 1.1's DEF.
set pin_placement [file join [file dirname [info script]] pins_1.1.tcl]
