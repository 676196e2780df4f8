# The core ring's north and south edges lie on TopMetal2, 10 um wide and 2 um apart. The kit recommends 5 um
# between TopMetal2 lines when one of them is wider than 5 um over a parallel run of more than 50 um (TM2.bR).
# The outer ring edge on each of those sides moves outward by the difference. The straps and the ring's
# TopMetal1 edges that end on it are lengthened by as much, and their TopVia2 arrays move with it, so every
# connection keeps its cut count. No cell, signal wire or lower layer changes.
#
# Run through the flow's 'run' target:
#   ECO_IN_ODB    release 1.2's final database
# Writes RESULTS_DIR/6_1_fill.odb; the flow's final report and GDS steps continue from it.

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(ECO_IN_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_layer [[ord::get_db_tech] findLayer TopMetal2]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set ring_space [expr {round(5.0 * $dbu)}]

proc ring_fail {message} {
  utl::error FLW 190 "ring space eco: $message"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# A via's cut layer lies between its top and bottom routing layers.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
}

# RING EDGES
# The core grid's ring edges on TopMetal2, by side. The ring edges run the whole width of the core.
set core [$block getCoreArea]
set edges(south) {}
set edges(north) {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $ring_layer || [$box getWireShapeType] ne "RING"} {
        continue
      }
      if {[$box yMax] <= [$core yMin]} {
        lappend edges(south) $box
      } elseif {[$box yMin] >= [$core yMax]} {
        lappend edges(north) $box
      } else {
        ring_fail "ring edge on TopMetal2 at ([um [$box xMin]], [um [$box yMin]]) lies beside the core"
      }
    }
  }
}

# MOVES
# For each side: the outer edge's net, its old extent across the ring, and the signed distance it moves.
set moves {}
foreach side {south north} {
  if {[llength $edges($side)] != 2} {
    ring_fail "[llength $edges($side)] ring edges on TopMetal2 along the $side side, two are expected"
  }
  lassign [lsort -command [list apply {{side a b} {
    set order [expr {[$a yMin] - [$b yMin]}]
    expr {$side eq "south" ? $order : -$order}
  }} $side] $edges($side)] outer inner
  if {[$outer getSWire] eq [$inner getSWire] || [[$outer getSWire] getNet] eq [[$inner getSWire] getNet]} {
    ring_fail "both ring edges along the $side side are on one net"
  }
  if {$side eq "south"} {
    set gap [expr {[$inner yMin] - [$outer yMax]}]
    set shift [expr {$gap - $ring_space}]
  } else {
    set gap [expr {[$outer yMin] - [$inner yMax]}]
    set shift [expr {$ring_space - $gap}]
  }
  if {$gap >= $ring_space} {
    ring_fail "the ring edges along the $side side are already [um $gap] um apart"
  }
  set net [[$outer getSWire] getNet]
  puts "ring space eco: $side side, [$net getName] ring edge moves [um $shift] um, gap [um $gap] to [um $ring_space] um"
  lappend moves [list $side $net [$outer yMin] [$outer yMax] $shift [$outer xMin] [$outer xMax]]
}

# EDITS
# Inside the outer edge's old extent: its own TopMetal2 box and the TopVia2 arrays that join it, which move,
# and the TopMetal1 boxes that end on it, which are lengthened. Anything else found there stops the change.
set moved_boxes 0
set moved_vias 0
set lengthened 0
foreach move $moves {
  lassign $move side net low high shift
  set outer_end [expr {$side eq "south" ? $low : $high}]
  set edits {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] <= $low || [$box yMin] >= $high} {
        continue
      }
      if {[$box isVia]} {
        if {[via_layers $box] ne {TopMetal2 TopMetal1}} {
          ring_fail "via [[$box getTechVia] getName] on [$net getName] lies under the $side ring edge"
        }
        if {[$box yMin] < $low || [$box yMax] > $high} {
          ring_fail "a TopVia2 array at ([um [$box xMin]], [um [$box yMin]]) reaches past the $side ring edge"
        }
        lappend edits [list via $box]
      } elseif {[$box getTechLayer] eq $ring_layer} {
        if {[$box yMin] != $low || [$box yMax] != $high} {
          ring_fail "a TopMetal2 box at ([um [$box xMin]], [um [$box yMin]]) overlaps the $side ring edge"
        }
        lappend edits [list move $box]
      } elseif {[$box getTechLayer] eq $strap_layer} {
        set box_end [expr {$side eq "south" ? [$box yMin] : [$box yMax]}]
        if {$box_end != $outer_end} {
          ring_fail "a TopMetal1 box at ([um [$box xMin]], [um [$box yMin]]) does not end on the $side ring edge"
        }
        lappend edits [list lengthen $box]
      } else {
        ring_fail "a [[$box getTechLayer] getName] box on [$net getName] lies under the $side ring edge"
      }
    }
  }

  foreach edit $edits {
    lassign $edit kind box
    set swire [$box getSWire]
    set type [$box getWireShapeType]
    if {$kind eq "via"} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $type
      incr moved_vias
    } elseif {$kind eq "move"} {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
        [$box xMax] [expr {[$box yMax] + $shift}] $type
      incr moved_boxes
    } else {
      set y_low [expr {$side eq "south" ? [$box yMin] + $shift : [$box yMin]}]
      set y_high [expr {$side eq "south" ? [$box yMax] : [$box yMax] + $shift}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y_low [$box xMax] $y_high $type
      incr lengthened
    }
    odb::dbSBox_destroy $box
  }
}
puts "ring space eco: $moved_boxes ring edges and $moved_vias TopVia2 arrays moved, $lengthened TopMetal1 boxes lengthened"

# CLEARANCE
# The strips that the outer edges now cover must hold no other net's shape on the two top metals.
foreach move $moves {
  lassign $move side net low high shift x_low x_high
  set strip_low [expr {$side eq "south" ? $low + $shift : $high}]
  set strip_high [expr {$side eq "south" ? $low : $high + $shift}]
  foreach other [$block getNets] {
    if {$other eq $net} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] <= $strip_low || [$box yMin] >= $strip_high || [$box xMax] <= $x_low
            || [$box xMin] >= $x_high} {
          continue
        }
        if {[$box isVia]} {
          set layers [via_layers $box]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        if {"TopMetal1" in $layers || "TopMetal2" in $layers} {
          ring_fail "[$other getName] on $layers lies in the strip of the moved $side ring edge"
        }
      }
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
