# ROUTED-DATABASE TIMING ECO
# Repairs the routed database on the parasitics that sign-off extracted from it, in two sessions, each with one
# corner loaded, as sign-off judges each mode. With both corners in one session a generated clock's latency
# mixes them: run 11's ECO read shift hold at -7.60 ns before repair, put hold cells on paths that sign-off
# found clean, and one of them (a sg13g2_dlygate4sd3_1 on the BIST pattern trunk, 258 fF) cost the functional
# mode 1.08 ns of setup at sign-off, while a real hold miss of 22 ps stayed unseen.
#
#   ECO_PASS=setup, with the slow corner alone: each scan input gets the delay line that its shift group needs
#   (scan_in_delay.tcl), series chains of the flow's repair buffers are removed, the clock pad gets a buffer of
#   its own, the IQ data pads drive a buffer each, the falling-edge IQ registers get a short clock branch and
#   slow register clocks get a relay; then slew, capacitance and setup are repaired by mode. The pass writes 6_eco_setup.odb, unlegalized and with
#   the old wires, the state of the base database (eco_state.tcl) and each endpoint's worst setup slack over
#   the modes (eco_setup_slack.tcl).
#   ECO_PASS=hold, with the fast corner alone, on the setup pass's database: hold is repaired by mode with
#   delay cells that each drive one endpoint only, within that endpoint's setup slack from the setup pass
#   (HOLD REPAIR below). Then new and resized cells are legalized, the changed nets routed again, and the
#   database filled.
#
# Only new and resized cells move, and only the nets whose pins changed or moved since the base database lose
# their wires and are routed again. New and changed nets carry an estimated wire capacitance in place of their
# extraction (WIRE LOADS below), so a second round on the first round's database and its own extraction finds
# what their wires really cost.
#
# Run by 'make eco' through the flow's 'run' target, with CORNERS set to the pass's corner, so that the flow's
# libraries of that corner alone are loaded.
#   ECO_PASS      setup or hold
#   ECO_IN_ODB    the database repaired: the routed database (the base variant's 6_final.odb, or an earlier
#                 round's) in the setup pass, the setup pass's 6_eco_setup.odb in the hold pass
#   ECO_SPEF_DIR  sign-off's parasitics of the routed database, one SPEF for each corner
#   ECO_MODES     modes in the order repaired (default: func shift capture in the setup pass, func bist shift
#                 capture in the hold pass)
# The hold pass writes RESULTS_DIR/6_1_fill.odb, from which the flow's final report and GDS steps continue.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_IN_ODB)
source $::env(FLOW_DIR_PROJECT)/split_net.tcl
source $::env(FLOW_DIR_PROJECT)/buffer_chains.tcl

set ::eco_constraints [file normalize $::env(FLOW_DIR_PROJECT)/../constraints]
set ::eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : ""}]
set ::eco_corner $::env(CORNERS)
if {$::eco_pass ni {setup hold}} {
  utl::error FLW 141 "eco: ECO_PASS is '$::eco_pass', not setup or hold"
}
if {$::eco_corner ne [dict get {setup slow hold fast} $::eco_pass]} {
  utl::error FLW 142 "eco: the $::eco_pass pass needs CORNERS=[dict get {setup slow hold fast} $::eco_pass], not\
    '$::eco_corner'"
}
set ::eco_spef [dict get [dict create slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef \
  fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef] $::eco_corner]
set ::eco_default_modes [dict get {setup {func shift capture} hold {func bist shift capture}} $::eco_pass]
set ::eco_modes [expr {[info exists ::env(ECO_MODES)] ? $::env(ECO_MODES) : $::eco_default_modes}]
set ::eco_state $::env(RESULTS_DIR)/eco_state.tcl
set ::eco_setup_slack $::env(RESULTS_DIR)/eco_setup_slack.tcl
# Setup is repaired in every mode of the setup pass. Capture mode is among them: the tester's input budget
# against the falling-edge IQ registers (4 ns to the falling edge) binds there and nowhere else. Shift mode is
# among them since run 9, where the shift hold cells on a scan input cost the half-cycle path into a
# falling-edge IQ register its setup (-0.512 ns at sign-off).
set ::eco_loaded 0
set block [ord::get_db_block]

