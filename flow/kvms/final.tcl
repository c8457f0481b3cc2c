# kvms final views: database, DEF, netlist, SPEF per corner and timing

set timing_corners {SS TT FF}
set ::clock_tree_built 1
# The constraints are read after the extraction: their port budgets count
# from the register nearest the mean clock arrival, and picked on the
# routing estimate that register read hold at FF -10.4 ps on 195 input
# ports where sign-off, which reads the parasitics first, read +9.0 ps
# (run top-signoff-4).
set sdc $::env(SDC)
set ::env(SDC) /dev/null
source [file join [file dirname [info script]] open.tcl]
set ::env(SDC) $sdc
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
set final [file join [file dirname $::env(OUT)] final]
file mkdir $final
file delete $reports/final_clock.rpt $reports/final_slack.rpt

# database and DEF
# Both are written before extraction, which drops the router's patches.
global_connect
write_db $::env(OUT)
write_def $final/kvms.def
write_verilog -remove_cells [concat $tech(fill_cells) $tech(tap_cell)] $final/kvms.v

# parasitics
extract_routed $tech(platform)
foreach name $timing_corners {
  write_spef $final/kvms_$name.spef
  read_spef -corner $name $final/kvms_$name.spef
}
read_sdc $sdc
# The timer reads a load set after the parasitics wrongly until they are read
# again.
foreach name $timing_corners {
  read_spef -corner $name $final/kvms_$name.spef
}

# timing on the extracted parasitics
report_kvms_clock $reports/final_clock.rpt "routed and extracted"
report_kvms_slack $reports/final_slack.rpt "routed and extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_slack.rpt
report_design_area >> $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/final_timing.rpt
