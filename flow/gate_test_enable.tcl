# Test enable of the clock gates that synthesis infers
#
# Synthesis ties the test enable SCE of each clock gate that it infers to a
# tie-low cell. Each sg13g2_slgcp_1 whose SCE is driven by a tie cell is put
# on the scan_en port net here, so that the scan chains shift through every
# gate with the functional enable low. The RTL's own gates already hang on
# the scan_en tree and are left alone. Placement buffers the port net, and
# the port buffer stage puts one buffer beside the pin. A gate left with a
# tied test enable stops the stage.
proc gate_test_enable_tied {inst} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc connect_gate_test_enables {} {
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} { error "gate-test-enable: scan_en has no net" }
    set moved 0
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        incr gates
        if {![gate_test_enable_tied $inst]} continue
        set sce [$inst findITerm SCE]
        $sce disconnect
        $sce connect $scan_en
        incr moved
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        if {[gate_test_enable_tied $inst]} {
            error "gate-test-enable: [$inst getName] has its test enable tied"
        }
    }
    puts "gate-test-enable: $moved of $gates clock gates put on scan_en"
    return $moved
}
