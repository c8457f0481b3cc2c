# The routed top's own timing at its ports, at SS on its extracted parasitics

source $::env(TECH)/tech.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)
file mkdir [file dirname $out]

# routed top
define_corners SS
foreach lib $tech(libs,SS,$tech(base_flavour)) {
  read_liberty -corner SS $lib
}
read_liberty -corner SS -max $::env(BANK_VIEWS)/kvms_bank_SS.lib
read_liberty -corner SS -min $::env(BANK_VIEWS)/kvms_bank_SS_early.lib
read_db $::env(IN)

# constraints
# Each port is timed from an ideal edge at the clock pin with nothing
# outside, as its Liberty arcs are written: no driving cells, no port
# budgets and no uncertainty, which the chip's own constraints bring. The
# derates stay, as in sign-off.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line]} {
    continue
  }
  lappend kept $line
}
set port_sdc [file rootname $out].sdc
set handle [open $port_sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $port_sdc
set_propagated_clock [all_clocks]
read_spef -corner SS $::env(SPEF)

set clock [lindex [all_clocks] 0]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {kv_clk scan_clk}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]
set period [sta::time_sta_ui [$clock period]]

# The worst path of one kind from or to a port, as the time that an arc of
# the Liberty gives: a setup or hold requirement against the clock edge at
# the pin, or an output's arrival after it. Every path is single-cycle.
proc port_time {direction port side} {
  global period
  set worst ""
  foreach path_end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
    if {$direction eq "-to"} {
      if {![$path_end is_output_delay]} {
        continue
      }
      set time [sta::time_sta_ui [$path_end data_arrival_time]]
    } else {
      if {![$path_end is_check]} {
        continue
      }
      set edge [sta::time_sta_ui [[$path_end target_clk_edge] time]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$side eq "max"} {
        set time [expr {$edge + $period - $slack}]
      } else {
        set time [expr {-$edge - $slack}]
      }
    }
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

# port table
set handle [open $out.tmp w]
puts $handle "# port, kind, ps, and for an output its external load in fF"
foreach port $inputs {
  set name [get_full_name $port]
  puts $handle "$name setup [port_time -from $port max]"
  puts $handle "$name hold [port_time -from $port min]"
}
foreach port [all_outputs] {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  puts $handle "[get_full_name $port] output [port_time -to $port max] [format %.3f $load]"
}
close $handle
file rename -force $out.tmp $out
puts "abstract_ports: [llength $inputs] inputs and [llength [all_outputs]] outputs in $out"
