# Buffer trees for the top's broadcast nets, built by location
# Timing-driven global placement repairs each net over the fanout limit with
# a chain of buffers: in run top-signoff-2 each bank's ret_valid reached its
# 257 return-mux gates through eleven buffers in series (0.93 ns at SS), the
# worst setup path. For every net whose loads, counted through the placement
# repair's buffers (named place*), exceed the fanout limit, those buffers are
# removed and a tree is built in their place: the loads are split by
# recursive bisection along the longer side of their box into groups of at
# most fanout_tree_group, each group gets a buffer at its centre, and the
# buffers' inputs are grouped again until the driver has no more than that
# many loads. Clock nets and the scan enable (repaired under its own limit)
# are left alone.
# Procedures: fanout_tree_nets, fanout_tree_build, fanout_trees.

# Loads of NET through buffers named place*: {leaf pins} {buffers}
proc fanout_tree_leaves {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match place* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"
        && [llength [$inst getITerms]] > 0} {
      set out ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set out [$pin getNet]
        }
      }
      if {$out eq "" || $out eq "NULL"} {
        error "fanout_trees: buffer [$inst getName] drives no net"
      }
      lappend buffers [$inst getName]
      lassign [fanout_tree_leaves $out] more_leaves more_buffers
      lappend leaves {*}$more_leaves
      lappend buffers {*}$more_buffers
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

# The nets to rebuild: {driver pin name, buffers to remove, leaf count}
proc fanout_tree_nets {block limit skip_nets} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $skip_nets} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match place* [[$driver getInst] getName]]} {
      continue
    }
    lassign [fanout_tree_leaves $net] leaves buffers
    set clock 0
    foreach iterm $leaves {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock && [llength $leaves] > $limit} {
      lappend found [list [[$driver getInst] getName] [[$driver getMTerm] getName] $buffers [llength $leaves]]
    }
  }
  return $found
}

# Split ITERMS into groups of at most SIZE by recursive bisection
proc fanout_tree_split {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lappend groups {*}[fanout_tree_split [lmap point $part {lindex $point 0}] $size]
  }
  return $groups
}

# Build the tree of the net that the pin PIN_NAME of instance INST drives
proc fanout_tree_build {block inst_name pin_name size leaf_cell branch_cell prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set driver [[$block findInst $inst_name] findITerm $pin_name]
  set level 0
  while 1 {
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $size} {
      return $level
    }
    set cell [expr {$level == 0 ? $leaf_cell : $branch_cell}]
    set index 0
    foreach group [fanout_tree_split $loads $size] {
      set x 0.0
      set y 0.0
      set pins {}
      foreach iterm $group {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        lappend pins [get_pins [$iterm getName]]
      }
      set n [llength $group]
      insert_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -buffer_cell $cell -buffer_name ${prefix}_l${level}_[incr index] \
        -location [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]]
    }
    incr level
  }
}

proc fanout_trees {block limit size leaf_cell branch_cell skip_nets} {
  set nets [fanout_tree_nets $block $limit $skip_nets]
  set removed 0
  set built 0
  foreach entry $nets {
    lassign $entry inst_name pin_name buffers count
    if {[llength $buffers] > 0} {
      # remove_buffers with no argument would strip every buffer
      remove_buffers {*}$buffers
      incr removed [llength $buffers]
    }
    set levels [fanout_tree_build $block $inst_name $pin_name $size $leaf_cell $branch_cell \
      tree[incr built]]
    puts "fanout_trees: $inst_name/$pin_name, $count loads, [llength $buffers] chain buffers removed,\
      $levels levels"
  }
  puts "fanout_trees: [llength $nets] nets rebuilt, $removed buffers removed"
  return [llength $nets]
}
