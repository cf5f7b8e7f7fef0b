# Capture flops pulled back to their pins

# Global placement keeps the capture and grant flops inside their band, but
# a flop at the head of a scan chain is drawn towards the chain's port across
# the die. Move each that lies over 30 um from its pin (the data pin it
# samples or the grant pin it drives) to just under that pin; detailed
# placement then legalizes it within the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0

# The port of a net, or of the net one port buffer away.
proc port_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return $bterm }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
        set other [$cell findITerm [expr {[$iterm isOutputSignal] ? "A" : "X"}]]
        foreach bterm [[$other getNet] getBTerms] { return $bterm }
    }
    return ""
}

# The port that a net reaches through up to four cells: bits 1:0 of each
# grant leave through two gates, and the timing repair of global placement
# can put inverters in front of them.
proc port_ahead {net levels} {
    set port [port_of $net]
    if {$port ne "" || $levels == 0 || $net eq "NULL"} { return $port }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[$cell findITerm Q] ne "NULL"} continue
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal]} continue
            set port [port_ahead [$output getNet] [expr {$levels - 1}]]
            if {$port ne ""} { return $port }
        }
    }
    return ""
}

# the data pin a flop samples, else the pin it drives
proc pin_of {inst} {
    set iterm [$inst findITerm D]
    if {$iterm ne "NULL"} {
        set port [port_of [$iterm getNet]]
        if {$port ne ""} { return $port }
    }
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL"} { return "" }
    return [port_ahead [$iterm getNet] 4]
}
foreach region [$block getRegions] {
    if {![string match lane*_capture [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set pin [pin_of $inst]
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
