# Floorplan figures shared by the hooks

namespace eval plan {
    # outline
    variable utilization 0.52
    variable aspect 1.6
    variable core_margin 4.8

    # TSV keep-out on the north edge, as shares of the die
    variable keepout_x {0.55 0.80}
    variable keepout_depth 0.20

    # macro columns
    variable column_inset 60.0
    variable pair_channel 100.0
    variable pair_gap 40.0
    variable row_channel 100.0
    variable keepout_clearance 80.0

    # Lane of each pair position: the outer lanes take the upper pairs, which
    # lie nearer their pins, and the inner lanes the lower pairs.
    variable pair_lane {west_upper 0 west_lower 1 east_lower 2 east_upper 3}

    # lane pin groups on the north edge, centres as shares of the die width
    variable lane_centre {0 0.17 1 0.42 2 0.86 3 0.945}
    variable pin_pitch_north 3.84
    variable pin_pitch_south 4.8
    variable pin_pitch_west 4.2

    # Derive lane and window of a bank from its instance path, such as
    # u_lane2.u_bank1.u_sram or g_lane[2].g_window[1].u_bank.u_sram: lane<k>
    # gives the lane and the bank<j>, window<j> or win<j> after it the window,
    # each with an optional _ or [ before the digit.
    variable bank_pattern {lane(?:_|\\?\[)?(\d).*(?:bank|window|win)(?:_|\\?\[)?(\d)}

    # Row buffer index from names such as u_rowbuf0, g_row_buffer[1] or
    # u_row_buffer_control.g_buffer[1].u_row_buffer.u_macro.
    variable row_pattern {buf[a-z]*(?:_|\\?\[)?(\d)}

    proc dbu {} {
        return [[ord::get_db_block] getDbUnitsPerMicron]
    }

    proc um {value} {
        return [expr {round($value * [dbu])}]
    }

    # die and core as {x0 y0 x1 y1} in microns
    proc die {} {
        set box [[ord::get_db_block] getDieArea]
        set d [dbu]
        return [list [expr {[$box xMin] / double($d)}] [expr {[$box yMin] / double($d)}] \
            [expr {[$box xMax] / double($d)}] [expr {[$box yMax] / double($d)}]]
    }

    proc core {} {
        set box [[ord::get_db_block] getCoreArea]
        set d [dbu]
        return [list [expr {[$box xMin] / double($d)}] [expr {[$box yMin] / double($d)}] \
            [expr {[$box xMax] / double($d)}] [expr {[$box yMax] / double($d)}]]
    }

    # keep-out as {x0 y0 x1 y1} in microns
    proc keepout {} {
        variable keepout_x
        variable keepout_depth
        lassign [die] x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        return [list [expr {$x0 + [lindex $keepout_x 0] * $width}] [expr {$y1 - $keepout_depth * $height}] \
            [expr {$x0 + [lindex $keepout_x 1] * $width}] $y1]
    }

    proc macros {} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend found $inst }
        }
        return $found
    }

