# Clock buffers and the taps' delay chains, for the tree and for its
# correction after global route

proc clock_buffer {name master x y input output} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# bank insertion
# The bank's view gives the insertion of its registers as the min and max
# clock tree path of clk, and we take the midpoint. A view of the placed bank
# has an ideal clock and is refused.
proc bank_insertion {corner} {
  global bank_views
  set handle [open $bank_views/kvms_bank_$corner.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.]+)\""
    if {![regexp $pattern $text -> value]} {
      error "clock: no ${side}_clock_tree_path on clk in $bank_views/kvms_bank_$corner.lib"
    }
    lappend values $value
  }
  if {[lindex $values 1] > $::max_bank_insertion} {
    error "clock: $bank_views/kvms_bank_$corner.lib has an insertion of [lindex $values 1] ps, a view without a clock tree"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# A chain of delay stages runs from a tap's net to the local root of its
# registers (kind local: clkbuf_delay_TAP_N) or to the buffer of its bank's
# clk pin (kind bank: clkbuf_bankdelay_TAP_N). Stages are counted back from
# the chain's end, so a chain grows and shrinks at the tap's end.
proc chain_names {kind tap} {
  if {$kind eq "local"} {
    return [list clkbuf_delay_${tap}_ clk_delay_${tap}_ clkbuf_local_$tap]
  } elseif {$kind eq "bank"} {
    return [list clkbuf_bankdelay_${tap}_ clk_bankdelay_${tap}_ clkbuf_bank_$tap]
  }
  error "clock: unknown chain kind $kind"
}

proc chain_length {tap {kind local}} {
  set prefix [lindex [chain_names $kind $tap] 0]
  set count 0
  while {[[ord::get_db_block] findInst $prefix$count] ne "NULL"} {
    incr count
  }
  return $count
}

proc chain_delay {tap corner} {
  set start [dict get [rise_arrival [get_pins clkbuf_tap_$tap/Y]] $corner]
  set end [dict get [rise_arrival [get_pins clkbuf_local_$tap/A]] $corner]
  return [expr {$end - $start}]
}

proc set_chain {tap stages {kind local}} {
  global block delay_master dbu
  lassign [chain_names $kind $tap] prefix net_prefix end
  set tap_net [$block findNet clk_tap_$tap]
  set count [chain_length $tap $kind]
  while {$count > $stages} {
    incr count -1
    set stage [$block findInst $prefix$count]
    set net [[$stage findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  }
  lassign [[$block findInst $end] getLocation] x y
  while {$count < $stages} {
    set first [expr {$count == 0 ? $end : "$prefix[expr {$count - 1}]"}]
    set input [[$block findInst $first] findITerm A]
    set net [clock_buffer $prefix$count $delay_master [expr {$x / double($dbu) - ($count + 1) * 0.7}] \
      [expr {$y / double($dbu)}] $tap_net $net_prefix$count]
    $input disconnect
    $input connect $net
    incr count
  }
}

# The banks' clk pins first: each tap's node reaches its bank through a chain
# that brings every bank to the latest tap node. The spine is balanced by
# construction, but its routed wires are not: in run top-signoff-4 the net
# from the spine to taps 2 and 3 took 146 um of wire for a 75 um span, and
# those banks were clocked 40 to 70 ps after the other six, which sat early
# against the write data into them.
# Then each tap's chain is set so that its registers' mean arrival at SS
# comes nearest the mean of all register groups: the eight taps and the
# eight banks, whose registers are clocked the bank's insertion after its clk
# pin. With the taps alone as the target, the top's registers sat after the
# banks' on average, against the write data into the banks (-26.0 ps at
# u_bank7, run top-signoff-4), while the banks' outputs kept +74 ps. The
# table goes to the file given; the result is the number of chains changed.
# The caller legalizes the new stages, and global route must run again
# before any timing in the same session.
proc balance_taps {file} {
  global block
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
  set taps [lsort -integer [dict keys $means]]
  set insertion [bank_insertion SS]
  set stage_delays {}
  foreach tap $taps {
    lappend stage_delays [expr {[chain_delay $tap SS] / max(1, [chain_length $tap])}]
  }
  set stage_delay [mean $stage_delays]

  # bank chains, on the arrival at each tap node
  set nodes {}
  foreach tap $taps {
    dict set nodes $tap [dict get [rise_arrival [get_pins clkbuf_tap_$tap/Y]] SS]
  }
  set latest [tcl::mathfunc::max {*}[dict values $nodes]]
  set banks {}
  set bank_stages {}
  foreach tap $taps {
    set count [chain_length $tap bank]
    set stages [expr {max(0, round(($latest - [dict get $nodes $tap]) / $stage_delay))}]
    dict set bank_stages $tap [list $count $stages]
    set arrival [dict get [rise_arrival [get_pins u_bank$tap/clk]] SS]
    dict set banks $tap [expr {$arrival + ($stages - $count) * $stage_delay + $insertion}]
  }
  set target [mean [concat [dict values $means] [dict values $banks]]]

  set handle [open $file w]
  puts $handle [format "target %.1f ps at SS, bank insertion %.1f ps, stage %.1f ps, latest tap node %.1f ps" \
    $target $insertion $stage_delay $latest]
  puts $handle [format "%-4s %10s %10s %10s %10s %10s %10s %10s" tap "node SS" "bank SS" "bank stgs" "new bank" \
    "mean SS" stages "new stages"]
  set changed 0
  foreach tap $taps {
    lassign [dict get $bank_stages $tap] bank_count bank_new
    set count [chain_length $tap]
    set stages [expr {max(1, $count + round(($target - [dict get $means $tap]) / $stage_delay))}]
    puts $handle [format "%-4s %10.1f %10.1f %10d %10d %10.1f %10d %10d" $tap [dict get $nodes $tap] \
      [expr {[dict get $banks $tap] - $insertion}] $bank_count $bank_new [dict get $means $tap] $count $stages]
    if {$bank_new != $bank_count} {
      set_chain $tap $bank_new bank
      incr changed
    }
    if {$stages != $count} {
      set_chain $tap $stages
      incr changed
    }
  }
  close $handle
  puts [exec cat $file]
  return $changed
}
