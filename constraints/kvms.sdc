# kvms, the top: times in ps, loads in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "kvms.sdc: unknown mode $mode"
}

# clocks
# kv_clk and scan_clk meet in the clock mux, which test_mode selects, so each
# mode has one clock. It passes the mux and reaches every bank's clk pin
# under its own name, as the bank's constraints expect.
if {$mode eq "func"} {
    set clock_name kv_clk
    set period 1176
} else {
    set clock_name scan_clk
    set period 10000
}
create_clock -name $clock_name -period $period [get_ports $clock_name]
set_clock_uncertainty -setup 35 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# test controls
if {$mode eq "func"} {
    # test_mode low selects kv_clk and the reset synchronizer
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} else {
    # test_mode selects scan_clk and bypasses the reset synchronizer
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is held high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set sequencer_inputs [get_ports {desc_valid desc_data*}]
set write_inputs [get_ports {wr_valid wr_first wr_data*}]
set credit_inputs [get_ports core*_credit]
set sequencer_outputs [get_ports {desc_ready kv_error wr_ready}]
set core_outputs [get_ports {core*_valid core*_kv core*_last core*_data*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {kv_clk scan_clk kv_rst_n test_mode scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $sequencer_inputs $write_inputs $credit_inputs $scan_inputs]
set_load -pin_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs inside the banks have a typical view only. They are seen only when
# both levels are timed flat, and then get twice the derate.
foreach sram {fakeram_256x64 fakeram7_256x32} {
    set cells [get_lib_cells -quiet */$sram]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

if {$mode eq "func"} {
    set_input_delay {*}$outside -max 470 [concat $sequencer_inputs $write_inputs]
    set_input_delay {*}$outside -min 0 [concat $sequencer_inputs $write_inputs]
    set_input_delay {*}$outside -max 530 $credit_inputs
    set_input_delay {*}$outside -min 0 $credit_inputs
    set_output_delay {*}$outside -max 470 [concat $sequencer_outputs $core_outputs]
    set_output_delay {*}$outside -min 0 [concat $sequencer_outputs $core_outputs]

    # The scan ports are held by the tester in functional operation. They
    # keep the 20% of the period outside that the tester has in shift mode,
    # so that the chain ends on the west edge can reach the far banks.
    set_input_delay {*}$outside -max 235 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 235 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
} else {
    # The tester drives and samples every port at scan_clk with 20% of the
    # period outside.
    set tester_inputs [concat $sequencer_inputs $write_inputs $credit_inputs $scan_inputs]
    set tester_outputs [concat $sequencer_outputs $core_outputs $scan_outputs]
    set_input_delay {*}$outside -max 2000 $tester_inputs
    set_input_delay {*}$outside -min 0 $tester_inputs
    set_output_delay {*}$outside -max 2000 $tester_outputs
    set_output_delay {*}$outside -min 0 $tester_outputs
}

# test_mode and scan_en are held in both modes. They keep a budget, so that
# they are still timed where a flow frees them to build their trees.
set_input_delay {*}$outside -max 470 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

# reset
# In functional mode kv_rst_n is asynchronous and reaches only the reset
# synchronizer's first two stages, whose output two more stages bring onto the
# clock. Its fall and its rise are both synchronized there, so a bound of one
# period only keeps the net short. In shift mode the tester drives it through
# the bypass to every register.
if {$mode eq "func"} {
    set reset_outside 0
} else {
    set reset_outside 2000
}
set_max_delay [expr {$period - $reset_outside}] -ignore_clock_latency -from [get_ports kv_rst_n]
# The release is synchronized as well, so no hold check applies to kv_rst_n.
set_false_path -hold -from [get_ports kv_rst_n]
