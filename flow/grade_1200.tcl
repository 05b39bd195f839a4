# Settings of the 1.2 GHz speed grade (release 2.0): the levers
# flow/settings.tcl reads this file after flow/grade_1200_pins.tcl, so that
# each entry here replaces release 1.0's value for the grade only. Each entry
# gives its reason and the run record that judged it.

# SLVT by cone (lever 1 of the grade's plan, runs/grade-1.rst)
# At 833 ps the five modular multipliers (two lanes, the two factor
# generators, the power unit, with the power unit's operand registers, whose
# table fetch feeds it), the scan-enable tree in func mode and the AXI ready
# inputs are the classes that miss; their cones take SLVT. The strip
# stations stay LVT, since their margin is hold at FF.
set vt_cones {
    {multipliers fanin {g_lane*.u_lane.u_mul.* u_twiddle.g_lane*.u_facgen.u_mul.* u_twiddle.u_powers.u_mul.* u_twiddle.u_powers.operand_*}}
    {scan_enable fanout {scan_en}}
    {axi_ready fanout {axi_awready axi_wready axi_arready}}
}

# A planned tree for scan_en (lever 2, runs/grade-1.rst)
# In func mode scan_en's hclk budget (400 ps after the fabric clock's mean
# insertion) reaches the clk registers under the one-period crossing bound,
# which leaves about 250 ps from the pin to the farthest SE pin, 476 um away.
# The repeaters that placement strings along the net took 14 stages and
# 307 ps; a tree halved by location reaches every pin in six. Leaves drive
# 16 SE pins, the first branches 8 leaves, and the trunk above them 4
# branches each; from the third level up (the nets that run over 50 um)
# the trunk is routed on the clock layers at double width, with a repeater
# every 100 um or less along its edges: the root's edge of 224 um to its
# far branch took 100 ps in one wire.
set signal_trees {
    {scan_en {{16 BUFx12f_ASAP7_75t_SL} {12 BUFx16f_ASAP7_75t_SL} {4 BUFx16f_ASAP7_75t_SL}} 2 BUFx24_ASAP7_75t_SL 100}
}

# The fabric clock's registers beside its pin (lever 2, runs/grade-4.rst)
# scan_en's hclk budget counts from the mean insertion of the hclk tree, and
# timing-driven placement pulled the register file 90 um away from the hclk
# pin and the AHB-Lite pins, toward the core that reads its configuration:
# the hclk tree took 138 ps on average. The registers of hclk are kept in the
# free stretch under those pins (hclk at x 111.6 um on the north edge),
# between bank 2 and the forward twiddle table.
set register_regions {
    {hclk {98 146 142 188}}
}

# SLVT clock buffers (lever 3, runs/grade-1.rst)
# The hclk tree's three LVT stages are most of the 125 ps from which scan_en's
# hclk budget counts; with SLVT buffers both trees are faster, and the
# shorter clk tree also loses less to the 5% derates.
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
