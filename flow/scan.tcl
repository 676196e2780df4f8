# Scan insertion by database edits, in two steps.
#
# scan_replace (after the floorplan, before the power grid): every flop except the stagger select
# register becomes the kit's scan flop of the same drive, so that placement sees the final areas.
#
# scan_stitch (after global placement): sixteen chains are stitched by location. Chain c shifts in on
# iq_d[c] and out on out_d[c] through its scan-out multiplexer; chains 4g to 4g+3 hold the flops of shift
# group g. Group 0 also holds the IQ and ring domains, whose test clock is undelayed like group 0's.
# Falling-edge flops lead their chain, and a lockup latch stands wherever a chain passes from one clock
# tree to another. No chain ends on a synchronizer's first stage. Every scan enable pin joins the stagger
# select register's output.

set ::scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set ::scan_chains 16
set ::scan_groups 4
# Database names keep the escaped brackets of the netlist.
set ::scan_stagger_mux {u_test_ctrl.gen_group\[0\].u_stagger_mux.u_cell}
set ::scan_lockup_master sg13g2_dllrq_1
set ::scan_tiehi_master sg13g2_tiehi

proc scan_fail {message} {
  utl::error FLW 901 "scan: $message"
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    scan_fail "no master $name"
  }
  return $master
}

# The stagger select register drives the group multiplexers' select pins, through buffers at most.
proc scan_stagger_register {block} {
  set mux [$block findInst $::scan_stagger_mux]
  if {$mux eq "NULL"} {
    scan_fail "no stagger multiplexer $::scan_stagger_mux"
  }
  set net [[$mux findITerm S] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      scan_fail "the stagger select net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![string match sg13g2_*df* $master]} {
      scan_fail "the stagger select net is driven by $master, not a register"
    }
    return $driver
  }
  scan_fail "the stagger select net passes more than seven buffers"
}

proc scan_replace {} {
  set block [ord::get_db_block]
  set stagger [scan_stagger_register $block]
  array set swaps $::scan_masters
  set replaced 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists swaps($name)] || $inst eq $stagger} {
      continue
    }
    scan_swap $block $inst [scan_master $swaps($name)]
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops; [$stagger getName] stays a plain flop"
}

# The scan flop has two pins more than the plain one, so the plain flop is replaced by a new instance of
# the same name, place and connections.
proc scan_swap {block inst master} {
  set name [$inst getName]
  set scan [odb::dbInst_create $block $master "${name}__scan"]
  if {$scan eq "NULL"} {
    scan_fail "cannot create a scan flop for $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set target [$scan findITerm $pin]
    if {$target eq "NULL"} {
      scan_fail "$name: [$master getName] has no pin $pin"
    }
    $target connect $net
  }
  lassign [$inst getLocation] x y
  $scan setOrient [$inst getOrient]
  $scan setLocation $x $y
  $scan setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan rename $name
}

# The clock tree of a flop: the cell that drives its clock net, followed back through one inverter.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getId]
  if {![info exists ::scan_root_cache($key)]} {
    set ::scan_root_cache($key) [scan_trace_clock $inst $net]
  }
  return $::scan_root_cache($key)
}

proc scan_trace_clock {inst net} {
  set edge rise
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      scan_fail "clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$cell findITerm A] getNet]
      continue
    }
    return [list [$cell getName] $edge]
  }
  scan_fail "clock of [$inst getName] passes more than two inverters"
}

proc scan_group_of_root {root} {
  if {[regexp {gen_group\\?\[(\d+)\\?\]\.u_stagger_mux} $root -> group]} {
    return $group
  }
  if {[string match *u_iq_clk_mux* $root] || [string match *u_ring_clk_mux* $root]} {
    return 0
  }
  scan_fail "clock root $root belongs to no shift group"
}

