# Settings of release 3.0: the low-power respin
# flow/settings.tcl reads this file after release 2.1's, so release 3.0 keeps
# the grade's pins and levers and release 2.1's spare field. The plan is in
# runs/lp-1.rst.

# A planned tree for scan_mode
# scan_mode is the test input of every clock gate, and the memory gates put
# 26 of them beside the macros at the die's corners. In func mode it has
# scan_en's budget, and the repeaters that placement strung along its net
# missed it by 47 ps at the tree stage (runs/lp-1.rst). It gets a tree like
# scan_en's, with leaves of 8 gates.
lappend signal_trees {scan_mode {{8 BUFx12f_ASAP7_75t_SL} {4 BUFx16f_ASAP7_75t_SL}} 2 BUFx24_ASAP7_75t_SL 100}

# SLVT cones of the gates' test input and of the memory gates' enables
# The row buffers' and tables' enables are logic, and the gate's clock is
# tapped ahead of its stations, so their gating paths have less time than
# the macro's own enable pin (+2.6 ps at the tree stage, runs/lp-1.rst).
lappend vt_cones {scan_mode fanout {scan_mode}}
lappend vt_cones {memory_gates fanin {*u_write_gate.u_icg *u_read_gate.u_icg *u_clock_gate.u_icg}}

# Hold repair of the AXI ready inputs on their capturing branches (G-6)
# Release 2.1's repair put two hold buffers (55 ps) on the shared ready net,
# which took the AXI ready class from +28.8 ps to +4.9 ps.
set hold_branch_ports {axi_awready axi_wready axi_arready}

# No clock inverters in data repair
# Placement's repair strung a CKINVDCx16 on scan_en in release 3.0's first
# placement with the stream unit's gate, and the signal tree, which takes
# buffers and inverters alone as repeaters, found one load inverted.
lappend dont_use CKINVDC*

# Spare clusters at a 24 um cover
# In the full run of 69f7887, release 3.0's repair left four cells up to
# 30.6 um from a cluster, over the sizing rule's 30 um: at release 2.1's
# cover of 26 um the legalizer and the later repair buffers had 4 um. A
# cover of 24 um leaves 6 um (runs/lp-2.rst).
dict set spare_field cover 24.0

# Setup repair to 25 ps in the ECO stage
# The repair before it works to a margin of 0 on the routed wires, so a class
# stays wherever placement left it above 0. With no hold buffer left on the
# ready inputs, the AXI ready class stood at +8.9 ps at the finish stage of
# 8c1f91a's layout, on a BUFx2 that drives 31 loads with a 104 ps edge; the
# class must reach +20 ps at SS.
set eco_setup_margin 25
