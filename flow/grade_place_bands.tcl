# Placement bands of the 160 MHz grade

# The releases' capture bands (capture_band.tcl), then a band for each lane's
# receiver (lane_band_stage.tcl).
source [file join [file dirname [info script]] capture_band.tcl]
source [file join [file dirname [info script]] lane_band_stage.tcl]
