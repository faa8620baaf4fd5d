# RESET TREE
# The synchronized reset is planned like a clock tree. Its sinks are split
# by location into groups of at most eight (the kit's fanout limit), each
# group is driven by a buffer at its centre, and so on up to the root. The
# buffers are dont_touch, so that repair cannot string them into chains
# again: left to repair, the net grew chains of up to 20 buffers, whose
# recovery paths missed by 3.2 ns once registers were fenced away from the
# synchronizer (run R14).

proc reset_tree_sinks {net buffers_name} {
  upvar 1 $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lappend sinks {*}[reset_tree_sinks [[$inst findITerm X] getNet] buffers]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc reset_tree_split {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree_split [lrange $sorted 0 $half-1]] [reset_tree_split [lrange $sorted $half end]]]
}

# Items are {iterm x y}. Returns the item of the buffer that drives them.
proc reset_tree_level {items} {
  global reset_tree_buffers
  set block [ord::get_db_block]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $items]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $items]))}]
  set leaf [expr {![string match reset_tree_* [[[lindex $items 0 0] getInst] getName]]}]
  set cell [expr {$leaf ? $::reset_tree_leaf_cell : $::reset_tree_branch_cell}]
  set name reset_tree_[llength $reset_tree_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  lappend reset_tree_buffers $buffer
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

proc reset_tree_build {items} {
  while {[llength $items] > 8} {
    set items [lmap group [reset_tree_split $items] {reset_tree_level $group}]
  }
  return [reset_tree_level $items]
}

proc build_reset_tree {driver_iterm} {
  global reset_tree_buffers
  set reset_tree_buffers {}
  set root [$driver_iterm getNet]
  set old_buffers {}
  set sinks [reset_tree_sinks $root old_buffers]
  foreach buffer $old_buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && $net ne $root && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $buffer
  }
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $iterm $x $y]
  }
  set top [reset_tree_build $items]
  [lindex $top 0] disconnect
  [lindex $top 0] connect $root
  foreach buffer $reset_tree_buffers {
    set_dont_touch [list $buffer]
  }
  puts "reset tree: [llength $sinks] sinks, [llength $reset_tree_buffers] buffers, [llength $old_buffers] buffers removed"
}
