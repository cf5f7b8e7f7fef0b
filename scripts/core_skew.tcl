# core_clk arrivals at register and SRAM clock pins

source [file join [file dirname [info script]] load_design.tcl]

set out [need_env TIMING_OUT]

# Register clock pins of core_clk, gated ones included. The timer counts
# the SRAMs as registers too, so they are split off here, and clock gates
# must not count at all.
set registers {}
set gates 0
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell_type]} continue
    if {[string match *lgcp* $cell_type]} {
        incr gates
        continue
    }
    lappend registers $pin
}
puts "skew: [llength $registers] register clock pins on core_clk, $gates clock gate pins left out"

# SRAM clock pins by their Liberty names; the BIST clocks are left out
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} { lappend macros $pin }
    }
}
puts "skew: [llength $macros] SRAM clock pins"
if {![llength $registers] || ![llength $macros]} { fail "no register or no SRAM clock pin on core_clk" }

set root [arrival [sta::get_port_pin [get_ports core_clk]] rise]
set channel [open $out.part w]
puts $channel "# design [file tail $design]"
puts $channel "# parasitics $parasitics"
puts $channel "kind,pin,arrival_ns"
foreach {kind pins} [list register $registers sram $macros] {
    foreach pin $pins {
        puts $channel [format "%s,%s,%.4f" $kind [get_full_name $pin] [expr {[arrival $pin rise] - $root}]]
    }
}
puts $channel "# complete"
close $channel
file rename -force $out.part $out
puts "skew: wrote $out"
