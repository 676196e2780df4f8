# Splits the loads of a net among new buffers, each placed at the centre of its loads, until no net
# drives more than a given number of loads. Used where the flow's own buffering passes a net by: the
# test_mode pad net, which the flow holds by case analysis, and clock-tree nets above the kit's fanout
# limit of 8. The new cells are placed but not legal; the caller's next detailed placement legalizes them.

# Input pins on the net, antenna diodes aside.
proc split_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc split_net_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halves a set of loads along its longer side until each part holds at most max_fanout loads.
proc split_net_clusters {iterms max_fanout} {
  if {[llength $iterms] <= $max_fanout} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_net_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
    [split_net_clusters [lrange $sorted $half end] $max_fanout]]
}

# Moves the given loads of a net to a new net, driven from the old one by a buffer at their centre.
proc split_net_buffer {net iterms master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType [$net getSigType]
  lassign [split_net_centre $iterms] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  return $inst
}

# Returns the number of buffers added.
proc split_net {net max_fanout buffer prefix} {
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    utl::error FLW 130 "no master $buffer for net splitting"
  }
  set added 0
  set level 0
  while {[llength [split_net_loads $net]] > $max_fanout} {
    set clusters [split_net_clusters [split_net_loads $net] $max_fanout]
    set part 0
    foreach cluster $clusters {
      split_net_buffer $net $cluster $master "${prefix}_${level}_$part"
      incr part
      incr added
    }
    incr level
    if {$level > 8} {
      utl::error FLW 131 "net [$net getName] still has too many loads after 8 levels of splitting"
    }
  }
  return $added
}

# Moves every load of a net to a new net driven by one buffer at the driver, so that a pad drives one cell.
proc split_net_isolate {net buffer name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 132 "net [$net getName] has no driver to isolate"
  }
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType [$net getSigType]
  # The detailed placer moves the buffer from the pad's centre to the nearest free site in the core.
  set box [[$driver getInst] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  return $new_net
}
