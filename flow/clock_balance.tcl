# Group tree balance after the clock tree is built.
#
# The tree builder stops at each clock multiplexer and gives every multiplexer output a tree of its own, so
# the four shift-group trees, and the IQ and ring trees in the test modes, end at different insertion delays.
# Delay cells in front of the multiplexer input of each early tree bring it to the latest one: the undelayed
# input of each stagger multiplexer, which serves the functional and capture modes, and the test clock input of
# the IQ and ring multiplexers, which serves capture and shift.

set ::balance_trees {
  {u_test_ctrl.gen_group\[0\].u_stagger_mux.u_cell} A0
  {u_test_ctrl.gen_group\[1\].u_stagger_mux.u_cell} A0
  {u_test_ctrl.gen_group\[2\].u_stagger_mux.u_cell} A0
  {u_test_ctrl.gen_group\[3\].u_stagger_mux.u_cell} A0
  {u_test_ctrl.u_iq_clk_mux.u_cell} A1
  {u_test_ctrl.u_ring_clk_mux.u_cell} A1
}
set ::balance_tolerance 0.06
set ::balance_cells {sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.10}

proc balance_fail {message} {
  utl::error FLW 903 "clock balance: $message"
}

# Register and SRAM clock pins below a multiplexer output, through the tree's buffers and inverters.
# Sinks behind an odd number of inverters are left out, since their arrival counts from the falling edge.
proc balance_sinks {mux} {
  set sinks {}
  set frontier [list [list [[$mux findITerm X] getNet] 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {!$inverted && ([[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock])} {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc balance_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    balance_fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string is alpha $arrival]} {
    return ""
  }
  return $arrival
}

# Mean insertion delay of a tree from the clk pad, as seen through the chosen multiplexer input.
proc balance_insertion {block mux input} {
  set output_arrival [balance_arrival [$mux findITerm X]]
  set input_arrival [balance_arrival [$mux findITerm $input]]
  if {$output_arrival eq "" || $input_arrival eq ""} {
    balance_fail "[$mux getName] has no clock arrival"
  }
  set total 0.0
  set count 0
  foreach iterm [balance_sinks $mux] {
    set arrival [balance_arrival $iterm]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    balance_fail "no timed sink below [$mux getName]"
  }
  # In the functional mode only the stagger multiplexers pass the core clock; for the IQ and ring trees the
  # path below the multiplexer is added to the arrival at its test clock input.
  set below [expr {$total / $count - $output_arrival}]
  set mux_delay 0.3
  if {$input eq "A0"} {
    return [expr {$total / $count}]
  }
  return [expr {$input_arrival + $mux_delay + $below}]
}

proc balance_insert {block mux input master_name index} {
  set master [[ord::get_db] findMaster $master_name]
  set name "clock_balance_[string map {\\ {} [ {} ] {} . _} [$mux getName]]_$index"
  set cell [odb::dbInst_create $block $master $name]
  set pin [$mux findITerm $input]
  set net [$pin getNet]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  $pin disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $new_net
  $pin connect $new_net
  lassign [$mux getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc clock_balance {} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set insertions {}
    foreach {name input} $::balance_trees {
      set mux [$block findInst $name]
      if {$mux eq "NULL"} {
        balance_fail "no multiplexer $name"
      }
      lappend insertions [list $mux $input [balance_insertion $block $mux $input]]
    }
    set target [tcl::mathfunc::max {*}[lmap item $insertions {lindex $item 2}]]
    set inserted 0
    foreach item $insertions {
      lassign $item mux input insertion
      set missing [expr {$target - $insertion}]
      puts [format "clock balance pass %d: %s/%s %.3f ns, %.3f ns below the latest" $pass [$mux getName] $input \
        $insertion $missing]
      set index 0
      foreach {master step} $::balance_cells {
        while {$missing > $::balance_tolerance && $missing >= 0.75 * $step} {
          balance_insert $block $mux $input $master "${pass}_$index"
          set missing [expr {$missing - $step}]
          incr index
          incr inserted
        }
      }
    }
    puts "clock balance pass $pass: $inserted cells inserted"
    if {$inserted == 0} {
      break
    }
  }
}
