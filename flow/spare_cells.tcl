# Spare cells for metal-only changes

read_db $::env(RESULTS_DIR)/4_2_scan_hold.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Each group holds the cells that an ECO most often needs, with one tie
# cell of each level for their inputs. Outputs stay open.
set group_cells {
    inv   sg13g2_inv_2
    buf   sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    mux2  sg13g2_mux2_1
    flop  sg13g2_sdfrbpq_1
}
set high_inputs {RESET_B}
set columns 16
set rows 10
set clearance 20.0

# areas that take no spare: macros with a clearance, and the keep-out
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
        [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
        [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
}

proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc add_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} { error "spares: could not create $name" }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Place a group at each free point of a grid over the core.
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $rows}]
set groups 0
set spares 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
        if {[is_blocked $x $y]} continue
        set prefix [format "spare_r%d_c%02d" $row $column]

        # tie cells first, then the group in a row beside them
        set high [odb::dbNet_create $block ${prefix}_high]
        set low [odb::dbNet_create $block ${prefix}_low]
        [[add_cell sg13g2_tiehi ${prefix}_tiehi $x $y] findITerm L_HI] connect $high
        [[add_cell sg13g2_tielo ${prefix}_tielo [expr {$x + 3}] $y] findITerm L_LO] connect $low
        set offset 6.0
        foreach {kind master_name} $group_cells {
            set inst [add_cell $master_name ${prefix}_$kind [expr {$x + $offset}] $y]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                $iterm connect [expr {$pin in $high_inputs ? $high : $low}]
            }
            $inst setDoNotTouch 1
            set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu) + 1.0}]
            incr spares
        }
        foreach tie [list ${prefix}_tiehi ${prefix}_tielo] {
            [$block findInst $tie] setDoNotTouch 1
        }
        incr groups
    }
}
puts "spares: $spares cells in $groups groups on a grid of $columns by $rows"

# supplies, then legalize without moving the placed design much
global_connect
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_3_spare_cells.odb
