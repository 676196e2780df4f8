# ECO FROM SIGN-OFF'S OWN FIGURES
# The timing ECO (eco_timing.tcl) judges its repairs on its own view: sign-off's extraction of the base database
# for the nets that it left alone, and an estimated wire for the nets that it changed. In run 13 that view read
# +0.080 ns of hold after repair, and sign-off's extraction of the repaired database read -0.052 ns in the
# functional mode and -0.086 ns in shift and capture at the fast corner (sequencer registers loaded from the IQ
# buffer and the discriminator), and 301.4 fF on an sg13g2_inv_1 whose loads had taken hold cells. This stage
# reads sign-off's tables of that database and repairs what they show:
#   - each endpoint whose hold slack in any mode at the fast or typical corner is under ECO_SIGNOFF_MARGIN takes
#     one delay cell at its own pin, the smallest whose fast delay covers what is short, within its worst setup
#     slack over the modes at the slow corner (less 0.1 ns, at 2.4 times the fast delay, as in eco_timing.tcl);
#   - each driver of a pin over its capacitance or slew limit at the slow corner, pads apart, takes the next
#     size of its cell.
# Only the new and resized cells move; the nets whose pins changed are routed again and the database is filled.
#
# Run through the flow's 'run' target, like eco_timing.tcl:
#   ECO_IN_ODB          the database that sign-off judged (6_1_fill.odb of the ECO variant)
#   ECO_SIGNOFF         sign-off's output folder of that database (its timing/MODE/CORNER tables)
#   ECO_SIGNOFF_MARGIN  hold margin in ns over sign-off's figures (default 0.05)
# Writes RESULTS_DIR/6_eco_signoff.odb, from which eco_antenna.tcl writes 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(ECO_IN_ODB)
source $::env(FLOW_DIR_PROJECT)/route_layers.tcl

set ::signoff_dir $::env(ECO_SIGNOFF)
set ::signoff_margin [expr {[info exists ::env(ECO_SIGNOFF_MARGIN)] ? $::env(ECO_SIGNOFF_MARGIN) : 0.05}]
set ::signoff_modes {func bist shift capture}
set ::signoff_hold_corners {fast_1p32V_m40C typ_1p20V_25C}
set ::signoff_setup_corner slow_1p08V_125C
set ::signoff_setup_margin 0.1
set ::signoff_slow_fast_ratio 2.4
# The kit's fast delays at 0.1 ns input slew and the load of one gate, as in eco_timing.tcl.
set ::signoff_hold_cells {sg13g2_buf_2 0.07 sg13g2_dlygate4sd1_1 0.15 sg13g2_dlygate4sd2_1 0.19 sg13g2_dlygate4sd3_1 0.32}

proc signoff_fail {message} {
  utl::error FLW 170 "signoff eco: $message"
}

proc signoff_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    signoff_fail "no instance '$name' in the database"
  }
  return $inst
}

proc signoff_find_iterm {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    signoff_fail "'$pin_name' is not an instance pin"
  }
  set inst [signoff_find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    signoff_fail "no pin '$pin_name' in the database"
  }
  return $iterm
}

# Worst slack of each endpoint of one kind (max or min) over the given modes and corners, from sign-off's tables.
proc signoff_slacks {kind corners} {
  set slacks [dict create]
  foreach mode $::signoff_modes {
    foreach corner $corners {
      set file $::signoff_dir/timing/$mode/$corner/sta.tsv
      if {![file exists $file]} {
        signoff_fail "no table $file"
      }
      set in [open $file r]
      set rows 0
      while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $kind} {
          continue
        }
        set check [lindex $fields 2]
        if {($kind eq "min" && $check ne "hold") || ($kind eq "max" && $check ne "setup")} {
          continue
        }
        set slack [lindex $fields 4]
        set end [lindex $fields 5]
        if {![string is double -strict $slack] || $end eq ""} {
          signoff_fail "unparsed row in $file: $line"
        }
        incr rows
        if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
          dict set slacks $end $slack
        }
      }
      close $in
      if {$rows == 0} {
        signoff_fail "no $kind slack rows in $file"
      }
    }
  }
  return $slacks
}

