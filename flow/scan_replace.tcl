# Scan flops in place of plain flops

# Swap before the power grid is built; the stock scan commands crash on IHP
# once it exists, so this works on the database directly.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [dict create \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# the scan enable net, which reaches every scan flop
set scan_en [$block findBTerm scan_en]
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $scan_en connect $enable
}

# collect first, since the loop below destroys instances
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_master [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# rebuild each flop as its scan twin under the same name and nets
set dbu [$block getDbUnitsPerMicron]
set added 0.0
foreach inst $flops {
    set name [$inst getName]
    set old [$inst getMaster]
    set new [$db findMaster [dict get $scan_master [$old getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    set added [expr {$added + ([$new getWidth] * double([$new getHeight]) - [$old getWidth] * double([$old getHeight])) / ($dbu * $dbu)}]
}
puts [format "scan: %d flops replaced by scan flops, %.0f um2 added" [llength $flops] $added]