proc eco_fail {message} {
  utl::error FLW 140 "eco: $message"
}

# Sign-off's parasitics without the nets that this ECO has changed so far: every *D_NET section whose net is in
# the dict 'changed' (names without escapes) is left out. Written to the results folder; returns its path.
proc eco_spef_without {spef changed corner} {
  set out $::env(RESULTS_DIR)/eco_$corner.spef
  set in [open $spef r]
  set to [open $out w]
  set names [dict create]
  set section header
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string equal -length 4 $line "*END"]} {
        set skip 0
      }
      continue
    }
    if {$section eq "map"} {
      set fields [split $line " "]
      if {[string index $line 0] eq "*" && [llength $fields] == 2} {
        dict set names [lindex $fields 0] [string map {\\ ""} [lindex $fields 1]]
      } elseif {$line ne ""} {
        set section nets
      }
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    }
    if {[string equal -length 7 $line "*D_NET "]} {
      set key [lindex [split $line " "] 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
      if {[dict exists $changed $name]} {
        set skip 1
        incr dropped
        continue
      }
    }
    puts $to $line
  }
  close $in
  close $to
  puts "eco: $corner parasitics without $dropped changed nets"
  return $out
}

# The nets whose pins changed or moved since the ECO began, and the new nets, by name without escapes.
proc eco_changed_nets {} {
  set changed [dict create]
  if {![info exists ::wires_before]} {
    return $changed
  }
  dict for {name pins} [eco_net_signatures [ord::get_db_block] 0] {
    if {![dict exists $::wires_before $name] || [dict get $::wires_before $name] ne $pins} {
      dict set changed [string map {\\ ""} $name] 1
    }
  }
  return $changed
}

# One mode's constraints on sign-off's parasitics. The nets that the ECO has changed are left out of them and
# carry an estimated wire capacitance until the next round's extraction. The placer's estimate for them stopped
# repair once the incremental global route was running (EST-0104, and GRT-0703 in repair_timing).
proc eco_load_mode {mode} {
  if {$::eco_loaded} {
    sta::clear_sta
  }
  set ::eco_loaded 1
  read_sdc $::eco_constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  eco_layer_rc
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set changed [eco_changed_nets]
  set spef $::eco_spef
  if {![file exists $spef]} {
    eco_fail "no parasitics at $spef"
  }
  if {[dict size $changed] > 0} {
    set spef [eco_spef_without $spef $changed $::eco_corner]
  }
  read_spef $spef
  eco_wire_loads
}

# The flow's fitted wire RC (LAYER_PARASITICS_FILE), for the loaded corner alone: a line that names the other
# corner would stop the session, since that corner is not defined in it. Every other line is kept; a command
# that the file does not use stops the script rather than pass unread.
proc eco_layer_rc {} {
  set in [open $::env(LAYER_PARASITICS_FILE) r]
  set kept 0
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {![regexp {^set_(layer|wire)_rc .*-corner (\S+)} $line -> _ corner]} {
      eco_fail "unexpected line in $::env(LAYER_PARASITICS_FILE): $line"
    }
    if {$corner eq $::eco_corner} {
      eval $line
      incr kept
    }
  }
  close $in
  if {$kept == 0} {
    eco_fail "no wire RC for the $::eco_corner corner in $::env(LAYER_PARASITICS_FILE)"
  }
}

# WIRE LOADS OF CHANGED NETS
# A changed net has no extraction until the next round. It carries a wire capacitance instead, from the half
# perimeter of its pins' bounding box, scaled for its pin count (a Steiner tree is longer than the half perimeter
# once a net has more than three pins), at the capacitance per micron of routed signal wire. Run 9 left these
# nets at their pin loads, and sign-off then found fanout buffers driving 310 to 370 fF that repair had sized
# for 30 or 40. Each repair pass is followed by a fresh load of its mode (REPAIR BY MODE), so that the nets that
# the pass created or changed are sized for their wire in the next. Wire resistance is left out: the estimate
# is a capacitance only.
# The figures come from scripts/wire_cap_fit.tcl on run 10's base database and sign-off's slow extraction of
# it: median wire capacitance per micron of half perimeter 0.172 fF for nets of two or three pins, 0.189 for
# four or five, 0.230 for six to nine and 0.272 for ten or more (quartiles about 15% either side), which the
# factor below follows. The fast extraction gave 0.135 fF for two or three pins: that figure serves the
# early (hold) analysis, the slow one the late (setup) analysis.
#   ECO_WIRE_CAP       pF per micron of half perimeter, late (default 1.72e-4)
#   ECO_WIRE_CAP_MIN   the same, early (default 1.35e-4)
set ::eco_wire_cap [expr {[info exists ::env(ECO_WIRE_CAP)] ? $::env(ECO_WIRE_CAP) : 1.72e-4}]
set ::eco_wire_cap_min [expr {[info exists ::env(ECO_WIRE_CAP_MIN)] ? $::env(ECO_WIRE_CAP_MIN) : 1.35e-4}]

