# Release 1.1 resets the BIST controller's expected word. Synthesis merged its 32 bits into one flop, and every
# flop of the kit has a reset pin, so in release 1.0 that flop's RESET_B sits on a tie-high cell of its own. The
# change is made in metal alone: the pin moves to the nearest leaf of the reset tree that serves the controller's
# other registers, whose root already carries the test-mode control, and the tie cell is left without a load.
# No cell is added, removed, resized or moved, so the fill cells stay and only the changed nets are routed again.
#
# Run through the flow's 'run' target:
#   ECO_IN_ODB    release 1.0's final database
# Writes RESULTS_DIR/6_1_fill.odb; the flow's final report and GDS steps continue from it.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(ECO_IN_ODB)
source $::env(FLOW_DIR_PROJECT)/route_layers.tcl

set ::reset_register u_core.u_mbist.bist_expect*
set ::reference_register u_core.u_mbist.busy*
set ::reset_max_fanout 8

proc reset_fail {message} {
  utl::error FLW 180 "bist reset eco: $message"
}

proc reset_pin_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL" && [string match $pattern [$inst getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    reset_fail "[llength $found] flops match $pattern, one is expected"
  }
  return [lindex $found 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The net at the top of a chain of buffers.
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTER AND ITS TIE CELL
set block [ord::get_db_block]
set target [reset_pin_of $::reset_register]
set tie_net [$target getNet]
set tie [net_driver $tie_net]
if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi" || [llength [$tie_net getITerms]] != 2} {
  reset_fail "[[$target getInst] getName]/RESET_B is not on a tie-high cell of its own"
}
set tie_cell [$tie getInst]

# RESET TREE LEAF
# Any leaf of the controller's reset tree with a free fanout slot will do, and the nearest keeps the new wire
# short. The distance is taken to the nearest pin that the leaf net already reaches.
set root [tree_root [[reset_pin_of $::reference_register] getNet]]
lassign [pin_centre $target] target_x target_y
set leaf "NULL"
set leaf_distance 0
set leaves 0
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets == 0 || [tree_root $net] ne $root} {
    continue
  }
  incr leaves
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks >= $::reset_max_fanout} {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$leaf eq "NULL" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
}
if {$leaf eq "NULL"} {
  reset_fail "no leaf of the reset tree at [$root getName] has fewer than $::reset_max_fanout sinks"
}
puts [format "bist reset eco: %s/RESET_B moves from %s (%s) to %s, %d sinks, %.2f um away, one of %d leaves of %s" \
  [[$target getInst] getName] [$tie_net getName] [$tie_cell getName] [$leaf getName] \
  [expr {[llength [$leaf getITerms]] - 1}] [expr {$leaf_distance / 1000.0}] $leaves [$root getName]]

# HELD WIRING
# On an ECO the detailed router checks every net again. In run 16 it remade the tapered pin access of 18 clock
# trunk nets on the tree's non-default rule, spread over the die and away from the change, which sign-off's DRC
# had passed as they were. Each net on a non-default rule keeps a copy of its wiring outside the block's nets
# through the route and gets it back afterwards, so that the clock trees keep their wiring.
proc wire_print {wire} {
  set print {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend print [$wire getOpcode $index] [$wire getData $index]
  }
  return $print
}

set held {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || $net eq $leaf} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend held $net $copy [wire_print [$net getWire]]
}
puts "bist reset eco: [expr {[llength $held] / 3}] nets on a non-default rule hold their wiring"

# REWIRE
log_cmd global_route -start_incremental
$target disconnect
$target connect $leaf
foreach net [list $leaf $tie_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental

# The tie cell keeps its place and loses its net, whose only pin is now its own output.
$tie disconnect
odb::dbNet_destroy $tie_net

set route_args [list -output_drc $::env(REPORTS_DIR)/5_9_eco_bist_reset_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
log_cmd detailed_route {*}$route_args

set changed 0
foreach {net copy print} $held {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[wire_print $wire] ne $print} {
      incr changed
      puts "bist reset eco: the router changed held net [$net getName]"
    }
    odb::dbWire_destroy $wire
  }
  $copy attach $net
}
puts "bist reset eco: $changed held nets changed by the router, every held net's wiring restored"

# CHECKS
if {![design_is_routed]} {
  reset_fail "the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_bist_reset_antenna.log
set antenna_log [open $::env(REPORTS_DIR)/eco_bist_reset_antenna.log r]
set antenna_text [read $antenna_log]
close $antenna_log
if {[string match *VIOLATED* $antenna_text]} {
  reset_fail "the rerouted nets break the antenna rule, see eco_bist_reset_antenna.log"
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
