# Timing ECO on the routed bank: the input path of req_wdata[168]
# Setup at SS missed by 4 ps on this path after extraction. It runs through
# two hold buffers in series, with 77 ps of hold slack at FF; the second
# buffer at HB2 gains about 45 ps of setup and keeps about 55 ps of hold.

source [file join [file dirname [info script]] settings.tcl]
set timing_corners {SS TT FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common open.tcl]

set reports $::env(REPORTS)
file mkdir $reports
set eco_report $reports/eco.rpt
set eco_port {req_wdata[168]}
set eco_master HB2xp67_ASAP7_75t_L

# the hold buffers in series behind the port, last one nearest the flop
set chain {}
set net [[$block findBTerm $eco_port] getNet]
while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match HB* [[$inst getMaster] getName]]} {
        break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
}
if {[llength $chain] < 2} {
    error "eco: expected hold buffers in series behind $eco_port, found [llength $chain]"
}
set target [lindex $chain end]
set touched {}
foreach iterm [$target getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
    }
}

# edit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
puts "eco: [$target getName] [[$target getMaster] getName] -> $eco_master"
replace_cell [$target getName] $eco_master

# Every other cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $target && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# reroute the nets on the swapped cell's pins
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco: reroute [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 30 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set handle [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

filler_placement $tech(fill_cells)
global_connect
check_placement
# Written before extraction, which drops the router's patches.
write_db $::env(OUT)

# extracted timing
set handle [open $tech(platform)/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $handle
# Each corner reads the SPEF on its own, as in the final stage. Annotated
# once for all three, the fast corner read hold 12 ps worse on this bank.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
foreach name $timing_corners {
    write_spef $reports/eco_$name.spef
    read_spef -corner $name $reports/eco_$name.spef
}

set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF] 0] slack]
set handle [open $eco_report w]
puts $handle "eco: [$target getName] -> $eco_master, nets [llength $touched] rerouted"
puts $handle [format "eco: setup SS %.1f ps, hold FF %.1f ps, router violations %d" \
    $setup $hold $violations]
close $handle
report_checks -through [get_pins -of_objects [get_cells [$target getName]]] -path_delay max -corner SS \
    -fields {slew cap} -digits 1 >> $eco_report
report_checks -through [get_pins -of_objects [get_cells [$target getName]]] -path_delay min -corner FF \
    -fields {slew cap} -digits 1 >> $eco_report
puts [exec head -2 $eco_report]
if {$setup < 0 || $hold < 0 || $violations > 0} {
    error "eco: timing or routing not clean"
}
