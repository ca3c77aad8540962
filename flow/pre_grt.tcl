# Protect the SRAM branches through the repair at global route

# Keep the nets that feed both an SRAM branch and other logic as they are
# while the stage repairs design and timing, as the repairs after the tree and
# on the routed design do. Without it the repair put a hold delay cell on a
# hist_wdata bit ahead of three table inputs and of two other loads.
source $::env(FLOW_CONFIG_DIR)/sram_hold_branch.tcl
sram_branch_protect
