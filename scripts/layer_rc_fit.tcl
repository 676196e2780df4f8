# WIRE RC BY ROUTING LAYER
# Fits, on a routed database and sign-off's extraction of it, a capacitance and a resistance per micron for each
# routing layer and a resistance per cut for each via layer, by non-negative least squares over the signal nets.
# Clock nets are fitted apart, as a check on their wider wires and as the clock wire RC of the placement
# estimate. Writes a file of set_layer_rc and set_wire_rc commands for each corner.
#
#   FIT_ODB     routed database
#   FIT_SPEFS   corner and SPEF pairs, for example "slow a.spef fast b.spef"
#   FIT_OUT     file written (flow/layer_rc.tcl)
# A net's capacitance is the total of its *D_NET line, coupling included and counted as grounded. Its resistance
# is the sum of its *RES values. That sum is linear in the routed length of each layer and the via count, and it
# is the sum of the resistors that estimate_parasitics builds from the layer RC. Fails if a corner fits no net.

foreach var {FIT_ODB FIT_SPEFS FIT_OUT} {
  if {![info exists ::env($var)]} {
    puts "layer_rc_fit: $var is not set"
    exit 1
  }
}
read_db $::env(FIT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}

# ROUTED LENGTH AND VIAS BY LAYER
# Patches (RECT) are left out, since extraction drops them. A via of several cuts counts as 1/cuts of a via,
# so that the fitted figure is the resistance of one cut.
proc via_cuts {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set layer ""
    set count 0
    foreach box [$via getBoxes] {
      set tech_layer [$box getTechLayer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
        set layer [$tech_layer getName]
        incr count
      }
    }
    set via_cache($name) [list $layer $count]
  }
  return $via_cache($name)
}

set columns [concat $metals $cuts]
set rows [dict create]
set skipped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach column $columns {
    set amount($column) 0.0
  }
  set other 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        if {[info exists amount($layer)]} {
          set amount($layer) [expr {$amount($layer) + double($length) / $dbu}]
        } elseif {$length > 0} {
          set other 1
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign [via_cuts $via] layer count
      if {[info exists amount($layer)] && $count > 0} {
        set amount($layer) [expr {$amount($layer) + 1.0 / $count}]
      }
    } elseif {$op != $odb::dbWireDecoder_RECT && $op != $odb::dbWireDecoder_RULE} {
      set last ""
    }
  }
  $decoder -delete
  if {$other} {
    incr skipped
    continue
  }
  dict set rows [string map {\\ ""} [$net getName]] [list $type [lmap column $columns {set amount($column)}]]
}
puts "layer_rc_fit: [dict size $rows] routed nets, $skipped left out for wire outside Metal1 to Metal5"

# SPEF TOTALS
# Returns a dict of net name to {capacitance in pF, resistance in ohm}, with C_UNIT applied.
proc spef_totals {path} {
  set in [open $path r]
  set names [dict create]
  set totals [dict create]
  set c_unit 1.0
  set section header
  set name ""
  while {[gets $in line] >= 0} {
    set first [string index $line 0]
    if {$section eq "res"} {
      if {$first eq "*"} {
        if {[string equal -length 4 $line "*END"]} {
          dict set totals $name [list $capacitance $resistance]
          set section nets
        }
        continue
      }
      set fields [regexp -inline -all {\S+} $line]
      if {[llength $fields] >= 4} {
        set resistance [expr {$resistance + [lindex $fields 3]}]
      }
      continue
    }
    if {[string equal -length 7 $line "*D_NET "]} {
      lassign [regexp -inline -all {\S+} $line] keyword key value
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
      set capacitance [expr {$value * $c_unit}]
      set resistance 0.0
      set section net
    } elseif {$section eq "net" && [string equal -length 4 $line "*RES"]} {
      set section res
    } elseif {$section eq "net" && [string equal -length 4 $line "*END"]} {
      dict set totals $name [list $capacitance 0.0]
      set section nets
    } elseif {$section eq "map"} {
      set fields [split $line " "]
      if {$first eq "*" && [llength $fields] == 2} {
        dict set names [lindex $fields 0] [string map {\\ ""} [lindex $fields 1]]
      } elseif {$line ne ""} {
        set section nets
      }
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    } elseif {[string equal -length 7 $line "*C_UNIT"]} {
      lassign $line keyword scale unit
      set c_unit [expr {$scale * [dict get {FF 1e-3 PF 1.0 NF 1e3} [string toupper $unit]]}]
    }
  }
  close $in
  return $totals
}

