# ROUTED-DATABASE ANTENNA ECO
# The hold pass of the timing ECO (eco_timing.tcl) ends with up to three rounds of repair_antennas and detailed
# routing. repair_antennas places its diode by the global route's view of the net, which can name another gate
# than the routed wire: in run 13 its last two rounds put diodes beside fanout30150 on the IQ pad net
# eco_iq_pad_6_net, while the routed net's Metal4 wire to fanout30151, a millimetre away, stayed at a cumulative
# ratio of 360 against 200 at that gate's input. This stage reads the checker's report of the routed database
# and puts an sg13g2_antennanp beside each gate input that it names as violating, then routes the changed nets
# again and fills the database.
#
# Run through the flow's 'run' target, like eco_timing.tcl:
#   ECO_IN_ODB    the routed and filled database (the hold pass's 6_1_fill.odb)
# Writes RESULTS_DIR/6_1_fill.odb; the flow's final report and GDS steps continue from it.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(ECO_IN_ODB)
source $::env(FLOW_DIR_PROJECT)/route_layers.tcl

set ::antenna_diode_master sg13g2_antennanp
set ::antenna_rounds_max 2

proc antenna_fail {message} {
  utl::error FLW 160 "antenna eco: $message"
}

# Gate input pins that the checker's report marks as violating, as a list of {net instance pin}.
proc antenna_violations {report} {
  check_antennas -report_file $report
  if {![file exists $report]} {
    antenna_fail "check_antennas wrote no report $report"
  }
  set in [open $report r]
  set net ""
  set pin ""
  set found [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        antenna_fail "a violation in $report without its net and pin: $line"
      }
      dict set found "$net $pin" 1
    }
  }
  close $in
  set violations {}
  foreach key [dict keys $found] {
    lassign $key net pin
    set slash [string last / $pin]
    lappend violations [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
  }
  return $violations
}

proc antenna_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    antenna_fail "no [string tolower $kind] '$name' in the database"
  }
  return $object
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::antenna_diode_master]
if {$master eq "NULL"} {
  antenna_fail "no master $::antenna_diode_master"
}
set violations [antenna_violations $::env(REPORTS_DIR)/eco_antenna_before.log]
puts "antenna eco: [llength $violations] violating gate pins before the stage"
foreach violation $violations {
  puts "antenna eco: violating: $violation"
}

if {[llength $violations] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

set round 0
set added 0
while {[llength $violations] > 0 && $round < $::antenna_rounds_max} {
  incr round
  log_cmd remove_fillers
  log_cmd global_route -start_incremental
  set changed [dict create]
  foreach violation $violations {
    lassign $violation net_name inst_name pin_name
    set net [antenna_find Net $net_name]
    set gate [antenna_find Inst $inst_name]
    if {[$gate findITerm $pin_name] eq "NULL" || [[$gate findITerm $pin_name] getNet] ne $net} {
      antenna_fail "$inst_name/$pin_name is not on $net_name"
    }
    set diode [odb::dbInst_create $block $master antenna_eco_${round}_$added]
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set changed $net_name $net
    incr added
  }
  # The diodes take free sites beside their gates; every other cell stays.
  set held {}
  foreach inst [$block getInsts] {
    if {![string match antenna_eco_${round}_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  source $::env(FLOW_DIR_PROJECT)/decap.tcl
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "antenna eco: round $round: [dict size $changed] nets to route again, $added diodes in all"
  log_cmd global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_antenna_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  log_cmd detailed_route {*}$route_args
  set violations [antenna_violations $::env(REPORTS_DIR)/eco_antenna_round$round.log]
  puts "antenna eco: round $round: [llength $violations] violating gate pins after routing"
}
if {[llength $violations] > 0} {
  antenna_fail "[llength $violations] gate pins still violate after $round rounds: $violations"
}
if {![design_is_routed]} {
  antenna_fail "the design has unrouted nets"
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR_PROJECT)/connect_supplies.tcl
check_placement -verbose
source $::env(FLOW_DIR_PROJECT)/unique_names.tcl
unique_net_names
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
