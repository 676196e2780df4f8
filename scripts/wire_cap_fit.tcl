# WIRE CAPACITANCE AGAINST HALF PERIMETER
# Measures, on a routed database and its extraction at the slow corner, the wire capacitance of each signal net
# against the half perimeter of its pins' bounding box, by pin count. The routed-database ECO estimates the wire
# of the nets that it changes from the same half perimeter (flow/eco_timing.tcl, WIRE LOADS); this script gives
# the figure that it uses and shows how far the estimate spreads.
#
#   FIT_ODB    routed database
#   FIT_SPEF   its extraction at the slow corner
#   FIT_LIBS   Liberty files of the slow corner, separated by spaces
#   FIT_OUT    CSV written: net, pins, half perimeter in um, wire capacitance in fF
# Prints, for each pin-count bucket, the net count and the median and quartiles of capacitance per micron of
# half perimeter. Fails if no net is annotated.

foreach var {FIT_ODB FIT_SPEF FIT_LIBS FIT_OUT} {
  if {![info exists ::env($var)]} {
    puts "wire_cap_fit: $var is not set"
    exit 1
  }
}
foreach lib $::env(FIT_LIBS) {
  read_liberty $lib
}
read_db $::env(FIT_ODB)
read_spef $::env(FIT_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_scene]
set max max
set out [open $::env(FIT_OUT) w]
puts $out "net,pins,hpwl_um,wire_ff"
set ratios [dict create]
set annotated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set pins [llength $xs]
  if {$pins < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$hpwl < 5.0} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    continue
  }
  set wire [expr {[sta::Net_wire_capacitance $sta_net $corner $max] * 1e15}]
  if {$wire <= 0.0} {
    continue
  }
  incr annotated
  puts $out "[$net getName],$pins,[format %.2f $hpwl],[format %.3f $wire]"
  set bucket [expr {$pins <= 3 ? "2-3" : ($pins <= 5 ? "4-5" : ($pins <= 9 ? "6-9" : "10+"))}]
  dict lappend ratios $bucket [expr {$wire / $hpwl}]
}
close $out
if {$annotated == 0} {
  puts "wire_cap_fit: no annotated net"
  exit 1
}
puts "wire_cap_fit: $annotated nets; fF per um of half perimeter by pin count"
foreach bucket {2-3 4-5 6-9 10+} {
  if {![dict exists $ratios $bucket]} {
    continue
  }
  set values [lsort -real [dict get $ratios $bucket]]
  set n [llength $values]
  puts [format "  %-4s %6d nets  q1 %.3f  median %.3f  q3 %.3f" $bucket $n [lindex $values [expr {$n / 4}]] \
    [lindex $values [expr {$n / 2}]] [lindex $values [expr {3 * $n / 4}]]]
}