# NON-NEGATIVE LEAST SQUARES
# Cyclic coordinate descent on the normal equations, each step clipped at zero. The columns are few, so a fixed
# number of sweeps converges well past the precision printed.
proc nnls {gram moment} {
  set size [llength $moment]
  set x [lrepeat $size 0.0]
  for {set sweep 0} {$sweep < 20000} {incr sweep} {
    for {set j 0} {$j < $size} {incr j} {
      set diagonal [lindex $gram $j $j]
      if {$diagonal <= 0.0} {
        continue
      }
      set gradient [expr {-[lindex $moment $j]}]
      for {set k 0} {$k < $size} {incr k} {
        set gradient [expr {$gradient + [lindex $gram $j $k] * [lindex $x $k]}]
      }
      lset x $j [expr {max(0.0, [lindex $x $j] - $gradient / $diagonal)}]
    }
  }
  return $x
}

# Fits target = sum of coefficient times column over the samples, a list of {columns target}.
proc fit {samples} {
  set size [llength [lindex $samples 0 0]]
  set gram [lrepeat $size [lrepeat $size 0.0]]
  set moment [lrepeat $size 0.0]
  foreach sample $samples {
    lassign $sample values target
    for {set j 0} {$j < $size} {incr j} {
      set a [lindex $values $j]
      if {$a == 0.0} {
        continue
      }
      lset moment $j [expr {[lindex $moment $j] + $a * $target}]
      for {set k 0} {$k < $size} {incr k} {
        lset gram $j $k [expr {[lindex $gram $j $k] + $a * [lindex $values $k]}]
      }
    }
  }
  return [nnls $gram $moment]
}

# Fit error on nets of at least 20 um: total predicted over total extracted, and the median and 90th percentile
# of each net's relative error.
proc fit_error {samples coefficients} {
  set predicted_total 0.0
  set target_total 0.0
  set errors {}
  foreach sample $samples {
    lassign $sample values target length
    set predicted 0.0
    foreach a $values c $coefficients {
      set predicted [expr {$predicted + $a * $c}]
    }
    set predicted_total [expr {$predicted_total + $predicted}]
    set target_total [expr {$target_total + $target}]
    if {$length >= 20.0 && $target > 0.0} {
      lappend errors [expr {abs($predicted - $target) / $target}]
    }
  }
  set errors [lsort -real $errors]
  set count [llength $errors]
  if {$count == 0} {
    return "no net of 20 um or more"
  }
  format "sum %.4f, |error| median %.1f%% p90 %.1f%% (%d nets of 20 um or more)" \
    [expr {$predicted_total / $target_total}] [expr {100 * [lindex $errors [expr {$count / 2}]]}] \
    [expr {100 * [lindex $errors [expr {9 * $count / 10}]]}] $count
}

