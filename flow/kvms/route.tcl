# kvms filler and decap cells, then detailed route on the global route's guides

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]

# global route again
# The global-route stage may have set the taps' chains again after its last
# route, so every net is routed once more here, and the taps and slack are
# reported on these wires, which the detailed router follows.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose {*}$global_route_args
estimate_parasitics -global_routing
file delete $reports/detailed_route_clock.rpt $reports/detailed_route_slack.rpt
report_kvms_clock $reports/detailed_route_clock.rpt "global route before the detailed route"
report_kvms_slack $reports/detailed_route_slack.rpt "global route before the detailed route"

# fill
# Decap cells placed after routing can break spacing to the wires, so every
# gap is filled before the router runs.
filler_placement $tech(fill_cells)
global_connect
check_placement

# route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1

write_db $::env(OUT)
