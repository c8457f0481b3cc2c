# kvms placement repair, legalization and the placed timing report

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]

# unconstrained endpoints stop the run
sta::redirect_file_begin $reports/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -generated_clocks
sta::redirect_file_end
if {[file size $reports/place_check_setup.rpt] > 0} {
  puts [exec cat $reports/place_check_setup.rpt]
  error "check_setup reports problems, see $reports/place_check_setup.rpt"
}

# repair and legalize
# Ports that meet logic other than a register, a buffer or an inverter get a
# buffer between: in run top-signoff-1 the electrical check found 21 input
# ports (desc_data[10] and on) that met logic with nothing between, and in
# run top-signoff-2 six scan ports that met a bank's pin (scan_in[0] to [2]
# into the banks' chains, scan_out[0] and on from them). A bank counts as
# logic. The clock ports are left to the tree.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set side [expr {[$port getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$side && ([$master isBlock] || (![$master isSequential] && ![string match {BUF*} [$master getName]]
        && ![string match {INV*} [$master getName]]))} {
      set logic 1
    }
  }
  if {$logic && [$port getIoType] in {INPUT OUTPUT}} {
    insert_buffer -net [$net getName] -buffer_cell [$buffer_master getName] \
      -location [list [expr {[[$port getBBox] xCenter] / double([$block getDbUnitsPerMicron])}] \
                      [expr {[[$port getBBox] yCenter] / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name port_buf_[incr buffered]
  }
}
puts "place: $buffered ports buffered"

# broadcast nets: trees by location in place of the placer's buffer chains
set trees [fanout_trees $block $max_fanout $fanout_tree_group $fanout_tree_leaf_cell \
  $fanout_tree_branch_cell [list [[[$block findBTerm $scan_enable_port] getNet] getName]]]
puts "place: $trees nets given a buffer tree"

# repair_design leaves a net under case analysis alone, so the test controls
# are freed while it runs, scan_en's tree included.
estimate_parasitics -placement
set_max_fanout $max_fanout [get_ports $scan_enable_port]
# Long wires are split here, where legalization is cheap. Left to global
# route, their 2,290 buffers changed enough nets that the full route after
# them took 19 overflow passes and lost 95 ps to detours (run top-signoff-3).
repair_design_all_modes -slew_margin $slew_margin -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
sta::redirect_file_begin $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set summary [open $reports/place.txt w]
puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "instances [llength [$block getInsts]]"
close $summary
puts "place: [join [split [exec cat $reports/place.txt] \n] {, }]"

write_db $::env(OUT)
