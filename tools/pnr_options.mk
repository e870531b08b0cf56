# laypnr's own options for the flow's steps. A level's config.mk sets the values in the flow's
# variables and includes this file last.

# The tree builder spends skew on timing unless -max_skew bounds it. CTS_ARGS replaces the
# flow's options of the tree builder, so they are repeated.
ifneq ($(CTS_MAX_SKEW),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
endif
