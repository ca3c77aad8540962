# Layout tool settings beyond OpenROAD's

# Clock tree: the flags of CTS_CLUSTER_SIZE are repeated, because CTS_ARGS
# replaces them. -max_skew bounds the skew that the tree builder would
# otherwise spend on data paths, and no gate of the clock network is copied.
# The tree is built of buffers alone, sg13g2_buf_4 at the sink clusters of
# eight and sg13g2_buf_8 and sg13g2_buf_16 above them (the plan's clock tree).
# A sink cluster spans at most 120 um. A clock net between the channels above
# and below a pair of the east tables must go round the pair's west end, which
# the tree builder's wire estimate does not see. Built without the bound, the
# tree of release 4.2's netlist had five such nets and 0.724 ns of routed skew
# on clk_core; with it, six such nets and 0.394 ns (run record Route 15). The
# bound changes the tree but keeps no net from going round a pair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -max_skew 0.3 -no_gate_clones -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_max_diameter 120

# Settings sourced before the repairs of placement and kept in the database
export LAYOUT_TOOL_TCL = $(abspath tools/layout_parts.tcl)

# Timing repair on the routed design, before fill
export POST_DETAIL_ROUTE_TCL = $(abspath tools/post_route.tcl)

LAYOUT_TOOL_INPUTS := tools/layout.mk tools/layout_parts.tcl