proc eco_steiner_factor {pins} {
  if {$pins <= 3} {
    return 1.0
  }
  return [expr {min(2.0, 1.0 + 0.08 * ($pins - 3))}]
}

proc eco_wire_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loaded 0
  set total 0.0
  set missing {}
  dict for {name _} [eco_changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # a net that the repair has since removed
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set length [expr {$hpwl * [eco_steiner_factor [llength $xs]]}]
    set cap [expr {$length * $::eco_wire_cap}]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      lappend missing [$net getName]
      continue
    }
    if {$cap > 0.0} {
      set_load -max $cap $sta_net
      set_load -min [expr {$length * $::eco_wire_cap_min}] $sta_net
      incr loaded
      set total [expr {$total + $cap}]
    }
  }
  if {[llength $missing] > 0} {
    eco_fail "[llength $missing] changed nets not found in timing, first [lindex $missing 0]"
  }
  puts [format "eco: wire loads on %d changed nets, %.1f pF in all" $loaded $total]
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  # The fanout count is left out: sta::max_fanout_violation_count crashed (signal 11) in run 8's ECO, once the
  # scan input delay lines had changed nets that the parasitics describe. Sign-off counts fanout.
  puts "eco: $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    violations"
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
}

# Each net's pins with their cells' masters and places, to find the nets that the repair changed. Without
# masters, a resized cell leaves its nets as they were: their extracted wires still hold until it moves.
proc eco_net_signatures {block {masters 1}} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [expr {$masters ? [[$inst getMaster] getName] : ""}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# CLOCK RELAYS
# A clock buffer that legalization pushed off its sinks (past an SRAM, say) leaves its registers at the end of a
# long wire, with a slow edge. Each net's registers whose clock slew exceeds the bound take a buffer of their own
# at their centre. The bound is at the slow corner and sits under the specification's 150 ps at the typical one.
set ::eco_clock_slew_ns 0.18
set ::eco_clock_relay_master sg13g2_buf_8

proc eco_clock_relays {} {
  set block [ord::get_db_block]
  set slow_pins [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "lib_pin_name == CLK"] {
    if {[get_property $pin slew_max] > $::eco_clock_slew_ns} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
  }
  set master [[ord::get_db] findMaster $::eco_clock_relay_master]
  set relays 0
  dict for {net_name iterms} $slow_pins {
    set name "eco_clock_relay_$relays"
    split_net_buffer [$block findNet $net_name] $iterms $master $name
    puts "eco: clock relay $name for [llength $iterms] registers on $net_name"
    incr relays
  }
  puts "eco: $relays clock relays"
}

# FALLING-EDGE IQ INPUTS
# In capture mode the falling-edge IQ registers have the tester's budget of 4 ns from the iq_d pads, and they
# have hold to spare in every mode. Run 8's ECO left five delay cells between each pad and both IQ registers,
# put there for the capture hold of the rising-edge registers only, and capture setup failed by 2.7 ns. Each
# falling-edge register is therefore taken back onto its pad's net, and delay cells left without loads are
# removed. Hold repair afterwards delays only the loads that need it.
# With remove 0 the cells left without loads stay until eco_remove_unloaded, after the last repair: destroyed
# under the resizer, cells that it had inserted in the same session stopped its next repair_design (ORD-2018).
proc eco_iq_fall_direct {{remove 1}} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set pad [$block findInst u_pad_iq_d_$bit]
    set register [$block findInst "u_core.u_iq_port.i_fall\\\[$bit\\\]\$_DFF_N_"]
    if {$pad eq "NULL" || $register eq "NULL"} {
      eco_fail "no pad or falling-edge register for iq_d\[$bit\]"
    }
    set pad_net [[$pad findITerm p2c] getNet]
    set data [$register findITerm D]
    set net [$data getNet]
    if {[$net getName] eq [$pad_net getName]} {
      continue
    }
    $data disconnect
    $data connect $pad_net
    incr moved
    while {$remove && [llength [$net getBTerms]] == 0 && [llength [split_net_loads $net]] == 0} {
      set driver [buffer_driver [lindex [$net getITerms] 0]]
      if {$driver eq "NULL" || ![string match {sg13g2_dlygate*} [[$driver getMaster] getName]]
          && ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
        break
      }
      set input [$driver findITerm A]
      set in_net [$input getNet]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      $input disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $in_net
    }
  }
  puts "eco: $moved falling-edge IQ registers moved onto their pad nets, $removed delay cells removed"
}

