# kvms clock tree: spine and taps by script, local trees by the tree builder,
# bank clk pins early by the bank's insertion, repair at SS and FF

set timing_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock.tcl]
file delete $reports/cts_clock.rpt $reports/cts_slack.rpt $reports/cts_taps.rpt

set dbu [$block getDbUnitsPerMicron]
set spine_master [[ord::get_db] findMaster $tech(cts_root_buffer)]
set delay_master [[ord::get_db] findMaster [lindex $tech(cts_buffers) 0]]

set insertion [bank_insertion SS]
puts [format "cts: bank insertion %.1f ps at SS" $insertion]

# A wire from x0 to x1 along y, with repeaters so that no piece is longer
# than spine_segment. Returns the net that reaches x1.
proc spine_wire {name input x0 x1 y} {
  global spine_master spine_segment
  set pieces [expr {int(ceil(abs($x1 - $x0) / $spine_segment - 1e-6))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set net [clock_buffer clkbuf_${name}_r$piece $spine_master $x $y $net clk_${name}_r$piece]
  }
  return $net
}

# Balanced binary tree over the taps: a node at the middle of its taps drives
# its two halves, every branch of a level with the same wire and buffers.
proc spine_node {input taps} {
  global spine_master spine_y
  set first [lindex $taps 0 0]
  set last [lindex $taps end 0]
  set centre [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}]
  if {[llength $taps] == 1} {
    return [list $first [clock_buffer clkbuf_tap_$first $spine_master $centre $spine_y $input clk_tap_$first]]
  }
  set net [clock_buffer clkbuf_spine_${first}_$last $spine_master $centre $spine_y $input clk_spine_${first}_$last]
  set half [expr {[llength $taps] / 2}]
  set found {}
  foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set middle [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2.0}]
    set wire [spine_wire spine_[lindex $part 0 0]_[lindex $part end 0] $net $centre $middle $spine_y]
    lappend found {*}[spine_node $wire $part]
  }
  return $found
}

# sinks
set clock_net [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
set banks {}
set taps {}
for {set index 0} {$index < $bank_count} {incr index} {
  set bank [$block findInst u_bank$index]
  set pin [$bank findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "cts: u_bank$index/clk is not on [$clock_net getName]"
  }
  set box [$pin getBBox]
  lappend taps [list $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  lappend banks $bank
}
set tap_x [lmap tap $taps { expr {[lindex $tap 1] * $dbu} }]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set inst [$iterm getInst]
  dict lappend sinks [tap_of [lindex [$inst getLocation] 0]] $iterm
}

# trunk and spine
# The trunk leaves the clock mux at the west end and runs east to the middle
# of the taps, where the spine splits.
set mux [$block findInst u_clock_mux.u_mux]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
set root_x [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}]
set trunk [clock_buffer clkbuf_trunk $spine_master [expr {$mux_x + 1.0}] $mux_y $clock_net clk_trunk]
set trunk [spine_wire trunk $trunk [expr {$mux_x + 1.0}] $root_x $trunk_y]
set tap_nets [spine_node $trunk $taps]

# tap loads
# Each tap drives the clk pin of the bank above it and, through a delay
# chain added below, the root of the local tree of the registers in its
# eighth of the strip.
set bank_y [expr {[lindex [[lindex $banks 0] getLocation] 1] / double($dbu) - $bank_halo - 1.0}]
set local_nets {}
dict for {tap net} $tap_nets {
  set bank_net [clock_buffer clkbuf_bank_$tap $spine_master [lindex $taps $tap 1] $bank_y $net clk_bank_$tap]
  [[lindex $banks $tap] findITerm clk] disconnect
  [[lindex $banks $tap] findITerm clk] connect $bank_net

  set pins [dict get $sinks $tap]
  set xs [lmap iterm $pins { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $pins { lindex [[$iterm getInst] getLocation] 1 }]
  set local [clock_buffer clkbuf_local_$tap $spine_master [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}] \
    $net clk_local_$tap]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $local
  }
  lappend local_nets [$local getName]
  puts "cts: tap $tap at [format %.1f [lindex $taps $tap 1]] um, [llength $pins] sinks"
}
global_connect

# local trees
# Clock gates are sinks of their tap's tree, and the gated nets get trees of
# their own, since the builder leaves a net that it is not given.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [concat $local_nets $gated_nets]] -root_buf $tech(cts_root_buffer) \
  -buf_list $tech(cts_buffers) -sink_clustering_enable -balance_levels
