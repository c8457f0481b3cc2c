# kvms global route on M2 to M7, congestion, and repair on the routed estimate
# The taps stage has routed once and left the reports of that route.

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock.tcl]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster [lindex $tech(cts_buffers) 0]]

route_capacity
# The first route takes the stock layer assignment, on which repair can route
# its changes by increments: after a resistance-aware route, the first of
# those stopped with GRT-0183 (heap underflow in 3D maze routing, on a
# write-data net into u_bank3's pin), even with the option turned off for
# them by resistance_aware_off (trial from run top-signoff-6's tree), so the
# router keeps more of that route than the option. Repair therefore works on
# the slower stock wires, and the route after it assigns layers by
# resistance.
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose \
  -congestion_iterations $route_congestion_iterations

estimate_parasitics -global_routing
report_kvms_clock $reports/route_global_clock.rpt "after the taps are balanced"
report_kvms_slack $reports/route_global_slack.rpt "after the taps are balanced"

# repair
# Repairs are timed on the global route's wires and then routed again in
# full. Incremental routing during repair stopped with GRT-0228 (an edge usage
# of 65535) on this top.
#
# Repair aims above the stage's margin by an allowance for the route after it,
# on which the stage is judged: between the stock wires that repair is timed
# on and that route, the worst path moved by -10.9 ps in run release-1.2
# (-56.7 to -67.6 ps), by -1.1 ps in a trial with one more setup repair on
# the same tree (+10.1 to +9.0 ps), and by -9.0 ps in run top-signoff-10. With
# the top's wires kept off the banks (bank_clear_layers in settings.tcl) it
# moved by -28.2 ps in run top-signoff-13 (+20.1 to -8.1 ps, on
# desc_valid to u_desc_if.ready), and by -31.8 ps in run top-signoff-14,
# which aimed 30 ps above the margin (+40.1 to +8.3 ps): aiming 20 ps
# higher there gained 16.4 ps after the route by resistance. The allowance
# of 40 ps covers that run's shortfall of 1.7 ps at that rate with 6 ps to
# spare. The stock wires carry more of their length on M3 and M5 than that
# route, so the M3 and M5 capacitance of flow/kvms/rc.tcl, raised to the
# fit of the rule's own route, brings the two routes' timing closer. On the tree
# of release 1.2, the first setup repair stopped at -52.4 ps when aiming at
# 10 or 15 ps, and reached +5.1 ps when aiming at 20 ps.
set route_repair_allowance 40
set route_repair_target [expr {$route_setup_margin + $route_repair_allowance}]
repair_design_all_modes -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_repair_target -repair_tns 100

# Hold repair keeps the setup target, and setup is repaired again around the
# hold buffers whenever it falls below the target, without removing them;
# hold is repaired again if that setup repair takes it below its margin. In
# run release-1.2, hold repair put an HB4xp67 (145.7 ps at SS) at the root of
# wr_valid's fan-out, behind its port buffer, and the enable checks of
# u_write_if's four clock gates went from above the margin to -56.7 ps on the
# stock route, although repair_timing -hold was given the setup margin. The
# trial above with one more setup repair read +10.1 ps there.
# scan_en is freed for hold repair and its measure, so that the scan paths get
# their hold repair here as well; setup is measured and repaired with it held,
# as sign-off's modes hold it.
set held [get_ports $scan_enable_port]
set_false_path -hold -from $held
proc hold_scan_enable {} {
  set_case_analysis [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}] $::held
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc worst_hold {} {
  unset_case_analysis $::held
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  hold_scan_enable
  return $slack
}
foreach round {1 2} {
  unset_case_analysis $held
  repair_timing -hold -hold_margin $hold_margin -setup_margin $route_repair_target -max_buffer_percent 40
  hold_scan_enable
  set setup [worst_setup]
  puts [format "route: hold repair %d, setup %.1f ps, hold %.1f ps" $round $setup [worst_hold]]
  if {$setup >= $route_repair_target} {
    break
  }
  repair_timing -setup -setup_margin $route_repair_target -repair_tns 100 -skip_buffer_removal
  set hold [worst_hold]
  puts [format "route: setup repair after hold repair %d, setup %.1f ps, hold %.1f ps" $round [worst_setup] $hold]
  if {$hold >= $hold_margin} {
    break
  }
}
detailed_placement
check_placement
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose {*}$global_route_args \
  -congestion_iterations $route_congestion_iterations
resistance_aware_off
global_connect

estimate_parasitics -global_routing
report_kvms_clock $reports/route_global_clock.rpt "after repair"
report_kvms_slack $reports/route_global_slack.rpt "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_global_slack.rpt
report_design_area >> $reports/route_global_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_global_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/route_global_timing.rpt

# tap balance, once more
# In run top-signoff-1 the taps, balanced on the first global route, had
# drifted 58 ps apart again after this route and the detailed route. Each
# chain is set again on this route's wires. The nets that change are routed
# again, with all others, at the start of the detailed-route stage, since
# timing in this session after a change to the clock nets stopped with
# EST-0104.
if {[balance_taps $reports/route_global_taps_repaired.rpt]} {
  detailed_placement
  check_placement
  global_connect
}

write_db $::env(OUT)