# Serpentine order over horizontal strips.
proc scan_serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    scan_fail "cannot create net $name"
  }
  return $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {40 * $dbu}]

  # SCAN ENABLE
  set stagger [scan_stagger_register $block]
  set enable_net [[$stagger findITerm Q] getNet]

  # FLOPS BY GROUP AND TREE
  array set swaps $::scan_masters
  set scan_names {}
  foreach {plain scan} $::scan_masters {
    lappend scan_names $scan
  }
  for {set group 0} {$group < $::scan_groups} {incr group} {
    set members($group) {}
  }
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists swaps($master)] && $inst ne $stagger} {
      scan_fail "[$inst getName] was not replaced by a scan flop"
    }
    if {[lsearch -exact $scan_names $master] < 0} {
      continue
    }
    lassign [scan_clock_root $inst] root edge
    set group [scan_group_of_root $root]
    set tree "$root/$edge"
    set root_of($inst) $root
    set edge_of($inst) $edge
    lappend trees($group,$tree) $inst
    incr flops
  }

  # ORDER: within a group, falling-edge trees first, then the IQ and ring trees, then the group's own.
  set chain_of_group {}
  for {set group 0} {$group < $::scan_groups} {incr group} {
    set keys [lsort [array names trees "$group,*"]]
    set ordered_keys {}
    foreach pass {fall domain own} {
      foreach key $keys {
        set tree [lindex [split $key ,] 1]
        set is_fall [string match */fall $tree]
        set is_domain [expr {[string match *u_iq_clk_mux* $tree] || [string match *u_ring_clk_mux* $tree]}]
        if {($pass eq "fall" && $is_fall) || ($pass eq "domain" && !$is_fall && $is_domain)
            || ($pass eq "own" && !$is_fall && !$is_domain)} {
          lappend ordered_keys $key
        }
      }
    }
    set sequence {}
    foreach key $ordered_keys {
      set sequence [concat $sequence [scan_serpentine $trees($key) $strip]]
    }
    set group_size($group) [llength $sequence]
    set chains_per_group [expr {$::scan_chains / $::scan_groups}]
    for {set part 0} {$part < $chains_per_group} {incr part} {
      set first [expr {($part * $group_size($group)) / $chains_per_group}]
      set last [expr {(($part + 1) * $group_size($group)) / $chains_per_group - 1}]
      set chain [expr {$group * $chains_per_group + $part}]
      set chain_flops($chain) [lrange $sequence $first $last]
    }
  }

  # NO CHAIN OR TREE RUN ENDS ON A SYNCHRONIZER'S FIRST STAGE
  # A first stage that ends a chain would drive the scan-out multiplexer, and one that ends the run of a
  # clock tree would drive a lockup latch; either breaks the synchronizer's structure. The last flop of each
  # run that is not a first stage is moved to the run's end.
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set runs {}
    set run {}
    foreach inst $chain_flops($chain) {
      if {[llength $run] > 0 && $root_of([lindex $run end]) ne $root_of($inst)} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
    }
    lappend runs $run
    set list {}
    foreach run $runs {
      set end [expr {[llength $run] - 1}]
      set position $end
      while {$position >= 0 && [string match *sync*first_stage* [[lindex $run $position] getName]]} {
        incr position -1
      }
      if {$position < 0} {
        scan_fail "chain $chain has a tree run of synchronizer first stages only"
      }
      if {$position != $end} {
        set moved [lindex $run $position]
        set run [lreplace $run $position $position]
        lappend run $moved
      }
      set list [concat $list $run]
    }
    set chain_flops($chain) $list
  }

  # STITCH
  set lockup_master [scan_master $::scan_lockup_master]
  set tiehi_master [scan_master $::scan_tiehi_master]
  set lockups 0
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $report "chain group flops lockups first last"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set pad [$block findInst "u_pad_iq_d_$chain"]
    set mux [$block findInst "gen_scan_out\\\[$chain\\\].u_scan_mux.u_cell"]
    if {$pad eq "NULL" || $mux eq "NULL"} {
      scan_fail "chain $chain has no scan-in pad or scan-out multiplexer"
    }
    set previous_net [[$pad findITerm p2c] getNet]
    set previous ""
    set chain_lockups 0
    puts $listing "chain $chain in iq_d\[$chain\] out out_d\[$chain\]"
    foreach inst $chain_flops($chain) {
      if {$previous ne "" && $root_of($previous) ne $root_of($inst)} {
        # Lockup latch, open while the launching clock is low.
        set name "scan_lockup_${chain}_$chain_lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tiehi_master "${name}_tie"]
        lassign [$previous getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set tie_net [scan_net $block "${name}_reset_n"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set previous_net [scan_net $block "${name}_q"]
        [$latch findITerm Q] connect $previous_net
        puts $listing "lockup $name"
        incr chain_lockups
      }
      set scan_in [$inst findITerm SCD]
      set scan_enable [$inst findITerm SCE]
      if {[$scan_in getNet] ne "NULL" || [$scan_enable getNet] ne "NULL"} {
        scan_fail "[$inst getName] is already stitched"
      }
      $scan_in connect $previous_net
      $scan_enable connect $enable_net
      set previous_net [[$inst findITerm Q] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [scan_net $block "scan_q_[$inst getId]"]
        [$inst findITerm Q] connect $previous_net
      }
      puts $listing "flop [$inst getName] $edge_of($inst)"
      set previous $inst
    }
    # The scan-out multiplexer's scan input is tied low by synthesis until the chain reaches it.
    set mux_scan [$mux findITerm A1]
    set old_net [$mux_scan getNet]
    $mux_scan disconnect
    if {$old_net ne "NULL"} {
      scan_drop_tie $old_net
    }
    $mux_scan connect $previous_net
    incr lockups $chain_lockups
    puts $report [format "%2d %d %4d %d %s %s" $chain [expr {$chain / 4}] [llength $chain_flops($chain)] \
      $chain_lockups [[lindex $chain_flops($chain) 0] getName] [[lindex $chain_flops($chain) end] getName]]
  }
  close $report
  close $listing

  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend lengths [llength $chain_flops($chain)]
  }
  puts "scan: $flops flops in $::scan_chains chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
}

# A tie cell left without loads goes with its net.
proc scan_drop_tie {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
