# Later clock on the SRAM read capture registers

# Inputs from the environment: OFFSET_DB_IN, a clock-tree database,
# OFFSET_DB_OUT, OFFSET_CELL, the buffer to put in front of the capture
# registers' clock pins, and TIMING_LIBS, TIMING_SDC and TIMING_RC.
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(OFFSET_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

# one buffer in front of the capture registers of each leaf net
source [file join [file dirname [info script]] capture_offset_stage.tcl]
insert_capture_offset $::env(OFFSET_CELL)

# legalize the new buffers
detailed_placement
write_db $::env(OFFSET_DB_OUT)
