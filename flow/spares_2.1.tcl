# Settings of release 2.1: the spare field
# flow/settings.tcl reads this file after the grade's, so release 2.1 keeps
# the grade's pins and levers. The field's plan and its sizing are in
# runs/spares-1.rst.

# Spare field, made after global placement (flow/spare_field.tcl)
# The grid's columns fall in the middle of the outer bank channels (x 47.9
# and 332.2 um, eight pitches apart) and one row runs along the middle of
# the bank gap (y 94.9 um); pitches of 35.54 um across and 36.6 um up leave
# every spot of a grid cell within 25.5 um of a point. Points are dropped
# inside the macros grown by 3 um (the 2 um halo and the cluster's own
# width), and added where a spot of the standard-cell area is farther than
# 26 um from every cluster, which leaves 4 um for the legalizer's moves under
# the 30 um reach (3 um left the farthest cell at 29.5 um, runs/spares-2.rst). The
# fabric clock's register region gets three fixed clusters with two hclk
# flops each; grid points inside it are dropped.
# The mix carries release 1.1's change (39 gates mapped onto these kinds are
# 63 gates, with 22 AO22 and 20 NOR2) from six clusters, the fewest that
# lie within 60 um of the fabric clock's reset synchronizer. Inputs are tied
# in groups of 24, the flow's fanout bound.
set spare_field {
    pitch {35.54 36.6}
    origin {47.9 94.9}
    macro_margin 3.0
    halo 2.0
    cover 26.0
    sample_step 2.0
    fixed_box {98 146 142 188}
    fixed {{106.0 160.0} {120.0 178.0} {134.0 160.0}}
    fixed_group hclk_registers
    grid_flops 1
    fixed_flops 2
    mix {
        inv INVx2_ASAP7_75t_L
        nand2 NAND2x1_ASAP7_75t_L
        nor2 NOR2x1_ASAP7_75t_L
        aoi22 AOI22x1_ASAP7_75t_L
        oai22 OAI22x1_ASAP7_75t_L
        xor2 XOR2x1_ASAP7_75t_L
        ao22 AO22x1_ASAP7_75t_L
        buf BUFx4_ASAP7_75t_L
    }
    count {inv 2 nand2 2 nor2 4 aoi22 1 oai22 1 xor2 1 ao22 4 buf 1}
    flop SDFHx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
    tie_fanout 24
}

# Sizing rule of the field, which its own check judges
# Release 1.1's change mapped onto the spare kinds, with its two flops; the
# clusters within spare_change_reach of a unit's registers must hold it in
# that unit's clock domain, and every placed cell must lie within spare_reach
# of a cluster.
set spare_change {inv 9 nand2 9 nor2 20 aoi22 2 xor2 1 ao22 22 flop 2}
set spare_reach 30.0
set spare_change_reach 60.0
set spare_fabric_flops 4
