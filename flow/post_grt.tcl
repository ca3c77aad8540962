# Release the SRAM branches and check the port buffers after global route

sram_branch_release
source $::env(FLOW_CONFIG_DIR)/check_ports.tcl
