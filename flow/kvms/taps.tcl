# kvms global route, and the taps' chains set again on its wires

set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock.tcl]
file delete $reports/route_global_clock.rpt $reports/route_global_slack.rpt $reports/route_global_taps.rpt
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster [lindex $tech(cts_buffers) 0]]

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose

estimate_parasitics -global_routing
report_kvms_slack $reports/route_global_slack.rpt "after global route"

# tap balance
# On the routed wires the taps' registers drifted apart by up to 67 ps at SS,
# against 18 ps on the tree's placement estimate, which cost cross-tap paths
# that much of setup and hold. Each tap's chain is set once more so that its
# registers come nearest the mean of all of them.
report_kvms_clock $reports/route_global_clock.rpt "after global route"
sta::worst_slack_cmd max
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend arrivals [tap_of [lindex [$inst getLocation] 0]] [dict get [rise_arrival $pin] SS]
}
set means [dict map {tap times} $arrivals { mean $times }]
set target [mean [dict values $means]]
set handle [open $reports/route_global_taps.rpt w]
puts $handle [format "%-4s %10s %10s %10s %10s" tap "mean SS" "stage SS" stages "new stages"]
set changed 0
foreach tap [lsort -integer [dict keys $means]] {
  set count [chain_length $tap]
  set stage_delay [expr {[chain_delay $tap SS] / $count}]
  set stages [expr {max(1, $count + round(($target - [dict get $means $tap]) / $stage_delay))}]
  puts $handle [format "%-4s %10.1f %10.1f %10d %10d" $tap [dict get $means $tap] $stage_delay $count $stages]
  if {$stages != $count} {
    set_chain $tap $stages
    incr changed
  }
}
close $handle
puts [exec cat $reports/route_global_taps.rpt]
if {$changed} {
  detailed_placement
  global_connect
}

write_db $::env(OUT)
