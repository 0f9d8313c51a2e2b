# pdp_slice clock tree and repair settings

# clock tree
# The ports' budgets follow the tree, so the tree step repairs nothing itself and
# post_cts.tcl repairs after sourcing the SDC again.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
# Clock nets keep the default width and spacing. The frame status array's 64 entry clock gates
# and their root buffers stand in one small patch, and with the tree builder's non-default rule
# on those roots the global route needed thirty extra iterations there and its route after
# repair did not end (run S9). Without the rule it needed three (run S9b).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -apply_ndr none
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
