# Test of access_point_nets (flow/kvms/access_point_nets.tcl) on the placed
# top: a router log with a DRT-1231 line on a port register's scan enable
# must give every signal net of that register, and a line that names no cell
# of the block must be an error.

source flow/kvms/access_point_nets.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dir $::env(OUT)
file mkdir $dir

set owner {core1_data\[41\]$_DFF_P_}
set inst [$block findInst $owner]
if {$inst eq "NULL"} {
  error "test: no cell $owner in $::env(IN)"
}
set expected {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend expected [$net getName]
  }
}
set handle [open $dir/good.log w]
puts $handle "\[INFO DRT-0195\] Start 0th optimization iteration."
puts $handle "\[ERROR DRT-1231\] Pin $owner/SE does not have access point"
close $handle
set found [access_point_nets $dir/good.log]
if {[lsort $found] ne [lsort $expected] || [llength $found] < 4} {
  error "test: access_point_nets gave {$found}, expected {$expected}"
}
puts "access_point_nets: [llength $found] nets of $owner: $found"

set handle [open $dir/bad.log w]
puts $handle "\[ERROR DRT-1231\] Pin no_such_cell/SE does not have access point"
close $handle
if {![catch {access_point_nets $dir/bad.log} message]} {
  error "test: access_point_nets passed a log that names no cell of the block"
}
puts "access_point_nets: a line that names no cell fails: $message"
puts "access_point_nets: PASS"
