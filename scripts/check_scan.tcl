set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set chains 16
set groups 4
set length_spread 0.05
set edge_share 0.30

# NET TRACING
# Buffers and delay cells may stand anywhere in a scan or clock path once repair has run.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc loads_through_repeaters {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set frontier $next
  }
  return $loads
}

# The cell at the top of a clock or enable path, through repeaters and inverters.
proc source_of {net} {
  global source_cache
  set key [$net getId]
  if {[info exists source_cache($key)]} {
    return $source_cache($key)
  }
  set start $key
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [set source_cache($start) [list "" $inversions]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [set source_cache($start) [list $inst $inversions]]
    }
  }
  return [set source_cache($start) [list "" $inversions]]
}

proc source_name {net} {
  set root [lindex [source_of $net] 0]
  expr {$root eq "" ? "" : [$root getName]}
}

proc clock_group {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] root inversions
  if {$root eq ""} {
    return [list "" -1 $inversions]
  }
  set name [$root getName]
  if {[regexp {gen_group\\?\[(\d+)\\?\]\.u_stagger_mux} $name -> group]} {
    return [list $name $group $inversions]
  }
  if {[string match *u_iq_clk_mux* $name] || [string match *u_ring_clk_mux* $name]} {
    return [list $name 0 $inversions]
  }
  return [list $name -1 $inversions]
}

# STAGGER SELECT AND SCAN FLOPS
set mux [$block findInst {u_test_ctrl.gen_group\[0\].u_stagger_mux.u_cell}]
if {$mux eq "NULL"} {
  fail "no stagger multiplexer"
  puts "SCAN CHECK FAIL"
  exit 1
}
set stagger [lindex [source_of [[$mux findITerm S] getNet]] 0]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master] && $inst ne $stagger} {
    lappend plain_flops $inst
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops are not scan flops, first [[lindex $plain_flops 0] getName]"
} else {
  pass "every flop but the stagger select register [$stagger getName] is a scan flop ([llength $scan_flops])"
}
set enable_misses 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [lindex [source_of $net] 0] ne $stagger || [lindex [source_of $net] 1] != 0} {
    incr enable_misses
  }
}
if {$enable_misses > 0} {
  fail "$enable_misses scan enable pins are not driven by the stagger select register"
} else {
  pass "every scan enable comes from the stagger select register"
}