detailed_placement
global_connect

# delay chains
# The registers of a tap must be clocked the bank's insertion after its clk
# pin. A chain of stages between the tap and the local root adds what the
# tap's own tree lacks. Stages are counted back from the local root, so a
# chain grows and shrinks at the tap's end.
proc free_arrivals {corner} {
  global block
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        dict set gated [$load getName] 1
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set kind [expr {[dict exists $gated [$inst getName]] ? "gated" : "free"}]
    dict lappend found [list $kind [tap_of [lindex [$inst getLocation] 0]]] [dict get [rise_arrival $pin] $corner]
  }
  return [dict map {key values} $found { mean $values }]
}

proc chain_error {tap corner arrivals} {
  set bank [dict get [rise_arrival [get_pins u_bank$tap/clk]] $corner]
  return [expr {$::insertion + $bank - [dict get $arrivals [list free $tap]]}]
}

# first chains, from an estimate of a stage's delay
estimate_parasitics -placement
set arrivals [free_arrivals SS]
foreach tap [dict keys $tap_nets] {
  set needed [chain_error $tap SS $arrivals]
  if {$needed < 0} {
    error "cts: tap $tap's registers are clocked [format %.1f [expr {-$needed}]] ps too late for the bank"
  }
  set_chain $tap [expr {round($needed / $delay_stage_estimate)}]
}
detailed_placement
global_connect

# clock gates
# The registers behind the write buffer's clock gates are clocked later than
# the free ones by the gate and its own tree, and some of them take wr_data
# straight from the port. The gates of each tap share one buffer fed from the
# stage of the tap's chain that makes up the difference, so that they lead
# their tree by that much and load the chain with one pin.
proc gated_mean {gate corner} {
  set times {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set output [$load findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend times [dict get [rise_arrival [get_pins [$load getName]/CLK]] $corner]
      }
    }
  }
  return [mean $times]
}

# The chain stage, or the tap, whose output arrives nearest a time
proc chain_net {tap wanted corner} {
  global block
  set best ""
  for {set stage [expr {[chain_length $tap] - 1}]} {$stage >= -1} {incr stage -1} {
    set driver [expr {$stage < 0 ? "clkbuf_tap_$tap" : "clkbuf_delay_${tap}_$stage"}]
    set arrival [dict get [rise_arrival [get_pins $driver/Y]] $corner]
    if {$best eq "" || abs($arrival - $wanted) < $distance} {
      set best [[[$block findInst $driver] findITerm Y] getNet]
      set distance [expr {abs($arrival - $wanted)}]
    }
  }
  return $best
}

