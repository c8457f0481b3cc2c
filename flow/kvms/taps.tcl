# kvms global route, and the taps' chains set again on its wires

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock.tcl]
file delete $reports/route_global_clock.rpt $reports/route_global_slack.rpt $reports/route_global_taps.rpt
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster [lindex $tech(cts_buffers) 0]]

route_capacity
# Overflow may stay on this route (see route_congestion_iterations in
# settings.tcl).
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose {*}$global_route_args \
  -allow_congestion
resistance_aware_off

estimate_parasitics -global_routing
report_kvms_slack $reports/route_global_slack.rpt "after global route"

# tap balance
# On the routed wires the taps' registers drifted apart by up to 67 ps at SS,
# against 18 ps on the tree's placement estimate, which cost cross-tap paths
# that much of setup and hold. Each tap's chain is set once more so that its
# registers come nearest the mean of all of them.
report_kvms_clock $reports/route_global_clock.rpt "after global route"
if {[balance_taps $reports/route_global_taps.rpt]} {
  detailed_placement
  global_connect
}

write_db $::env(OUT)
