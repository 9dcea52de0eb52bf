# Timing repair on the routed block, the flow's last change to its netlist
#
# Sourced by the detailed routing step right after the router, with both corners, the merged
# constraints and the built tree loaded. Each round extracts the routed wires with the platform's
# extraction rules, repairs setup at the slow corner and hold at the fast one, and routes the
# changed nets again; a round that makes timing worse is undone. The placement-stage estimates
# miss what the router adds to a few long nets, and this round closes those on real wires.
# The hold margin is the flow's HOLD_SLACK_MARGIN, which the step does not keep in its variables.
set margins [dict create setup 5 hold 5]
log_cmd repair_routed_timing \
  -setup_margin [dict get $margins setup] \
  -hold_margin [dict get $margins hold] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
