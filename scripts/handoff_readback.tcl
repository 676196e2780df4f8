set handoff $::env(HANDOFF)
set design mpc_chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
# unannotated drivers allowed on core nets
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 0}]

proc fail {message} {
  puts "FAIL $message"
  puts "HANDOFF READBACK FAIL"
  exit 1
}

# A fault that leaves the session usable is reported and the readback goes on, so that one run shows every
# fault; the verdict is given at the end.
set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

proc view {name} {
  set path [file join $::handoff $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "view missing or empty: $path"
  }
  return $path
}

# Runs a load command and counts its messages. Every error fails the readback, and so does a warning on a
# hand-off view unless it matches one of the allowed patterns. The kit's own files are allowed theirs.
proc load {what command {allowed {}}} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $command} result]
  set messages [utl::teeStringEnd]
  if {$status} {
    fail "$what does not load: $result"
  }
  set errors [regexp -all -line {^\[ERROR} $messages]
  set warnings 0
  foreach line [regexp -all -inline -line {^\[WARNING.*$} $messages] {
    set expected 0
    foreach pattern $allowed {
      if {[regexp -- $pattern $line]} {
        set expected 1
      }
    }
    if {!$expected} {
      incr warnings
    }
  }
  if {$errors > 0 || $warnings > 0} {
    fault "$what: $errors errors and $warnings warnings while loading"
  } else {
    puts "ok loaded $what"
  }
  return $result
}

# The cells' Liberty is the platform's copy, which the flow and sign-off read; the kit's own copy is a later
# revision with other delays. Pads and SRAM come from the kit, as sign-off's corners name them.
proc kit_libraries {corner} {
  set std $::platform/lib
  set io $::kit/sg13g2_io/lib
  set macro $::kit/sg13g2_sram/lib/$::sram
  switch $corner {
    slow {
      return [list $std/sg13g2_stdcell_slow_1p08V_125C.lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        ${macro}_slow_1p08V_125C.lib]
    }
    typ {
      return [list $std/sg13g2_stdcell_typ_1p20V_25C.lib $io/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        ${macro}_typ_1p20V_25C.lib]
    }
    fast {
      return [list $std/sg13g2_stdcell_fast_1p32V_m40C.lib $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        ${macro}_fast_1p32V_m55C.lib]
    }
  }
  fail "unknown corner $corner"
}

proc read_kit_lefs {} {
  foreach lef [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef \
    $::platform/lef/sg13g2_io.lef $::platform/lef/bondpad_70x70.lef $::kit/sg13g2_sram/lef/$::sram.lef] {
    load "kit LEF [file tail $lef]" [list read_lef $lef] .*
  }
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return "unconstrained"
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

# TIMING VIEWS
# One corner and one mode a session, as sign-off times them: with several corners loaded a generated clock's
# latency mixes them.
proc check_timing {corner mode} {
  set netlist [view $::design.v]
  set spef [view ${::design}_$corner.spef]
  set sdc [view ${::design}_$mode.sdc]

  read_kit_lefs
  foreach library [kit_libraries $corner] {
    load "kit Liberty [file tail $library]" [list read_liberty $library] .*
  }

  load "netlist [file tail $netlist]" [list read_verilog $netlist]
  # Bond pads are layout only and have no timing view.
  load "netlist top $::design" [list link_design $::design] {{ORD-2011\] LEF master bondpad_70x70 has no liberty}}
  load "constraints [file tail $sdc]" [list read_sdc $sdc]
  set_propagated_clock [all_clocks]
  load "parasitics [file tail $spef]" [list read_spef $spef]

  # Pad nets and dangling outputs carry no extracted wire. Only a driver whose net reaches a core cell or an
  # SRAM counts.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set unannotated {}
  foreach name [split $annotation "\n"] {
    set name [string trim $name]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getType] ni {PAD_INPUT PAD_OUTPUT COVER}} {
        lappend unannotated $name
        break
      }
    }
  }
  regexp {Found (\d+) unannotated} $annotation -> all_unannotated
  set partial 0
  regexp {Found (\d+) partially unannotated} $annotation -> partial
  puts "unannotated drivers $all_unannotated, of which [llength $unannotated] reach a core cell or an SRAM;\
    partially unannotated $partial"
  if {[llength $unannotated] > $::unannotated_limit} {
    puts [join [lrange $unannotated 0 19] "\n"]
    fault "[llength $unannotated] unannotated drivers reach core cells in [file tail $spef],\
      limit $::unannotated_limit"
  }

  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fault "$mode at $corner times no setup or no hold path"
  }
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  puts [format "slack %s %s setup %s hold %s setup_tns %.3f hold_tns %.3f setup_failing %d hold_failing %d" \
    $mode $corner [slack_text $setup] [slack_text $hold] $setup_total $hold_total $setup_failing $hold_failing]
}