# STAGGER DELAY LINES
# Group g's shift clock passes 3g delay cells, so each multiplexer's delayed input is traced back to the pad.
set cells_per_step 3
for {set group 0} {$group < $groups} {incr group} {
  set group_mux [$block findInst "u_test_ctrl.gen_group\\\[$group\\\].u_stagger_mux.u_cell"]
  if {$group_mux eq "NULL"} {
    fail "no stagger multiplexer for group $group"
    continue
  }
  set net [[$group_mux findITerm A1] getNet]
  set delay_cells 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    if {[string match sg13g2_dlygate4sd3_* [[[$driver getInst] getMaster] getName]]} {
      incr delay_cells
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set source [expr {$driver eq "" ? "nothing" : [[$driver getInst] getName]}]
  if {$delay_cells != $cells_per_step * $group || ![string match u_pad_clk* $source]} {
    fail "group $group's delayed clock passes $delay_cells delay cells from $source, not [expr {$cells_per_step * $group}] from the clk pad"
  } else {
    pass "group $group's delayed clock passes $delay_cells delay cells from the clk pad"
  }
}

# CHAINS
array set in_chain {}
set lengths {}
for {set group 0} {$group < $groups} {incr group} {
  set group_flops($group) 0
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [$block findInst "u_pad_iq_d_$chain"]
  set out_mux [$block findInst "gen_scan_out\\\[$chain\\\].u_scan_mux.u_cell"]
  if {$pad eq "NULL" || $out_mux eq "NULL"} {
    fail "chain $chain: no scan-in pad or scan-out multiplexer"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set elements {}
  set ended 0
  while {!$ended && [llength $elements] < 5000} {
    set next {}
    foreach iterm [loads_through_repeaters $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])
          || ($inst eq $out_mux && $pin eq "A1")} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan loads after [llength $elements] elements"
      break
    }
    set inst [lindex $next 0]
    if {$inst eq $out_mux} {
      set ended 1
      break
    }
    lappend elements $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    continue
  }
  set flops {}
  set previous ""
  set lockup_pending ""
  set chain_ok 1
  foreach inst $elements {
    if {[string match sg13g2_dl* [[$inst getMaster] getName]]} {
      if {$previous ne "" && [string match *sync*first_stage* [$previous getName]]} {
        fail "chain $chain: synchronizer first stage [$previous getName] drives lockup [$inst getName]"
        set chain_ok 0
      }
      set lockup_pending $inst
      continue
    }
    lassign [clock_group $inst] root group inversions
    if {$group != $chain / 4} {
      fail "chain $chain: [$inst getName] is clocked from $root, not from shift group [expr {$chain / 4}]"
      set chain_ok 0
    }
    if {$previous ne ""} {
      lassign [clock_group $previous] previous_root
      if {$previous_root ne $root} {
        if {$lockup_pending eq ""} {
          fail "chain $chain: no lockup latch between [$previous getName] and [$inst getName]"
          set chain_ok 0
        } elseif {[source_name [[$lockup_pending findITerm GATE_N] getNet]] ne $previous_root} {
          fail "chain $chain: lockup [$lockup_pending getName] is not clocked from the launching tree"
          set chain_ok 0
        }
      } elseif {[lindex [clock_group $previous] 2] % 2 == 0 && $inversions % 2 == 1} {
        fail "chain $chain: falling-edge [$inst getName] follows a rising-edge flop"
        set chain_ok 0
      }
    }
    set lockup_pending ""
    if {[info exists in_chain($inst)]} {
      fail "chain $chain: [$inst getName] is also in chain $in_chain($inst)"
      set chain_ok 0
    }
    set in_chain($inst) $chain
    lappend flops $inst
    set previous $inst
  }
  if {[llength $flops] == 0} {
    fail "chain $chain holds no flop"
    continue
  }
  if {[string match *sync*first_stage* [[lindex $flops end] getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [[lindex $flops end] getName]"
    set chain_ok 0
  }
  lappend lengths [llength $flops]
  incr group_flops([expr {$chain / 4}]) [llength $flops]
  if {$chain_ok} {
    pass "chain $chain: [llength $flops] flops, iq_d\[$chain\] to out_d\[$chain\], group [expr {$chain / 4}]"
  }
}

# COVERAGE, LENGTHS AND SHARES
set missing [expr {[llength $scan_flops] - [array size in_chain]}]
if {$missing != 0} {
  fail "$missing scan flops are in no chain"
} else {
  pass "every scan flop is in a chain"
}
if {[llength $lengths] == $chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {double($longest - $shortest) / $shortest}]
  if {$spread > $length_spread} {
    fail [format "chain lengths %d to %d differ by %.1f%%" $shortest $longest [expr {100 * $spread}]]
  } else {
    pass [format "chain lengths %d to %d differ by %.1f%%" $shortest $longest [expr {100 * $spread}]]
  }
}
set total [array size in_chain]
for {set group 0} {$group < $groups} {incr group} {
  set share [expr {$total > 0 ? double($group_flops($group)) / $total : 1.0}]
  set text [format "shift group %d edge shifts %d flops, %.1f%%" $group $group_flops($group) [expr {100 * $share}]]
  if {$share > $edge_share} {
    fail $text
  } else {
    pass $text
  }
}

if {$failures > 0} {
  puts "SCAN CHECK FAIL ($failures)"
  exit 1
}
puts "SCAN CHECK PASS"
