set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

set target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 53}]
set tolerance [expr {[info exists ::env(UTIL_TOL)] ? $::env(UTIL_TOL) : 1.0}]
set stages {}
if {[info exists ::env(PLACE_ODB)] && $::env(PLACE_ODB) ne ""} {
  lappend stages placement $::env(PLACE_ODB)
}
lappend stages final $::env(FINAL_ODB)

proc rect_um2 {rect dbu} {
  expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# AREA BY CELL CLASS
# Tap and antenna cells stand on the rows, so they count as standard cells and are also shown alone.
proc measure {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set area [dict create standard 0 macro 0 tap 0 antenna 0 fill 0 decap 0 pad 0]
  set count [dict create standard 0 macro 0 tap 0 antenna 0 fill 0 decap 0 pad 0]
  set pads_in_core {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match PAD* $type] || $type eq "COVER"} {
      set class pad
      if {[overlaps [$inst getBBox] $core]} {
        lappend pads_in_core [$inst getName]
      }
    } elseif {[$master isBlock]} {
      set class macro
    } elseif {[string match sg13g2_fill_* $name]} {
      set class fill
    } elseif {[string match sg13g2_decap_* $name]} {
      set class decap
    } else {
      set class standard
      if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set area tap [expr {[dict get $area tap] + $cell_area}]
        dict incr count tap
      } elseif {$type eq "CORE_ANTENNACELL"} {
        dict set area antenna [expr {[dict get $area antenna] + $cell_area}]
        dict incr count antenna
      }
    }
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
    dict incr count $class
  }
  set result [dict create area $area count $count pads_in_core $pads_in_core \
    core_um2 [rect_um2 $core $dbu] die_um2 [rect_um2 $die $dbu] \
    core_size [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
  odb::dbDatabase_destroy $db
  return $result
}

# REPORT
puts [format "%-10s %12s %12s %10s %10s %12s %10s %8s" stage "std um2" "macro um2" "tap um2" "ant. um2" "fill um2" "decap um2" util%]
foreach {stage path} $stages {
  set figures [measure $path]
  set area [dict get $figures area]
  set count [dict get $figures count]
  set used [expr {[dict get $area standard] + [dict get $area macro]}]
  set utilization [expr {100.0 * $used / [dict get $figures core_um2]}]
  set results($stage) $figures
  set percent($stage) $utilization
  puts [format "%-10s %12.1f %12.1f %10.1f %10.1f %12.1f %10.1f %8.2f" $stage \
    [dict get $area standard] [dict get $area macro] [dict get $area tap] [dict get $area antenna] \
    [dict get $area fill] [dict get $area decap] $utilization]
  puts [format "%-10s %12d %12d %10d %10d %12d %10d   cells, %s" "" \
    [dict get $count standard] [dict get $count macro] [dict get $count tap] [dict get $count antenna] \
    [dict get $count fill] [dict get $count decap] [file tail $path]]
  set pads_in_core [dict get $figures pads_in_core]
  if {[llength $pads_in_core] > 0} {
    fail "$stage: [llength $pads_in_core] pad ring cells overlap the core ([lrange $pads_in_core 0 4])"
  }
}
set figures $results(final)
lassign [dict get $figures core_size] core_width core_height
lassign [dict get $figures die_size] die_width die_height
puts [format "core %.2f x %.2f um = %.0f um2" $core_width $core_height [dict get $figures core_um2]]
puts [format "die  %.2f x %.2f um = %.0f um2" $die_width $die_height [dict get $figures die_um2]]
puts "pad ring: [dict get $figures count pad] cells, none inside the core unless listed above"

# VERDICT
set window [format "%.2f%% +/- %.2f" $target $tolerance]
if {abs($percent(final) - $target) > $tolerance} {
  fail [format "final utilization %.2f%% is outside %s" $percent(final) $window]
} else {
  pass [format "final utilization %.2f%% is within %s" $percent(final) $window]
}
puts "UTILIZATION CHECK [expr {$failures == 0 ? {PASS} : {FAIL}}]"
if {$failures > 0} {
  exit 1
}
