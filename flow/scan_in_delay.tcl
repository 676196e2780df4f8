# SCAN INPUT DELAY
# The tester may change a scan input at the test clock edge itself, and group g takes its shift edge g steps
# of the stagger delay line after group 0, which itself sees the clock tree's insertion delay. Each chain's
# scan input therefore passes a line of the stagger's own delay cells, so that its delay follows the stagger
# over the corners: a base of cells for the tree and three more for each step, as each step of the stagger
# line has three. Hold repair then settles what is left.
#
# The cells are placed at the chain's first flop and legalized by the caller's next detailed placement.

set ::scan_in_delay_master sg13g2_dlygate4sd3_1
set ::scan_in_delay_base 4
set ::scan_in_delay_per_step 3

# Scan input pins that a net reaches directly or through buffers and delay cells that repair has added.
proc scan_in_delay_loads {net depth} {
  set loads {}
  if {$depth > 16} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD"} {
      lappend loads $iterm
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        set loads [concat $loads [scan_in_delay_loads [$output getNet] [expr {$depth + 1}]]]
      }
    }
  }
  return $loads
}

proc scan_in_delay {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_in_delay_master]
  if {$master eq "NULL"} {
    utl::error FLW 150 "no master $::scan_in_delay_master"
  }
  set total 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set group [expr {$chain / ($::scan_chains / $::scan_groups)}]
    set pad [$block findInst "u_pad_iq_d_$chain"]
    if {$pad eq "NULL"} {
      utl::error FLW 151 "chain $chain has no scan-in pad"
    }
    set scan_loads [scan_in_delay_loads [[$pad findITerm p2c] getNet] 0]
    if {[llength $scan_loads] != 1} {
      utl::error FLW 152 "iq_d\[$chain\] drives [llength $scan_loads] scan inputs, not 1"
    }
    set scan_in [lindex $scan_loads 0]
    lassign [[$scan_in getInst] getLocation] x y
    # A chain that starts on a falling-edge flop takes no line: the tester's input changes half a cycle before
    # that edge. With the line, the half-cycle path missed shift setup in run 10 (-0.043 ns, i_fall[13]).
    if {[string match {*$_DFF_N_} [[$scan_in getInst] getName]]} {
      set cells 0
    } else {
      set cells [expr {$::scan_in_delay_base + $::scan_in_delay_per_step * $group}]
    }
    set net [$scan_in getNet]
    for {set index 0} {$index < $cells} {incr index} {
      set name "scan_in_delay_${chain}_$index"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm X] connect $net
      incr total
    }
    $scan_in disconnect
    $scan_in connect $net
  }
  puts "scan input delay: $total cells on $::scan_chains scan inputs"
  return $total
}