    # Banks as a dict lane -> window -> instance, found by master and named by
    # bank_pattern.
    proc banks {} {
        variable bank_pattern
        set found {}
        foreach inst [macros] {
            if {![string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} continue
            if {![regexp $bank_pattern [$inst getName] -> lane window]} {
                error "bank [$inst getName]: no lane and window in its name"
            }
            dict set found $lane $window $inst
        }
        return $found
    }

    # Row buffers in index order; by name where the index is missing.
    proc row_buffers {} {
        variable row_pattern
        set found {}
        foreach inst [macros] {
            if {![string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} continue
            set index [llength $found]
            regexp $row_pattern [$inst getName] -> index
            lappend found [list $index [$inst getName] $inst]
        }
        return [lmap row [lsort -index 0 -integer [lsort -index 1 $found]] { lindex $row 2 }]
    }

    # Heights of the macro stack above the core's south edge: row buffer,
    # its channel, the lower pair, the gap, the upper pair. The gap between
    # pairs gives way if the east stack would come within the clearance of
    # the keep-out.
    proc stack {} {
        variable pair_channel
        variable pair_gap
        variable row_channel
        variable keepout_clearance
        set bank_height [master_height RM_IHPSG13_2P_256x32_c2_bm_bist]
        set row_height [master_height RM_IHPSG13_1P_256x64_c2_bm_bist]
        lassign [core] cx0 cy0 cx1 cy1
        lassign [keepout] kx0 ky0 kx1 ky1
        set height [expr {$row_height + $row_channel + 4 * $bank_height + 2 * $pair_channel + $pair_gap}]
        set margin [expr {$ky0 - $keepout_clearance - ($cy0 + $height)}]
        set gap $pair_gap
        if {$margin < 0} {
            set gap [expr {floor(($pair_gap + $margin) * 100) / 100.0}]
            set margin [expr {$margin + $pair_gap - $gap}]
        }
        set lower_mx [expr {$row_height + $row_channel}]
        set lower_r0 [expr {$lower_mx + $bank_height + $pair_channel}]
        set upper_mx [expr {$lower_r0 + $bank_height + $gap}]
        set upper_r0 [expr {$upper_mx + $bank_height + $pair_channel}]
        set top [expr {$upper_r0 + $bank_height}]
        return [dict create lower_mx $lower_mx lower_r0 $lower_r0 upper_mx $upper_mx upper_r0 $upper_r0 \
            top $top gap $gap gap_centre [expr {$lower_r0 + $bank_height + $gap / 2.0}] margin $margin]
    }

    proc master_height {name} {
        set master [[ord::get_db] findMaster $name]
        return [expr {[$master getHeight] / double([dbu])}]
    }

    proc master_width {name} {
        set master [[ord::get_db] findMaster $name]
        return [expr {[$master getWidth] / double([dbu])}]
    }

    # cell and macro area of the netlist, um2
    proc areas {} {
        set block [ord::get_db_block]
        set d [dbu]
        set cells 0.0
        set macros 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {[$master getWidth] * double([$master getHeight]) / ($d * $d)}]
            if {[$master isBlock]} {
                set macros [expr {$macros + $area}]
            } else {
                set cells [expr {$cells + $area}]
            }
        }
        return [list $cells $macros]
    }

    # Size the core for the target utilization, keep-out included. The die
    # is the core plus a margin on every side and has the exact aspect, so
    # the core height h solves aspect * (h + 2m) - 2m = core area / h. The
    # core is then snapped to whole rows and sites. Returns {die core} as
    # DIE_AREA and CORE_AREA lists in microns.
    proc outline {cells macros} {
        variable utilization
        variable aspect
        variable core_margin
        set area [expr {($cells + $macros) / $utilization}]
        set m $core_margin
        set a $aspect
        set height [expr {(-(2 * $a - 2) * $m + sqrt(pow((2 * $a - 2) * $m, 2) + 4 * $a * $area)) / (2 * $a)}]
        foreach lib [[ord::get_db] getLibs] {
            set site [$lib findSite $::env(PLACE_SITE)]
            if {$site ne "NULL"} break
        }
        set row_height [expr {[$site getHeight] / double([dbu])}]
        set site_width [expr {[$site getWidth] / double([dbu])}]
        set core_height [expr {round($height / $row_height) * $row_height}]
        set die_height [expr {$core_height + 2 * $m}]
        set die_width [expr {round($a * $die_height * 100) / 100.0}]
        set core_width [expr {int(($die_width - 2 * $m) / $site_width) * $site_width}]
        return [list [list 0 0 $die_width $die_height] \
            [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]]
    }

    # The core inside a given die, by the margin and snap of outline.
    proc core_of_die {die} {
        variable core_margin
        set m $core_margin
        lassign $die x0 y0 die_width die_height
        foreach lib [[ord::get_db] getLibs] {
            set site [$lib findSite $::env(PLACE_SITE)]
            if {$site ne "NULL"} break
        }
        set site_width [expr {[$site getWidth] / double([dbu])}]
        set core_width [expr {int(($die_width - 2 * $m) / $site_width) * $site_width}]
        return [list $m $m [expr {$m + $core_width}] [expr {$die_height - $m}]]
    }
}
