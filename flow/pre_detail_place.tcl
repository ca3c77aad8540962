# Before detailed placement

# Place the SRAM capture registers at their pins again, after the repair of
# placement has sized them
source [file join $::env(FLOW_CONFIG_DIR) sram_capture.tcl]
sram_capture_place