estimate_parasitics -placement
set arrivals [free_arrivals SS]
set free [mean [dict values [dict filter $arrivals script {key value} { expr {[lindex $key 0] eq "free"} }]]]
set gate_feeds {}
dict for {tap pins} $sinks {
  set gates [lmap iterm $pins { expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
  if {![llength $gates]} {
    continue
  }
  set late [mean [lmap iterm $gates { expr {[gated_mean [$iterm getInst] SS] - $free} }]]
  set now [mean [lmap iterm $gates { dict get [rise_arrival [get_pins [[$iterm getInst] getName]/CLK]] SS }]]
  set chain [chain_net $tap [expr {$now - $late - $delay_stage_estimate}] SS]
  set driver [[$chain getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set feed [clock_buffer clkbuf_gates_$tap $delay_master [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}] \
    $chain clk_gates_$tap]
  foreach iterm $gates {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $feed

    # A leaf buffer of the tree that fed only gates is left with no load.
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [[lindex [$old getITerms] 0] isOutputSignal]} {
      set leaf [[lindex [$old getITerms] 0] getInst]
      set input [[$leaf findITerm A] getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old
      set old $input
    }
  }
  dict set gate_feeds $tap $gates
  puts [format "cts: %d clock gates of tap %d fed from %s, their registers %.1f ps after the free ones" \
    [llength $gates] $tap [$chain getName] $late]
}
detailed_placement
global_connect

# Correct each chain by the delay of its own stages.
estimate_parasitics -placement
set arrivals [free_arrivals SS]
foreach tap [dict keys $tap_nets] {
  set count [chain_length $tap]
  if {$count > 0} {
    set stage_delay [expr {[chain_delay $tap SS] / $count}]
    set_chain $tap [expr {max(0, $count + round([chain_error $tap SS $arrivals] / $stage_delay))}]
  }
}
detailed_placement
global_connect

# Move each gate buffer once more by what its registers still lack.
estimate_parasitics -placement
set arrivals [free_arrivals SS]
set free [mean [dict values [dict filter $arrivals script {key value} { expr {[lindex $key 0] eq "free"} }]]]
dict for {tap gates} $gate_feeds {
  set late [mean [lmap iterm $gates { expr {[gated_mean [$iterm getInst] SS] - $free} }]]
  set input [[$block findInst clkbuf_gates_$tap] findITerm A]
  set now [dict get [rise_arrival [get_pins clkbuf_gates_$tap/A]] SS]
  set chain [chain_net $tap [expr {$now - $late}] SS]
  $input disconnect
  $input connect $chain
  puts [format "cts: clock gates of tap %d moved to %s, their registers %.1f ps after the free ones" \
    $tap [$chain getName] $late]
}
detailed_placement
global_connect

estimate_parasitics -placement
set arrivals [free_arrivals SS]
set handle [open $reports/cts_taps.rpt w]
puts $handle [format "%-4s %7s %10s %10s %10s %10s" tap stages "free SS" "gated SS" "bank SS" "error SS"]
foreach tap [dict keys $tap_nets] {
  puts $handle [format "%-4s %7d %10.1f %10s %10.1f %10.1f" $tap [chain_length $tap] \
    [dict get $arrivals [list free $tap]] \
    [expr {[dict exists $arrivals [list gated $tap]] ? [format %.1f [dict get $arrivals [list gated $tap]]] : "-"}] \
    [dict get [rise_arrival [get_pins u_bank$tap/clk]] SS] [chain_error $tap SS $arrivals]]
}
close $handle
puts [exec cat $reports/cts_taps.rpt]

# credits_home, clocked late
# Every core's credit input reaches credits_home through one AND tree in the
# same cycle, with 530 ps of the period spent outside, from eight pins spread
# over 437 um of the south edge (see global_place.tcl, which holds the
# register and the tree at the pins' centre). Its clock pin gets delay stages
# from its leaf net as well, about 23 ps each at SS, which its output path
# and its hold repair absorb; as a port register it may sit no more than
# 58.8 ps after the port registers' mean (credit_home_clock_stages).
set skew_master [lindex $tech(cts_buffers) 0]
foreach pin [get_pins -quiet $credit_home_pattern/CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set x [[[$iterm getInst] getBBox] xMin]
  set y [[[$iterm getInst] getBBox] yMin]
  for {set stage 0} {$stage < $credit_home_clock_stages} {incr stage} {
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $skew_master \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_skew_credits_home_$stage
  }
  puts "cts: [get_full_name $pin] behind $credit_home_clock_stages delay stages of $skew_master"
}
if {[llength [get_pins -quiet $credit_home_pattern/CLK]] == 0} {
  error "cts: no clock pin matches $credit_home_pattern/CLK"
}
detailed_placement
global_connect

# constraints after the tree
# The SDC is read again, so that the port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_kvms_clock $reports/cts_clock.rpt "after the tree"
report_kvms_slack $reports/cts_slack.rpt "after the tree"

# setup at SS
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100

# hold at SS and FF
# scan_en is freed, so that the scan paths get their hold repair here as well.
# Both modes hold the port itself constant, so paths from it need none.
# Hold repair keeps the setup margin: without it, a hold buffer behind
# wr_valid took the worst setup slack from the 20 ps margin to +1.0 ps (run
# top-signoff-3), and the ECO repairs whatever hold it leaves.
set held [get_ports $scan_enable_port]
unset_case_analysis $held
set_false_path -hold -from $held
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin -max_buffer_percent 40
set_case_analysis [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}] $held

# Hold repair still takes a path below the setup margin now and then: a hold
# buffer at wr_valid left it at +15.8 ps (a trial of this flow on the placement
# of run top-signoff-6). Setup repair runs once more around the hold buffers,
# which it must not remove.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_buffer_removal

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_kvms_clock $reports/cts_clock.rpt "after repair"
report_kvms_slack $reports/cts_slack.rpt "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_slack.rpt
report_design_area >> $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/cts_timing.rpt

write_db $::env(OUT)
