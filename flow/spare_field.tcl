# Spare field and revision cells
# A configuration may ask for a field of spare cells (the setting spare_field,
# empty for releases 1.0, 1.1 and 2.0). After global placement, clusters are
# made at the points of a grid over the standard-cell area, at fixed points
# for the fabric clock's registers, and where the grid leaves a spot of that
# area farther than the cover distance from every cluster. Each cluster holds
# the same mix of gates, its tie cells and its spare flops, placed at its
# point for the legalizer to spread. The revision cells, where the netlist has
# them, are placed as pairs beside the loads they drive.

# Boxes that no cluster may stand in, in um: the macros grown by the margin
proc spare_keepouts {margin} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / $units - $margin}] [expr {[$box yMin] / $units - $margin}] \
            [expr {[$box xMax] / $units + $margin}] [expr {[$box yMax] / $units + $margin}]]
    }
    return $boxes
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Sample points of the standard-cell area, every step um
proc spare_area_samples {step boxes} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    set samples {}
    for {set y [expr {[$core yMin] / $units + $step / 2}]} {$y < [$core yMax] / $units} {set y [expr {$y + $step}]} {
        for {set x [expr {[$core xMin] / $units + $step / 2}]} {$x < [$core xMax] / $units} {set x [expr {$x + $step}]} {
            if {![spare_inside $x $y $boxes]} { lappend samples [list $x $y] }
        }
    }
    return $samples
}

# Samples that lie farther than distance from every point
proc spare_uncovered {samples points distance} {
    set limit [expr {$distance * $distance}]
    set uncovered {}
    foreach sample $samples {
        lassign $sample x y
        set covered 0
        foreach point $points {
            lassign $point px py
            if {($x - $px) ** 2 + ($y - $py) ** 2 <= $limit} { set covered 1; break }
        }
        if {!$covered} { lappend uncovered $sample }
    }
    return $uncovered
}

# Cluster points: the grid, the fixed points, then points that cover the rest
# Each added point is the free sample near the first uncovered one that
# covers the most uncovered samples.
proc spare_points {} {
    global spare_field
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    lassign [dict get $spare_field pitch] pitch_x pitch_y
    lassign [dict get $spare_field origin] origin_x origin_y
    set margin [dict get $spare_field macro_margin]
    set cover [dict get $spare_field cover]
    set boxes [spare_keepouts $margin]
    set fixed_box [dict get $spare_field fixed_box]

    set grid {}
    set first_x [expr {$origin_x - floor(($origin_x - [$core xMin] / $units) / $pitch_x) * $pitch_x}]
    set first_y [expr {$origin_y - floor(($origin_y - [$core yMin] / $units) / $pitch_y) * $pitch_y}]
    for {set y $first_y} {$y < [$core yMax] / $units} {set y [expr {$y + $pitch_y}]} {
        for {set x $first_x} {$x < [$core xMax] / $units} {set x [expr {$x + $pitch_x}]} {
            if {[spare_inside $x $y $boxes] || [spare_inside $x $y [list $fixed_box]]} continue
            lappend grid [list $x $y]
        }
    }
    set fixed [dict get $spare_field fixed]

    set samples [spare_area_samples [dict get $spare_field sample_step] [spare_keepouts [dict get $spare_field halo]]]
    set added {}
    set uncovered [spare_uncovered $samples [concat $grid $fixed] $cover]
    while {[llength $uncovered]} {
        lassign [lindex $uncovered 0] first_x first_y
        set best ""
        set best_count -1
        foreach candidate $samples {
            lassign $candidate x y
            if {($x - $first_x) ** 2 + ($y - $first_y) ** 2 > $cover * $cover} continue
            if {[spare_inside $x $y $boxes]} continue
            set count [expr {[llength $uncovered] - [llength [spare_uncovered $uncovered [list $candidate] $cover]]}]
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        lappend added $best
        set uncovered [spare_uncovered $uncovered [list $best] $cover]
    }
    puts [format "spare field: %d grid points, %d fixed, %d added to cover every spot within %.1f um" \
        [llength $grid] [llength $fixed] [llength $added] $cover]
    return [list $grid $fixed $added]
}

# Make one cluster at a point
# Inputs are tied in groups of at most tie_fanout pins, each group on a tie
# cell of the cluster; gates and ties are kept from repair, the flops are not,
# since the tree builder must reach their clock pins.
proc spare_cluster {name x y clock flops} {
    global spare_field
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set tie_master [$db findMaster [dict get $spare_field tie]]
    set flop_master [$db findMaster [dict get $spare_field flop]]
    set clock_net [[$block findBTerm $clock] getNet]
    set scan_net [[$block findBTerm scan_en] getNet]
    set row_height [expr {int(round(0.270 * $units))}]

    set cells {}
    foreach {kind master_name} [dict get $spare_field mix] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare field: no cell $master_name" }
        for {set index 0} {$index < [dict get $spare_field count $kind]} {incr index} {
            lappend cells [odb::dbInst_create $block $master ${name}_${kind}_$index]
        }
    }
    set gates $cells
    set flop_insts {}
    for {set index 0} {$index < $flops} {incr index} {
        set inst [odb::dbInst_create $block $flop_master ${name}_flop_$index]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_net
        lappend flop_insts $inst
        lappend cells $inst
    }

    # Tie every gate input and each flop's data input low
    set pins {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
    }
    foreach inst $flop_insts {
        lappend pins [$inst findITerm D]
    }
    set fanout [dict get $spare_field tie_fanout]
    set ties 0
    for {set start 0} {$start < [llength $pins]} {incr start $fanout} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$ties]
        set net [odb::dbNet_create $block ${name}_low_$ties]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $pins $start [expr {$start + $fanout - 1}]] {
            $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        lappend cells $tie
        incr ties
    }

    foreach inst $gates {
        $inst setDoNotTouch 1
    }

    # Place the cells in two rows at the point
    set left [expr {int(round($x * $units))}]
    set bottom [expr {int(round($y * $units))}]
    set offsets {0 0}
    set index 0
    foreach inst $cells {
        set row [expr {$index % 2}]
        set offset [lindex $offsets $row]
        $inst setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset offsets $row [expr {$offset + [[$inst getMaster] getWidth]}]
        incr index
    }
    return [list [llength $gates] [llength $flop_insts] $ties $flop_insts]
}

