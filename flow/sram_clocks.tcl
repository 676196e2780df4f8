# SRAM clock pins join the register tree.
#
# The tree builder gives macros a tree of their own, which clocked the SRAMs 1.6 ns before their
# registers in the first trial. So the SRAM clock pins leave their nets before the tree is built, and
# afterwards each SRAM gets one clock buffer of the tree's leaf type, driven from the net above the
# leaves nearest to it. The SRAM is then clocked about when the registers around it are.

set ::sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set ::sram_clock_fanout 8

proc sram_clocks_fail {message} {
  utl::error FLW 902 "sram clocks: $message"
}

proc sram_clocks_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    sram_clocks_fail "no $::env(SRAM) instance"
  }
  return $macros
}

# Before the tree: remember and free every SRAM clock pin.
proc sram_clocks_detach {} {
  set block [ord::get_db_block]
  set records {}
  foreach macro [sram_clocks_macros $block] {
    foreach pin $::sram_clock_pins {
      set iterm [$macro findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        sram_clocks_fail "[$macro getName]/$pin is not connected"
      }
      lappend records [list [$macro getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  set file [open $::env(RESULTS_DIR)/sram_clocks.txt w]
  foreach record $records {
    puts $file $record
  }
  close $file
  puts "sram clocks: [llength $records] SRAM clock pins detached before the tree"
}

proc sram_clocks_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sram_clocks_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The nets of a tree below its root, each with its level, and the nets that drive leaf buffers.
proc sram_clocks_levels {root} {
  set parents {}
  set leaves {}
  set frontier [list $root]
  for {set level 0} {$level < 32 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      set drives_leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![sram_clocks_is_buffer $inst]} {
          continue
        }
        set output [$inst findITerm X]
        set child [$output getNet]
        if {$child eq "NULL"} {
          continue
        }
        lappend next $child
        foreach sink [$child getITerms] {
          if {![$sink isOutputSignal] && ![sram_clocks_is_buffer [$sink getInst]]} {
            set drives_leaf 1
          }
        }
      }
      if {$drives_leaf} {
        lappend parents $net
      }
      foreach sink [$net getITerms] {
        if {![$sink isOutputSignal] && ![sram_clocks_is_buffer [$sink getInst]]} {
          lappend leaves $net
          break
        }
      }
    }
    set frontier $next
  }
  return [list $leaves $parents]
}

proc sram_clocks_nearest {nets px py need} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[sram_clocks_sinks $net] + $need > $::sram_clock_fanout} {
      continue
    }
    set driver [sram_clocks_driver $net]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc sram_clocks_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# A leaf buffer driven from the parent net: its master becomes the SRAM's clock buffer.
proc sram_clocks_leaf_master {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [sram_clocks_is_buffer [$iterm getInst]]} {
      return [[$iterm getInst] getMaster]
    }
  }
  sram_clocks_fail "net [$net getName] drives no buffer"
}

# After the tree: one buffer for each SRAM and clock net, from the nearest parent net with room.
proc sram_clocks_attach {} {
  set block [ord::get_db_block]
  set file [open $::env(RESULTS_DIR)/sram_clocks.txt]
  set records [split [string trim [read $file]] "\n"]
  close $file
  foreach record $records {
    lassign $record macro_name pin net_name
    lappend pins_of([list $macro_name $net_name]) $pin
  }
  set buffers 0
  foreach key [lsort [array names pins_of]] {
    lassign $key macro_name net_name
    set macro [$block findInst $macro_name]
    set root [$block findNet $net_name]
    if {$macro eq "NULL" || $root eq "NULL"} {
      sram_clocks_fail "$macro_name or its clock net $net_name is gone"
    }
    # The tree's root: up through buffers to the cell that drives the clock.
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [sram_clocks_driver $root]
      if {$driver eq "" || ![sram_clocks_is_buffer [$driver getInst]]} {
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    set net_name [$root getName]
    if {![info exists parents_of($net_name)]} {
      lassign [sram_clocks_levels $root] leaves_of($net_name) parents_of($net_name)
      if {[llength $parents_of($net_name)] == 0} {
        sram_clocks_fail "clock net $net_name has no tree below it"
      }
    }
    # The mean of the pins' places.
    set px 0
    set py 0
    foreach pin $pins_of($key) {
      lassign [[$macro findITerm $pin] getAvgXY] ok x y
      if {!$ok} {
        sram_clocks_fail "$macro_name/$pin has no shape"
      }
      incr px $x
      incr py $y
    }
    set count [llength $pins_of($key)]
    set px [expr {$px / $count}]
    set py [expr {$py / $count}]
    # A leaf net with room takes the pins directly: the SRAM is then clocked with its registers.
    set dbu [$block getDbUnitsPerMicron]
    lassign [sram_clocks_nearest $leaves_of($net_name) $px $py $count] leaf leaf_distance
    if {$leaf ne "" && $leaf_distance < 150 * $dbu} {
      foreach pin $pins_of($key) {
        [$macro findITerm $pin] connect $leaf
      }
      puts [format "sram clocks: %s %s on leaf net %s (%.0f um away)" $macro_name $pins_of($key) \
        [$leaf getName] [expr {double($leaf_distance) / $dbu}]]
      continue
    }
    lassign [sram_clocks_nearest $parents_of($net_name) $px $py 1] best best_distance
    if {$best eq ""} {
      sram_clocks_fail "no net of $net_name's tree has room for $macro_name"
    }
    set master [sram_clocks_leaf_master $best]
    set name "sram_clkbuf_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $output
    foreach pin $pins_of($key) {
      [$macro findITerm $pin] connect $output
    }
    $output setSigType CLOCK
    # Beside the SRAM's clock pins, just outside the pin edge, where detailed placement finds it a row.
    set box [$macro getBBox]
    if {$py - [$box yMin] < [$box yMax] - $py} {
      set by [expr {[$box yMin] - 10 * $dbu}]
    } else {
      set by [expr {[$box yMax] + 10 * $dbu}]
    }
    $buffer setLocation $px $by
    $buffer setPlacementStatus PLACED
    puts [format "sram clocks: %s %s from %s (%.0f um away), %s" $macro_name $pins_of($key) [$best getName] \
      [expr {double($best_distance) / $dbu}] $name]
    incr buffers
  }
  puts "sram clocks: $buffers buffers added"
}
