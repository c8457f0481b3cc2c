# kvms filler and decap cells, then detailed route on the global route's guides

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]

# slew and wire length once more
# The global-route stage's setup repair removes buffers, and its last route
# moves the wires after its repair: in run top-signoff-7, 52 pins stood over
# the 320 ps slew limit on that route, up to 822.6 ps at
# u_bank7/req_wdata[108], on a net of 337 um from one BUFx24 to five banks'
# pins, where the stage's repair_design had split every wire at 150 um.
# repair_design runs again here on the placement estimate, before any route of
# this session, so that none of its changes is routed by increments.
estimate_parasitics -placement
repair_design_all_modes -slew_margin $slew_margin -max_wire_length $max_wire_length
detailed_placement
check_placement

# global route again
# The global-route stage may have set the taps' chains again after its last
# route, so every net is routed once more here, and the taps and slack are
# reported on these wires, which the detailed router follows.
route_capacity
global_route -congestion_report_file $reports/route_congestion.rpt -verbose {*}$global_route_args \
  -congestion_iterations $route_congestion_iterations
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
# The detailed router runs alone on the machine, on 14 of its 15 cores; the
# stage's other steps keep the level's 8 threads (up to run top-signoff-7 the
# router ran at 8). At a fixed count its result still varied between runs:
# the bank's extraction read -13.6 and -12.5 ps after the same global route
# (runs bank-signoff-7 and bank-signoff-8).
set_thread_count 14
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1

write_db $::env(OUT)