# Make the spare field of the setting spare_field
proc make_spare_field {} {
    global spare_field
    if {![info exists spare_field] || ![llength $spare_field]} { return 0 }
    set block [ord::get_db_block]
    lassign [spare_points] grid fixed added

    set group [$block findGroup [dict get $spare_field fixed_group]]
    set totals {gates 0 flops 0 ties 0}
    set number 0
    foreach point [concat $grid $added] {
        set name [format "spare_g%02d" $number]
        lassign [spare_cluster $name {*}$point clk [dict get $spare_field grid_flops]] gates flops ties
        dict incr totals gates $gates
        dict incr totals flops $flops
        dict incr totals ties $ties
        puts [format "spare field: %s at %7.2f %7.2f, %d gates, %d clk flops, %d ties" $name {*}$point $gates $flops $ties]
        incr number
    }
    set number 0
    foreach point $fixed {
        set name [format "spare_h%02d" $number]
        lassign [spare_cluster $name {*}$point hclk [dict get $spare_field fixed_flops]] gates flops ties flop_insts
        if {$group ne "NULL"} {
            foreach inst $flop_insts { $group addInst $inst }
        }
        dict incr totals gates $gates
        dict incr totals flops $flops
        dict incr totals ties $ties
        puts [format "spare field: %s at %7.2f %7.2f, %d gates, %d hclk flops, %d ties" $name {*}$point $gates $flops $ties]
        incr number
    }
    puts [format "spare field: %d clusters, %d gates, %d flops, %d tie cells" \
        [expr {[llength $grid] + [llength $added] + [llength $fixed]}] \
        [dict get $totals gates] [dict get $totals flops] [dict get $totals ties]]
    return 1
}

# Place each revision pair beside the load of its bit
# The pair's cells stand side by side in one row, fixed, so that a later
# change of the bit moves a connection inside the pair and no cell.
# Rows are cut around the macros, so the row is taken at the load's x as well
# as its y; the first row at a y can end short of the load.
proc revision_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    error "revision cells: no row at $x $y"
}

proc revision_free {x0 x1 y0 y1 fixed} {
    foreach box $fixed {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

proc place_revision_pairs {} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set pairs [dict create]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {u_revision\.g_bit\[([0-9]+)\]} $name all bit]} continue
        dict lappend pairs $bit $inst
    }
    if {![dict size $pairs]} { return 0 }
    dict for {bit cells} $pairs {
        if {[llength $cells] != 2} { error "revision cells: bit $bit has [llength $cells] cells, not a pair" }

        # Find the load of the cell that drives the bit
        set load ""
        foreach inst $cells {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} { set load [$other getInst] }
                }
            }
        }
        if {$load eq ""} { error "revision cells: bit $bit drives no load" }

        # Put the pair on the row's sites at the load, clear of fixed cells
        lassign [$load getLocation] x y
        set row [revision_row $x $y]
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set width 0
        foreach inst $cells { incr width [[$inst getMaster] getWidth] }
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
        set y0 [$row_box yMin]
        set y1 [$row_box yMax]
        while {![revision_free $x [expr {$x + $width}] $y0 $y1 $fixed]} {
            incr x $site_width
            if {$x + $width > [$row_box xMax]} { error "revision cells: no room for bit $bit in its row" }
        }
        lappend fixed [list $x $y0 [expr {$x + $width}] $y1]
        set left $x
        foreach inst [lsort -command {apply {{a b} { string compare [[$a getMaster] getName] [[$b getMaster] getName] }}} $cells] {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        puts [format "revision cells: bit %d pair at %.3f %.3f beside %s" $bit \
            [expr {double($left) / $units}] [expr {double($y0) / $units}] [$load getName]]
    }
    return [dict size $pairs]
}