# FIT BY CORNER AND NET TYPE
set metal_count [llength $metals]
set results [dict create]
set routed [dict create]
foreach {corner spef} $::env(FIT_SPEFS) {
  set totals [spef_totals $spef]
  foreach type {SIGNAL CLOCK} {
    set cap_samples {}
    set res_samples {}
    set wire_cap_samples {}
    set wire_res_samples {}
    dict for {name row} $rows {
      lassign $row net_type values
      if {$net_type ne $type || ![dict exists $totals $name]} {
        continue
      }
      lassign [dict get $totals $name] capacitance resistance
      set lengths [lrange $values 0 [expr {$metal_count - 1}]]
      set length [tcl::mathop::+ {*}$lengths]
      if {$length <= 0.0} {
        continue
      }
      # resistance in kohm, the Liberty unit of the flow's libraries
      lappend cap_samples [list $lengths $capacitance $length]
      lappend res_samples [list $values [expr {$resistance * 1e-3}] $length]
      lappend wire_cap_samples [list [list $length] $capacitance $length]
      lappend wire_res_samples [list [list $length] [expr {$resistance * 1e-3}] $length]
    }
    if {[llength $cap_samples] == 0} {
      puts "layer_rc_fit: no $type net of $spef is routed in the database"
      exit 1
    }
    set cap [fit $cap_samples]
    set res [fit $res_samples]
    set wire_cap [fit $wire_cap_samples]
    set wire_res [fit $wire_res_samples]
    dict set results $corner $type [dict create cap $cap res $res wire_cap $wire_cap wire_res $wire_res]
    puts "layer_rc_fit: $corner $type, [llength $cap_samples] nets"
    foreach metal $metals c $cap r [lrange $res 0 [expr {$metal_count - 1}]] {
      set total [tcl::mathop::+ {*}[lmap sample $cap_samples {lindex $sample 0 [lsearch $metals $metal]}]]
      if {$type eq "SIGNAL"} {
        dict set routed $metal $total
      }
      puts [format "  %-7s %10.0f um  C %.4e pF/um  R %.4e kohm/um" $metal $total $c $r]
    }
    foreach cut $cuts r [lrange $res $metal_count end] {
      set total [tcl::mathop::+ {*}[lmap sample $res_samples {lindex $sample 0 [lsearch $columns $cut]}]]
      puts [format "  %-7s %10.0f cuts R %.4e kohm" $cut $total $r]
    }
    puts "  capacitance by layer: [fit_error $cap_samples $cap]"
    puts "  resistance by layer:  [fit_error $res_samples $res]"
    puts [format "  one figure for all layers: C %.4e pF/um, R %.4e kohm/um" $wire_cap $wire_res]
    puts "  capacitance, one figure: [fit_error $wire_cap_samples $wire_cap]"
    puts "  resistance, one figure:  [fit_error $wire_res_samples $wire_res]"
  }
}

# LAYER RC FILE
# Layer figures come from the signal nets, since set_layer_rc has one figure per layer for every net. The clock
# nets give the clock figure of set_wire_rc, which the placement estimate uses.
# A layer that carries no routed wire (Metal1, pin access only) keeps the figures that the database holds from the
# platform's setRC.tcl. A capacitance of zero is written as 1e-10, as the platform does.
set out [open $::env(FIT_OUT) w]
puts $out "# Generated by scripts/layer_rc_fit.tcl from $::env(FIT_ODB) and sign-off's extraction of it; do not edit."
puts $out "# Units as in the platform's setRC.tcl: kohm/um and pF/um, kohm per via cut."
dict for {corner types} $results {
  puts $out ""
  puts $out "# [string toupper $corner] CORNER"
  set signal [dict get $types SIGNAL]
  set clock [dict get $types CLOCK]
  foreach metal $metals c [dict get $signal cap] r [lrange [dict get $signal res] 0 [expr {$metal_count - 1}]] {
    if {[dict get $routed $metal] <= 0.0} {
      set layer [[ord::get_db_tech] findLayer $metal]
      set width [expr {double([$layer getWidth]) / $dbu}]
      set r [expr {[$layer getResistance] / $width * 1e-3}]
      set c [expr {[$layer getCapacitance] * $width}]
    }
    puts $out [format "set_layer_rc -corner %s -layer %s -resistance %.5e -capacitance %.5e" \
      $corner $metal $r [expr {max($c, 1e-10)}]]
  }
  foreach cut $cuts r [lrange [dict get $signal res] $metal_count end] {
    puts $out [format "set_layer_rc -corner %s -via %s -resistance %.5e" $corner $cut $r]
  }
  puts $out [format "set_wire_rc -corner %s -signal -resistance %.5e -capacitance %.5e" \
    $corner [dict get $signal wire_res] [dict get $signal wire_cap]]
  puts $out [format "set_wire_rc -corner %s -clock -resistance %.5e -capacitance %.5e" \
    $corner [dict get $clock wire_res] [dict get $clock wire_cap]]
}
close $out
puts "layer_rc_fit: wrote $::env(FIT_OUT)"
