# Placed netlist for eqcheck

# Inputs from the environment: EQUIV_DB and EQUIV_NETLIST. The scan outputs
# are taken off this copy, as off the reference, since the RTL ties them low
# and the stitched chains drive them; scan_en is held at 0 in the job.
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

set removed 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    odb::dbBTerm_destroy $bterm
    incr removed
}
if {$removed != 9} {
    error "equivalence: removed $removed scan outputs, not 9"
}
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $::env(EQUIV_NETLIST)
puts "equivalence: $::env(EQUIV_NETLIST) without its $removed scan outputs"