# The IQ data pads drive one buffer each at their core edge, which takes the pad net's loads and its wire: with
# the falling-edge register on the pad net, the weak pad output drove wire to registers on both sides of the
# die, and sign-off found 1.248 ns of slew at u_pad_iq_d_14/p2c against the limit of 1.2 ns in run 12 (4 ps
# over on one such pad in run 11). The buffer adds delay to the IQ input paths, whose setup slack is over 20 ns
# in the functional mode and whose hold slack into the falling-edge registers was 8 ps in run 12.
set ::eco_iq_pad_buffer_master sg13g2_buf_8

proc eco_iq_pad_buffers {} {
  set block [ord::get_db_block]
  for {set bit 0} {$bit < 16} {incr bit} {
    set pad [$block findInst u_pad_iq_d_$bit]
    if {$pad eq "NULL"} {
      eco_fail "no pad for iq_d\[$bit\]"
    }
    set net [[$pad findITerm p2c] getNet]
    if {[llength [split_net_loads $net]] == 0} {
      eco_fail "the iq_d\[$bit\] pad drives no cell"
    }
    split_net_isolate $net $::eco_iq_pad_buffer_master eco_iq_pad_$bit
  }
  puts "eco: 16 IQ data pads drive a buffer each at their core edge"
}

# Buffers and delay cells whose output net has no other pin, after the last repair. One whose net still holds
# antenna diodes stays: with such diodes destroyed, repair_antennas stopped with signal 11 (run 10). The clock
# tree's dummy loads (clkload*), whose outputs are open by design, stay too.
proc eco_remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      set out_net [[$inst findITerm X] getNet]
      if {$out_net eq "NULL" || [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0} {
        continue
      }
      [$inst findITerm X] disconnect
      odb::dbNet_destroy $out_net
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "eco: $removed buffers and delay cells without loads removed"
}

# DRIVER BUFFERS
# Repair_design leaves slew and capacitance violations on nets that keep their extraction: its buffering needs
# a placement estimate of the net, which this script does not make (RSZ-0075), and a weak gate such as
# sg13g2_nand3_1 has no larger size. Sign-off's extraction of run 10's first ECO database showed 147 such slew
# and capacitance violations, among them a nand3_1 driving 199 fF (2.1 ns) on the worst functional path. Each
# driver of a violating pin therefore takes a buffer at its output pin, which takes the net's wire and loads;
# pads, ports and clock nets are left out.
set ::eco_driver_buffer_master sg13g2_buf_8

proc eco_driver_buffers {} {
  set block [ord::get_db_block]
  set report $::env(RESULTS_DIR)/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set in [open $report r]
  set drivers [dict create]
  set unresolved 0
  while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # The report prints instance names without their escapes; the pin name is the cell's own.
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$slash < 0 || $inst eq "NULL"} {
      incr unresolved
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      incr unresolved
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [$net getName] $other
      }
    }
  }
  close $in
  set master [[ord::get_db] findMaster $::eco_driver_buffer_master]
  set core [$block getCoreArea]
  set added 0
  dict for {net_name driver} $drivers {
    if {[string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set net [$block findNet $net_name]
    set inst [odb::dbInst_create $block $master eco_driver_buffer_$added]
    set new_net [odb::dbNet_create $block eco_driver_buffer_${added}_net]
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      lassign [split_net_centre [list $driver]] x y
    }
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
    incr added
  }
  puts "eco: $added driver buffers for slew and capacitance violations ($unresolved violator names unresolved)"
}

