# Layout tool settings beyond OpenROAD's

# Clock tree: the flags of CTS_CLUSTER_SIZE are repeated, because CTS_ARGS
# replaces them. -max_skew bounds the skew that the tree builder would
# otherwise spend on data paths, and no gate of the clock network is copied.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -max_skew 0.3 -no_gate_clones

# Settings sourced before the repairs of placement and kept in the database
export LAYOUT_TOOL_TCL = $(abspath tools/layout_parts.tcl)

# Timing repair on the routed design, before fill
export POST_DETAIL_ROUTE_TCL = $(abspath tools/post_route.tcl)

LAYOUT_TOOL_INPUTS := tools/layout.mk tools/layout_parts.tcl
