# Worst lane, grant and distributor paths of the routed top, hop by hop, at one corner (sta)

foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_verilog $::env(BUDGET_NETLIST)
link_design pdp_top
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

set report [open $::env(BUDGET_REPORT) w]
foreach {name endpoints} {
  lane {u_arbiter.g_lane*lane_q*/D}
  grant {u_arbiter.lane_select*/D u_arbiter.vec_tx_ready*/D}
  distributor {u_distributor.g_slice*/D}
  entry {u_arbiter.g_entry*/D}
} {
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins $endpoints] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  puts $report "== $name\n[sta::redirect_string_end]"
}
close $report
