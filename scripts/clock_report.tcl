set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CLOCK_CORNER)
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
foreach name [dict get $corner_libs $corner] {
  if {[string match RM_* $name]} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$name.lib
  } else {
    read_liberty $platform/lib/$name.lib
  }
}

# DESIGN, PARASITICS AND MODE
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} elseif {[info exists ::env(CHECK_RC)] && $::env(CHECK_RC) ne ""} {
  # The flow's layer RC file sets both corners by name, and only one corner is loaded here, so its lines for
  # this corner are applied without the corner option.
  set rc_file [open $::env(CHECK_RC)]
  set rc_lines 0
  foreach line [split [read $rc_file] \n] {
    if {[string match "* -corner $corner *" $line]} {
      eval [string map [list " -corner $corner " " "] $line]
      incr rc_lines
    }
  }
  close $rc_file
  if {$rc_lines == 0} {
    fail "no RC for corner $corner in $::env(CHECK_RC)"
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement, RC of $::env(CHECK_RC)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "clock report: corner $corner, mode constraints $::env(CHECK_SDC), parasitics $parasitics"

# SINKS BY TREE ROOT
# A sink's tree is the multiplexer at the top of its clock net, followed back through buffers and inverters.
# Falling-edge registers are listed apart, since their arrival counts from the clock's falling edge.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc root_of {net} {
  global root_cache
  set key [$net getId]
  if {[info exists root_cache($key)]} {
    return $root_cache($key)
  }
  set start $key
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [set root_cache($start) [list "(undriven)" $inversions]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [set root_cache($start) [list [$inst getName] $inversions]]
  }
  return [set root_cache($start) [list "(too deep)" $inversions]]
}

set block [ord::get_db_block]
set sinks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set pin_name [get_property $pin lib_pin_name]
  set net [[$inst findITerm $pin_name] getNet]
  lassign [root_of $net] root inversions
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {$inversions % 2} {
    set kind falling
  } else {
    set kind register
  }
  lappend arrivals($root,$kind) $arrival
  incr sinks
}
if {$sinks == 0} {
  fail "no clock pin has an arrival"
}

# TABLE
puts [format "%-58s %-8s %6s %8s %8s %8s %8s" tree sinks count min_ns mean_ns max_ns spread_ns]
set group_means {}
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] root kind
  set values $arrivals($key)
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "%-58s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $root $kind $count $low $mean $high [expr {$high - $low}]]
  if {$kind eq "register" && [string match *u_stagger_mux* $root]} {
    lappend group_means $mean
  }
  set register_key "$root,register"
  if {$kind eq "sram" && [info exists arrivals($register_key)]} {
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals($register_key)] / [llength $arrivals($register_key)]}]
    puts [format "  SRAM clock pins of this tree against its registers' mean: %+.3f to %+.3f ns" \
      [expr {$low - $register_mean}] [expr {$high - $register_mean}]]
  }
}
if {[llength $group_means] > 1} {
  puts [format "shift group trees: means %s ns, spread %.3f ns" \
    [join [lmap mean $group_means {format %.3f $mean}] " "] \
    [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]]
} else {
  fail "fewer than two shift group trees found"
}
if {$failures > 0} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT DONE"
