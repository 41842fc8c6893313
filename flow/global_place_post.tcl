# After global placement: SRAM read registers, then the scan chains by location
source $::env(FLOW_DIR)/sram_dout_place.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