# CLOCK PAD BUFFER
# The clock pad drove a millimetre of wire to the tree's first buffer (run 9: about 150 fF at the pad). The
# pad's falling edge is the weaker one, so that wire made the falling-edge registers late against the rising
# ones. A buffer at the pad's core edge takes the wire instead.
set ::eco_pad_buffer_master sg13g2_buf_16

proc eco_clock_pad_buffer {} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_clk]
  if {$pad eq "NULL"} {
    eco_fail "no clock pad"
  }
  set net [[$pad findITerm p2c] getNet]
  if {[llength [split_net_loads $net]] != 1} {
    eco_fail "the clock pad drives [llength [split_net_loads $net]] cells, not the tree's first buffer alone"
  }
  set new_net [split_net_isolate $net $::eco_pad_buffer_master eco_clock_pad]
  $new_net setSigType CLOCK
  puts "eco: clock pad buffer eco_clock_pad at [[$block findInst eco_clock_pad] getLocation]"
}

# FALLING-EDGE IQ CLOCK BRANCH
# The falling-edge IQ registers take their clock through an inverter each at the leaves of the IQ tree, and
# the clock pad's falling edge is about a nanosecond slower than its rising one at the slow corner. In capture
# mode run 9 found those registers 1.41 ns after the mean clock arrival at the port registers, against a
# bound of 1.2 ns (3% of the test clock period); the tree's balance (clock_balance.tcl) leaves falling-edge
# sinks out. The registers are therefore taken off the tree's leaves: a head buffer beside the IQ multiplexer
# drives one inverter for each cluster of at most eight of them (the kit's fanout limit), two levels in place
# of the tree's four and the leaf inverter. The old inverters, and leaf buffers left without loads, are removed.
# The branch hangs on the IQ multiplexer's output, so the registers stay in the IQ clock domain in every mode.
set ::eco_fall_head_master sg13g2_buf_16
set ::eco_fall_inverter_master sg13g2_inv_8

