# kvms: the nets to unroute after a detailed route that stopped with DRT-1231
# (a pin without access point), read from the router's log; sourced by
# eco_nets.tcl. A DRT-1231 line whose cell or port is not in the block is an
# error.

# the nets on every pin of the cells of the router's DRT-1231 lines in log
proc access_point_nets {log} {
  set block [ord::get_db_block]
  set handle [open $log]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm [string range $pin [expr {$slash + 1}] end]]
      if {$bterm eq "NULL"} {
        error "access_point_nets: no port for '$line' in $log"
      }
      set terms [list $bterm]
    } else {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        error "access_point_nets: no cell for '$line' in $log"
      }
      set terms [$inst getITerms]
    }
    foreach term $terms {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

