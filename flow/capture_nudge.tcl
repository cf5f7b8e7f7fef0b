# Capture flops pulled back to their pins

# Global placement keeps the capture flops inside their band, but a flop at
# the head of a scan chain is drawn towards the chain's port across the die.
# Move each capture flop that lies over 30 um from its data pin to just under
# that pin; detailed placement then legalizes it within the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach region [$block getRegions] {
    if {![string match lane*_capture [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set d [$inst findITerm D]
            if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
            set pin ""
            foreach iterm [[$d getNet] getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set input [$driver findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    foreach bterm [[$input getNet] getBTerms] { set pin $bterm }
                }
            }
            foreach bterm [[$d getNet] getBTerms] { set pin $bterm }
            if {$pin eq ""} continue
            set pin_box [[lindex [$pin getBPins] 0] getBBox]
            set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set cx [expr {$x + $width / 2}]
            set cy [expr {$y + [[$inst getMaster] getHeight] / 2}]
            if {hypot($cx - $px, $cy - [$box yMax]) <= 30 * $dbu} continue
            set x [expr {max([$box xMin], min([$box xMax] - $width, $px - $width / 2))}]
            $inst setLocation $x [expr {[$box yMax] - 2 * [[$inst getMaster] getHeight]}]
            incr moved
        }
    }
}
puts "capture: $moved capture flops moved back under their pins"