proc eco_fall_clock_branch {} {
  set block [ord::get_db_block]
  set mux [$block findInst {u_test_ctrl.u_iq_clk_mux.u_cell}]
  if {$mux eq "NULL"} {
    eco_fail "no IQ clock multiplexer"
  }
  set root [[$mux findITerm X] getNet]
  set clocks {}
  set inverters {}
  foreach inst [$block getInsts] {
    if {![string match {u_core.u_iq_port.*$_DFF_N_} [$inst getName]]} {
      continue
    }
    set driver [buffer_driver [$inst findITerm CLK]]
    if {$driver eq "NULL" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      eco_fail "falling-edge register [$inst getName] has no clock inverter"
    }
    # The inverter's input must lie on the IQ tree, through buffers only.
    set net [[$driver findITerm A] getNet]
    for {set depth 0} {$depth < 16 && [$net getName] ne [$root getName]} {incr depth} {
      set up [buffer_driver [lindex [split_net_loads $net] 0]]
      if {$up eq "NULL" || ![string match sg13g2_buf_* [[$up getMaster] getName]]} {
        eco_fail "clock inverter [$driver getName] is not on the IQ tree"
      }
      set net [[$up findITerm A] getNet]
    }
    if {[$net getName] ne [$root getName]} {
      eco_fail "clock inverter [$driver getName] is not on the IQ tree"
    }
    lappend clocks [$inst findITerm CLK]
    if {[lsearch -exact $inverters $driver] < 0} {
      lappend inverters $driver
    }
  }
  if {[llength $clocks] == 0} {
    eco_fail "no falling-edge IQ register found"
  }
  # Every load of the old inverters must be one of these registers.
  foreach inverter $inverters {
    foreach load [split_net_loads [[$inverter findITerm Y] getNet]] {
      if {[lsearch -exact $clocks $load] < 0} {
        eco_fail "clock inverter [$inverter getName] also drives [[$load getInst] getName]"
      }
    }
  }
  set leaf_nets [lsort -unique [lmap inverter $inverters { [[$inverter findITerm A] getNet] getName }]]
  foreach inverter $inverters {
    set out_net [[$inverter findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
    }
    [$inverter findITerm A] disconnect
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $out_net
  }
  set head_master [[ord::get_db] findMaster $::eco_fall_head_master]
  set head [odb::dbInst_create $block $head_master eco_fall_clock_head]
  set branch [odb::dbNet_create $block eco_fall_clock_head_net]
  $branch setSigType CLOCK
  $head setLocation {*}[$mux getLocation]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $root
  [$head findITerm X] connect $branch
  set inverter_master [[ord::get_db] findMaster $::eco_fall_inverter_master]
  set part 0
  foreach cluster [split_net_clusters $clocks 8] {
    set inverter [odb::dbInst_create $block $inverter_master eco_fall_clock_inv_$part]
    set net [odb::dbNet_create $block eco_fall_clock_inv_${part}_net]
    $net setSigType CLOCK
    lassign [split_net_centre $cluster] x y
    $inverter setLocation [expr {$x - [$inverter_master getWidth] / 2}] [expr {$y - [$inverter_master getHeight] / 2}]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $branch
    [$inverter findITerm Y] connect $net
    foreach iterm $cluster {
      $iterm connect $net
    }
    incr part
  }
  # Leaf buffers, and the buffers above them, left without loads.
  set removed 0
  foreach name $leaf_nets {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [split_net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [buffer_driver [lindex [$net getITerms] 0]]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set in_net [[$driver findITerm A] getNet]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $in_net
    }
  }
  puts "eco: [llength $clocks] falling-edge IQ registers on $part inverters from a head buffer at the IQ\
    multiplexer; [llength $inverters] leaf inverters and $removed leaf buffers removed"
}

# HOLD REPAIR
# Each endpoint short of the hold margin at the fast corner takes delay cells at its own pin (insert_buffer
# -load_pins with that pin alone), one at a time, so that a hold cell drives one load and never a net that
# other endpoints share: run 11's repair_timing -hold put a sg13g2_dlygate4sd3_1 ahead of a BIST pattern bit's
# whole fanout trunk (258 fF, 1.74 ns at the slow corner). The cell is the smallest of the list below whose
# fast delay covers what is short, within what the endpoint's setup slack allows: its worst setup slack over
# the modes at the slow corner, from the setup pass, less the setup margin, at ECO_SLOW_FAST_RATIO times the
# delay that the cell added at the fast corner. The ratio comes from the kit's Liberty: the slow over the fast
# delay of these cells at 0.1 ns input slew and light loads is 2.2 (sg13g2_dlygate4sd1_1, sd2_1, sd3_1) to 2.1
# (sg13g2_buf_2), and 2.4 leaves room for the heavier load of a long wire. An endpoint that the allowance
# cannot cover is listed in the log and left short.
# The fast delays are the kit's at 0.1 ns input slew and the load of one gate.
# The margin is 0.08 ns: with 0.05 ns, run 12's ECO read +0.051 ns after repair and sign-off +0.000019 ns at
# reflection_bank.u_sram/B_DIN[3], where the rerouted nets' extraction took what the estimate had given.
set ::eco_hold_margin 0.08
set ::eco_hold_setup_margin 0.1
set ::eco_hold_cells {sg13g2_buf_2 0.07 sg13g2_dlygate4sd1_1 0.15 sg13g2_dlygate4sd2_1 0.19 sg13g2_dlygate4sd3_1 0.32}
set ::eco_hold_cells_max 16
set ::eco_slow_fast_ratio [expr {[info exists ::env(ECO_SLOW_FAST_RATIO)] ? $::env(ECO_SLOW_FAST_RATIO) : 2.4}]
# The setup pass lists every endpoint with a setup check in some mode (the bound is beyond the test clock's
# period): run 12's first hold pass, whose list stopped at 3 ns, gave the scan inputs and the rising-edge IQ
# registers 3 ns of slack where they had over 20, and left them short of hold. An endpoint not listed has no
# setup check in any mode, and only the cell count bounds its delay.
set ::eco_setup_slack_bound 1000.0

# Each endpoint's worst setup slack over the modes, at the loaded (slow) corner, for the hold pass.
proc eco_write_setup_slack {modes} {
  set slacks [dict create]
  foreach mode $modes {
    eco_load_mode $mode
    eco_report "$mode final"
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::eco_setup_slack_bound] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        eco_fail "setup slack '$slack' at $pin in $mode mode"
      }
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  set out [open $::eco_setup_slack w]
  puts $out "# Written by flow/eco_timing.tcl (setup pass): worst setup slack of each endpoint over $modes, slow corner"
  puts $out [list set ::eco_setup_slacks $slacks]
  close $out
  puts "eco: setup slack of [dict size $slacks] endpoints written"
}

