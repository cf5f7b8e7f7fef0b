# Timing ECO of the 160 MHz grade

# The releases' ECO (eco.tcl), with each corner timed on its own parasitics
# (5_route_slow.spef, 5_route_fast.spef from extract_signoff_rc.tcl). One
# SPEF read without a corner serves every corner, and the slow corner's
# capacitance at the fast corner reads hold up to 0.2 ns better than
# sign-off does. The releases' script is not changed: its SPEF read is
# wrapped here for the time of that script, and put back after it.
rename ::read_spef ::read_spef_once
proc ::read_spef {path} {
    foreach corner $::env(CORNERS) {
        ::read_spef_once -corner $corner [file rootname $path]_$corner.spef
    }
}
source [file join [file dirname [info script]] eco.tcl]
rename ::read_spef {}
rename ::read_spef_once ::read_spef
