set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_signal_layer [$tech findLayer Metal5]
if {$top_signal_layer eq "NULL"} {
  error "no Metal5 in the technology"
}
set top_level [$top_signal_layer getRoutingLevel]
proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# PAD PINS
# Bond pads and pad cells carry their pins on every metal up to TopMetal2.
proc is_pad {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match PAD* $type] || $type eq "COVER"}
}
proc pad_pin_boxes {net layer} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_pad $inst]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set xs {}
        set ys {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set point [odb::Point]
          $point setX $x
          $point setY $y
          $transform apply $point
          lappend xs [$point getX]
          lappend ys [$point getY]
        }
        lappend boxes [list {*}[lsort -integer $xs] {*}[lsort -integer $ys]]
      }
    }
  }
  return $boxes
}
proc on_pad_pin {net layer points} {
  set boxes [pad_pin_boxes $net $layer]
  foreach {x y} $points {
    set inside 0
    foreach box $boxes {
      lassign $box x0 x1 y0 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# Offending shapes are listed per net, the first few in full.
proc offend {net kind layer points} {
  global offences offence_count
  incr offence_count($layer)
  set name [$net getName]
  if {![dict exists $offences $name]} {
    dict set offences $name {}
  }
  if {[llength [dict get $offences $name]] < 4} {
    set where [lmap value $points {um $value}]
    dict lappend offences $name "$kind $layer at ($where) um"
  }
}
set offences [dict create]
array set offence_count {}

# SIGNAL AND CLOCK WIRING
# Power and ground are the grid and may use every layer.
set decoder [odb::dbWireDecoder]
array set segments {}
array set vias {}
set routed_nets 0
set checked_nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  incr checked_nets
  set class [expr {$type eq "CLOCK" ? "clock" : "signal"}]

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set upper [$via getTopLayer]
        set layer [[$upper getLowerLayer] getName]
        incr vias($layer,$class)
      } else {
        set upper [$box getTechLayer]
        set layer [$upper getName]
        incr segments($layer,$class)
      }
      set points [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$upper getRoutingLevel] > $top_level && ![on_pad_pin $net $upper $points]} {
        offend $net "special [expr {[$box isVia] ? {via} : {wire}}]" $layer $points
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set upper [$decoder getLayer]
      set layer [$upper getName]
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        incr segments($layer,$class)
        set points [concat $previous $point]
      } else {
        set points $point
      }
      if {[$upper getRoutingLevel] > $top_level && ![on_pad_pin $net $upper $points]} {
        offend $net wire $layer $points
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set upper [$via getTopLayer]
      set lower [$via getBottomLayer]
      set layer [[$upper getLowerLayer] getName]
      incr vias($layer,$class)
      if {[$upper getRoutingLevel] > $top_level
          && !([on_pad_pin $net $upper $previous] && [on_pad_pin $net $lower $previous])} {
        offend $net via $layer $previous
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # Patches are judged at the point they hang from, since the decoder's
      # offsets cannot be read from Tcl.
      set upper [$decoder getLayer]
      set layer [$upper getName]
      incr segments($layer,patch)
      if {[$upper getRoutingLevel] > $top_level && ![on_pad_pin $net $upper $previous]} {
        offend $net patch $layer $previous
      }
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
}

# PORT PINS
# Top-level port pins may sit above Metal5 only on a bond pad or pad cell pin of their own net.
set high_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $top_level} {
        continue
      }
      incr high_ports
      set points [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$net eq "NULL" || ![on_pad_pin $net $layer $points]} {
        fail "port [$bterm getName] has a [$layer getName] pin off its pad at ([lmap value $points {um $value}]) um"
      }
    }
  }
}

# LAYER COUNTS
puts [format "%-10s %10s %10s %10s %10s" layer signal clock patches offending]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    set kinds {signal clock patch}
    set table segments
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
            && [[$layer getLowerLayer] getType] eq "ROUTING"} {
    set kinds {signal clock none}
    set table vias
  } else {
    continue
  }
  set row [list $name]
  foreach kind $kinds {
    set key $name,$kind
    lappend row [expr {[info exists ${table}($key)] ? [set ${table}($key)] : ($kind eq "none" ? "-" : 0)}]
  }
  lappend row [expr {[info exists offence_count($name)] ? $offence_count($name) : 0}]
  puts [format "%-10s %10s %10s %10s %10s" {*}$row]
}
puts "$routed_nets of $checked_nets signal and clock nets carry routed wire, $high_ports port pin shapes above Metal5"

# VERDICT
set total 0
foreach key [array names segments] {
  incr total $segments($key)
}
if {$total == 0} {
  fail "no routed signal wiring in [file tail $::env(CHECK_ODB)]"
}
dict for {name lines} $offences {
  fail "net $name is wired above Metal5"
  foreach line $lines {
    puts "       $line"
  }
}
if {[dict size $offences] == 0 && $total > 0} {
  pass "signal and clock wiring stays on Metal1 to Metal5"
}
puts "ROUTE LAYER CHECK [expr {$failures == 0 ? {PASS} : {FAIL}}]"
if {$failures > 0} {
  exit 1
}
