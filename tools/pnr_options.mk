# laypnr's own options for the flow's steps. A level's config.mk sets the values in the flow's
# variables and includes this file last.

# The tree builder spends skew on timing unless -max_skew bounds it. CTS_ARGS replaces the
# flow's options of the tree builder, so they are repeated.
ifneq ($(CTS_MAX_SKEW),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
endif

# The router keeps nets to a range of layers by a command of its own, which the flow's scripts
# reach through this hook.
export NET_LAYERS_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/net_layers.tcl