# ABSTRACT
# The LEF macro and each corner's Liberty cell must carry exactly the netlist's top ports.
proc verilog_ports {netlist} {
  set stream [open $netlist]
  set ports {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(wire\s|endmodule)} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction range high low name]} {
      continue
    }
    if {$range eq ""} {
      lappend ports "$name $direction"
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\] $direction"
    }
  }
  close $stream
  if {[llength $ports] == 0} {
    fail "no top ports found in [file tail $netlist]"
  }
  return [lsort $ports]
}

proc compare_pins {what pins ports} {
  set missing {}
  set extra {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  foreach pin $pins {
    if {$pin ni $ports} {
      lappend extra $pin
    }
  }
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    fault "$what: netlist ports missing [list $missing], pins not in the netlist [list $extra]"
  } else {
    puts "ok $what carries the netlist's [llength $ports] top ports with their directions"
  }
}

# One corner's Liberty a session: the three share the library name mpc_chip.
proc check_abstract {corner} {
  set ports [verilog_ports [view $::design.v]]
  set lef [view $::design.lef]
  set library [view ${::design}_$corner.lib]

  load "kit LEF sg13g2_tech.lef" [list read_lef $::platform/lef/sg13g2_tech.lef] .*
  load "abstract [file tail $lef]" [list read_lef $lef]
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    fail "[file tail $lef] has no macro $::design"
  }
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins "[$mterm getName] [string tolower [$mterm getIoType]]"
    }
  }
  puts [format "abstract %s %.1f x %.1f um, %d signal pins, supply pins %s" $::design \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [llength $signal_pins] [lsort $supply_pins]]
  compare_pins "LEF macro $::design" [lsort $signal_pins] $ports

  load "Liberty [file tail $library]" [list read_liberty $library]
  set cell [lindex [get_lib_cells -quiet $::design/$::design] 0]
  if {$cell eq ""} {
    fail "[file tail $library] has no cell $::design"
  }
  # The timing model writes the supply pins as plain inputs without arcs. They must be the LEF's supply pins.
  set pins {}
  set supplies {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[$pin is_bus]} {
      continue
    }
    if {$name in $supply_pins} {
      lappend supplies $name
      continue
    }
    lappend pins "$name [string map {bidirect inout} [get_property $pin direction]]"
  }
  if {[lsort $supplies] ne [lsort $supply_pins]} {
    fault "Liberty [file tail $library]: supply pins [lsort $supplies], LEF [lsort $supply_pins]"
  } else {
    puts "note Liberty [file tail $library] lists the supply pins [lsort $supplies] as inputs"
  }
  compare_pins "Liberty [file tail $library]" [lsort $pins] $ports
}

if {[info exists ::env(READBACK_MODE)]} {
  check_timing $::env(READBACK_CORNER) $::env(READBACK_MODE)
} else {
  check_abstract $::env(READBACK_CORNER)
}
if {$faults > 0} {
  puts "HANDOFF READBACK FAIL"
  exit 1
}
puts "HANDOFF READBACK PASS"