proc eco_hold_repair {mode} {
  set added 0
  set short {}
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::eco_hold_margin]
  # Pins are kept as objects: a name with brackets, given back to get_pins, is read as a pattern.
  set pins [dict create]
  foreach end $ends {
    set pin [get_property $end endpoint]
    dict set pins [get_full_name $pin] $pin
  }
  puts "eco: $mode: [dict size $pins] endpoints under the hold margin"
  dict for {name pin} $pins {
    if {[$pin is_top_level_port]} {
      lappend short "$name (a port)"
      continue
    }
    if {![dict exists $::eco_hold_budget $name]} {
      set setup [expr {[dict exists $::eco_setup_slacks $name] ? [dict get $::eco_setup_slacks $name] \
        : $::eco_setup_slack_bound}]
      if {![dict exists $::eco_setup_slacks $name]} {
        puts "eco: $mode: $name has no setup check"
      }
      dict set ::eco_hold_budget $name [expr {($setup - $::eco_hold_setup_margin) / $::eco_slow_fast_ratio}]
    }
    for {set cells 0} {$cells < $::eco_hold_cells_max} {incr cells} {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        eco_fail "hold slack '$slack' at $name in $mode mode"
      }
      set need [expr {$::eco_hold_margin - $slack}]
      if {$need <= 0} {
        break
      }
      set budget [dict get $::eco_hold_budget $name]
      set chosen ""
      foreach {master delay} $::eco_hold_cells {
        if {$delay > $budget} {
          break
        }
        set chosen $master
        if {$delay >= $need} {
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name eco_hold -net_name eco_hold
      set gained [expr {[get_property $pin slack_min] - $slack}]
      dict set ::eco_hold_budget $name [expr {$budget - max($gained, 0.0)}]
      incr added
    }
    set slack [get_property $pin slack_min]
    if {$slack < $::eco_hold_margin} {
      lappend short [format "%s (%.3f ns, %d cells, %.3f ns of fast delay left in its setup allowance)" \
        $name $slack $cells [dict get $::eco_hold_budget $name]]
    }
  }
  puts "eco: $mode: $added hold cells at [dict size $pins] endpoints, [llength $short] left under the margin"
  foreach line $short {
    puts "eco: $mode: short of hold: $line"
  }
}