# Pins over their capacitance or slew limit at the slow corner, pads apart.
proc signoff_electrical {} {
  set pins [dict create]
  foreach mode $::signoff_modes {
    foreach report {max_capacitance max_slew} {
      set file $::signoff_dir/timing/$mode/$::signoff_setup_corner/$report.rpt
      if {![file exists $file]} {
        signoff_fail "no report $file"
      }
      set in [open $file r]
      while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin] && ![string match u_pad_* $pin]} {
          dict set pins $pin 1
        }
      }
      close $in
    }
  }
  return [dict keys $pins]
}

set block [ord::get_db_block]
set hold [signoff_slacks min $::signoff_hold_corners]
set setup [signoff_slacks max [list $::signoff_setup_corner]]
set electrical [signoff_electrical]

log_cmd remove_fillers
log_cmd global_route -start_incremental
set changed [dict create]
set moved [dict create]

# HOLD
set added 0
set short {}
dict for {end slack} $hold {
  if {$slack >= $::signoff_margin} {
    continue
  }
  if {[string first / $end] < 0} {
    lappend short [format "%s (%.4f ns, a port)" $end $slack]
    continue
  }
  set need [expr {$::signoff_margin - $slack}]
  set allowance [expr {([dict exists $setup $end] ? [dict get $setup $end] : 1000.0) - $::signoff_setup_margin}]
  set allowance [expr {$allowance / $::signoff_slow_fast_ratio}]
  set chosen ""
  foreach {master delay} $::signoff_hold_cells {
    if {$delay > $allowance} {
      break
    }
    set chosen $master
    if {$delay >= $need} {
      break
    }
  }
  if {$chosen eq ""} {
    lappend short [format "%s (%.4f ns, setup allowance %.3f ns)" $end $slack $allowance]
    continue
  }
  set iterm [signoff_find_iterm $end]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster $chosen]
  set inst [odb::dbInst_create $block $master eco_signoff_hold_$added]
  set new_net [odb::dbNet_create $block eco_signoff_hold_${added}_net]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  dict set changed [$net getName] 1
  dict set changed [$new_net getName] 1
  dict set moved [$inst getName] 1
  puts [format "signoff eco: hold: %s at %.4f ns takes %s (setup allowance %.3f ns)" $end $slack $chosen $allowance]
  incr added
}
puts "signoff eco: $added hold cells, [llength $short] endpoints left short"
foreach line $short {
  puts "signoff eco: short of hold: $line"
}

# CAPACITANCE AND SLEW
set resized 0
foreach pin $electrical {
  set iterm [signoff_find_iterm $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set driver $inst
  if {![$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
  }
  set name [[$driver getMaster] getName]
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $name -> family size]} {
    signoff_fail "no larger size of $name for $pin"
  }
  set larger ""
  foreach candidate {2 4 8 16} {
    if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
      set larger [[ord::get_db] findMaster ${family}_$candidate]
      break
    }
  }
  if {$larger eq ""} {
    signoff_fail "no larger size of $name for $pin"
  }
  $driver swapMaster $larger
  foreach other [$driver getITerms] {
    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
      dict set changed [[$other getNet] getName] 1
    }
  }
  dict set moved [$driver getName] 1
  puts "signoff eco: electrical: $pin: [$driver getName] from $name to [$larger getName]"
  incr resized
}
puts "signoff eco: $resized drivers resized"

# LEGALIZE AND ROUTE AGAIN
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
source $::env(FLOW_DIR_PROJECT)/decap.tcl
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "signoff eco: [dict size $changed] nets to route again"
log_cmd global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_eco_signoff_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
log_cmd detailed_route {*}$route_args
if {![design_is_routed]} {
  signoff_fail "the design has unrouted nets"
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR_PROJECT)/connect_supplies.tcl
check_placement -verbose
source $::env(FLOW_DIR_PROJECT)/unique_names.tcl
unique_net_names
orfs_write_db $::env(RESULTS_DIR)/6_eco_signoff.odb
