# pdp_top clock tree and repair settings

# clock tree
# clock_trunk.tcl builds the trunk to the slices and the taps, and hands the tree builder only
# the nets below the taps and gates. clock_balance.tcl delays the taps, sources the SDC again
# and repairs, so the tree step repairs nothing itself.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
# Leaf clusters of at most 25 um across: in run T14 three distributor field registers, on
# leaves that spread along the strip, saw 61.6 ps of clock slew at the typical corner against 60.
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = flow/pdp_top/clock_trunk.tcl
export POST_CTS_TCL = flow/pdp_top/clock_balance.tcl
export TOP_CLOCK_SPAN = 120
export CONSTRAINTS_SDC = constraints/pdp_top_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