# The nets whose pins changed or moved since the base database, by their database names.
proc eco_changed_db_nets {} {
  set changed {}
  dict for {name pins} [eco_net_signatures [ord::get_db_block] 0] {
    if {![dict exists $::wires_before $name] || [dict get $::wires_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# BASE STATE
# The setup pass records the routed database's cells and nets before any edit; the hold pass compares
# against it, to legalize and route again what either pass changed.
set block [ord::get_db_block]
if {$::eco_pass eq "setup"} {
  set ::cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [[$inst getMaster] getName]
  }
  log_cmd remove_fillers
  set ::signatures_before [eco_net_signatures $block]
  set ::wires_before [eco_net_signatures $block 0]
  set out [open $::eco_state w]
  puts $out "# Written by flow/eco_timing.tcl (setup pass): cells and nets of $::env(ECO_IN_ODB) before the ECO"
  puts $out [list set ::cells_before $::cells_before]
  puts $out [list set ::signatures_before $::signatures_before]
  puts $out [list set ::wires_before $::wires_before]
  close $out
} else {
  foreach file [list $::eco_state $::eco_setup_slack] {
    if {![file exists $file]} {
      eco_fail "no $file from the setup pass"
    }
    source $file
  }
  set ::eco_hold_budget [dict create]
}

if {$::eco_pass eq "setup"} {
  # SCAN INPUT DELAY (scan_in_delay.tcl), unless the database has it already.
  source $::env(FLOW_DIR_PROJECT)/scan.tcl
  source $::env(FLOW_DIR_PROJECT)/scan_in_delay.tcl
  if {[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] scan_in_delay_*]] == 0} {
    scan_in_delay
  }

  # STRUCTURAL EDITS
  # The clock relays need the functional timing, so that mode is loaded for them and loaded again before repair.
  eco_iq_fall_direct
  remove_buffer_chains
  eco_iq_pad_buffers
  eco_clock_pad_buffer
  eco_fall_clock_branch
  eco_load_mode func
  eco_clock_relays

  # SETUP REPAIR BY MODE
  foreach mode $::eco_modes {
    eco_load_mode $mode
    eco_report "$mode before"
    # Each pass is repeated once on a fresh load of the mode. A net that a pass has changed keeps its old
    # extraction in the timer until then (the extraction loses only the pins that left it, so a buffered driver
    # still sees the whole wire); the reload drops it and gives the net its estimated wire instead.
    # The driver buffers and the second repair_design come in the first functional pass only.
    # Drivers keep 20% of their slew and capacitance limits, as in the flow, for the wire that the hold pass's
    # reroute adds: run 12's sg13g2_inv_1 _175404_ reached 315.8 fF against 300 fF at sign-off, after repair
    # that had kept it under the limit itself.
    if {$mode eq "func" && ![info exists ::eco_func_done]} {
      log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
      eco_load_mode $mode
      eco_driver_buffers
      eco_load_mode $mode
      log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
      eco_load_mode $mode
      set ::eco_func_done 1
    } elseif {$mode eq "func"} {
      log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
    }
    log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
    eco_load_mode $mode
    log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
    eco_report "$mode after"
  }
  eco_remove_unloaded
  # Every mode once more, for the record and the hold pass's setup allowances.
  eco_write_setup_slack {func bist shift capture}
  log_cmd write_db $::env(RESULTS_DIR)/6_eco_setup.odb
  exit
}

# HOLD PASS
# The incremental global route starts from the routed database's guides, and reroutes at its end a net whose
# pins changed while it ran. The nets that the setup pass changed therefore leave their pins before it starts and
# take them back once it runs. Touched in place (each pin taken off and put back after the start), they kept
# their old guides: run 12's first hold pass routed two iq_d pad nets without their new falling-edge register
# pins, and the detailed router reached those pins across two SRAMs on Metal5 (56 shorts with the SRAM straps).
source $::env(FLOW_DIR_PROJECT)/route_layers.tcl
set pins_off {}
foreach name [eco_changed_db_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend pins_off [list $iterm $net]
    $iterm disconnect
  }
}
log_cmd global_route -start_incremental
set nets_on [dict create]
foreach pin $pins_off {
  lassign $pin iterm net
  $iterm connect $net
  dict set nets_on [$net getName] 1
}
puts "eco: [dict size $nets_on] nets of the setup pass ([llength $pins_off] pins) marked for routing"

foreach mode $::eco_modes {
  eco_load_mode $mode
  eco_report "$mode before"
  eco_hold_repair $mode
  # The new nets now carry their estimated wires.
  eco_load_mode $mode
  eco_hold_repair $mode
  eco_report "$mode after"
}

# Every mode once more, after all repair, for the record.
foreach mode {func bist shift capture} {
  eco_load_mode $mode
  eco_report "$mode final"
}

eco_remove_unloaded

# LEGALIZE
# Cells that kept their master stay where they are; new and resized cells take free sites.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set added 0
set resized 0
dict for {name master} $::cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $::cells_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $resized resized, [llength $held] held in place"
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The decap cells went with the fill, and take the free sites again before the router runs.
source $::env(FLOW_DIR_PROJECT)/decap.tcl

# REROUTE
set signatures_after [eco_net_signatures $block]
set rerouted 0
dict for {name pins} $signatures_after {
  if {[dict exists $::signatures_before $name] && [dict get $::signatures_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
log_cmd detailed_route {*}$route_args
# A first repair at a margin of 30% under the rule left the gates that the strict deck finds inside the output
# buffer SRAM as they were (run 10), and once the script had removed cells it stopped with signal 11 in
# repair_antennas; the repair works to the rule itself.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  eco_fail "the design has unrouted nets after the ECO"
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR_PROJECT)/connect_supplies.tcl
check_placement -verbose

source $::env(FLOW_DIR_PROJECT)/unique_names.tcl
unique_net_names
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
