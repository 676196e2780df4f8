set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# FLOW SETTINGS
set project [file dirname [file dirname [file normalize [info script]]]]
set settings [dict create]
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {
  MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 CORNERS {slow fast} CORE_UTILIZATION_TARGET 53
  MACRO_HALO 40 SPINE_MIN 100 DONT_BUFFER_PORTS 1 ABC_AREA 1 REMOVE_ABC_BUFFERS 1
} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is not $expected"
  } else {
    pass "setting $name = $expected"
  }
}
if {![string match *sg13g2_IOPad* [dict get $settings DONT_USE_CELLS]]} {
  fail "pads are not in DONT_USE_CELLS"
}

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_width [um [$die dx]]

# Global placement leaves cells off the rows, so keep-outs and the rails'
# reach are judged only once the cells are legalized.
set row_y {}
foreach row [$block getRows] {
  dict set row_y [lindex [$row getOrigin] 1] 1
}
set off_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $row_y [lindex [$inst getLocation] 1]]} {
    incr off_row
  }
}
set legalized [expr {$off_row == 0}]
if {!$legalized} {
  puts "note $off_row cells are off the rows: keep-outs and rails are not judged"
}

# TRACKS
set track_failures $failures
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    fail "$layer has no tracks"
    continue
  }
  set x_pitch [um [lindex [$grid getGridPatternX 0] 2]]
  set y_pitch [um [lindex [$grid getGridPatternY 0] 2]]
  if {abs($x_pitch - 0.48) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
    fail "$layer tracks at $x_pitch x $y_pitch um, not 0.48 x 0.42"
  }
}
if {$failures == $track_failures} {
  pass "tracks of Metal1 to Metal5 at 0.48 x 0.42 um"
}

# CORE AND UTILIZATION
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]
set target [dict get $settings CORE_UTILIZATION_TARGET]
if {$utilization > $target + 0.5 || $utilization < $target - 20} {
  fail [format "utilization %.1f%%, not between %d%% and %d%%" $utilization [expr {$target - 20}] $target]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, target %d%% after growth)" \
    $utilization $cell_area $macro_area $target]
}
if {abs($core_width - $core_height) > 0.01 * $core_width} {
  fail [format "core %.1f x %.1f um is not square" $core_width $core_height]
} else {
  pass [format "core %.1f x %.1f um, die %.0f um" $core_width $core_height $die_width]
}

# MACROS
# Each tier holds two macros, R0 with pins down or MX with pins up, from
# north to south in this order of roles.
set tier_table {
  {R0 lane0.r lane0.e}
  {MX lane0.l lane1.l}
  {R0 lane1.r lane1.e}
  {MX iq out}
  {R0 lane2.r lane2.e}
  {MX lane2.l lane3.l}
  {R0 lane3.r lane3.e}
}
set lanes $::env(LANES)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 3 * $lanes + 2} {
  fail "[llength $macros] macros for $lanes lanes"
}
array set role_of {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {lane\[?_?(\d+)\]?[./].*(reflection|energy|ladder|bank_r|bank_e|bank_l)} $name -> lane bank]} {
    set role_of($inst) lane$lane.[string index [string map {bank_ {}} $bank] 0]
  } elseif {[regexp {iq_port} $name]} {
    set role_of($inst) iq
  } elseif {[regexp {out_port} $name]} {
    set role_of($inst) out
  } else {
    fail "macro $name has no role"
    set role_of($inst) none
  }
}
set roles [lmap inst $macros {set role_of($inst)}]
set expected_tiers {}
foreach tier $tier_table {
  set present [lmap role [lrange $tier 1 2] {expr {$role in $roles ? $role : ""}}]
  if {[join $present ""] ne ""} {
    lappend expected_tiers [list [lindex $tier 0] {*}$present]
  }
}
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set west_x {}
set east_x {}
set tier_y {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $role_of($inst) is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || [um [$box xMax]] > $core_x1 || [um [$box yMax]] > $core_y1} {
    fail "macro $role_of($inst) leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fail "macro $role_of($inst) is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      fail "macros $role_of($inst) and $role_of($other) overlap"
    }
  }
  if {$x0 < ($core_x0 + $core_x1) / 2} {
    lappend west_x $x0
  } else {
    lappend east_x $x0
  }
  dict lappend tier_y [format %.3f $y0] $inst
}
set west_x [lsort -unique -real $west_x]
set east_x [lsort -unique -real $east_x]
if {[llength $west_x] != 1 || [llength $east_x] != 1} {
  fail "macros stand in more than two columns"
} else {
  set west_margin [expr {$west_x - $core_x0}]
  set east_margin [expr {$core_x1 - $east_x - $macro_width}]
  set spine [expr {$east_x - $west_x - $macro_width}]
  if {min($west_margin, $east_margin) < [dict get $settings MACRO_HALO] || $spine < [dict get $settings SPINE_MIN]} {
    fail [format "margins %.1f and %.1f um, spine %.1f um" $west_margin $east_margin $spine]
  } else {
    pass [format "margins %.1f and %.1f um, spine %.1f um" $west_margin $east_margin $spine]
  }
}
set found_tiers {}
foreach y [lsort -real -decreasing [dict keys $tier_y]] {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $tier_y $y]]
  set orients [lsort -unique [lmap inst $row {$inst getOrient}]]
  set west_role ""
  set east_role ""
  foreach inst $row {
    if {[um [[$inst getBBox] xMin]] < ($core_x0 + $core_x1) / 2} {
      set west_role $role_of($inst)
    } else {
      set east_role $role_of($inst)
    }
  }
  lappend found_tiers [list $orients $west_role $east_role]
}
if {$found_tiers ne $expected_tiers} {
  fail "macro tiers $found_tiers, expected $expected_tiers"
} else {
  pass "[llength $found_tiers] macro tiers in order and orientation"
}

# KEEP-OUTS
set halo [expr {[dict get $settings MACRO_ROW_HALO] - 0.01}]
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_blockages
  }
}
if {$soft_blockages == 0} {
  fail "no soft blockage keeps the channels free"
}
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo * $dbu && [$box xMin] < [$macro_box xMax] + $halo * $dbu
        && [$box yMax] > [$macro_box yMin] - $halo * $dbu && [$box yMin] < [$macro_box yMax] + $halo * $dbu} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside a macro keep-out"
} else {
  pass "$soft_blockages soft blockages[expr {$legalized ? ", no cell inside a macro keep-out" : ""}]"
}

# PADS
# Signal pads stand in this order, west and east from north to south, north
# and south from west to east.
set side_signals {
  west {iq_clk iq_frame iq_valid iq_d[15] iq_d[14] iq_d[13] iq_d[12] iq_d[11] iq_d[10] iq_d[9] iq_d[8]
        iq_d[7] iq_d[6] iq_d[5] iq_d[4] iq_d[3] iq_d[2] iq_d[1] iq_d[0]}
  east {out_clk out_frame out_valid out_d[15] out_d[14] out_d[13] out_d[12] out_d[11] out_d[10] out_d[9]
        out_d[8] out_d[7] out_d[6] out_d[5] out_d[4] out_d[3] out_d[2] out_d[1] out_d[0]}
  north {clk rst_n ring_clk ring_sel ring_di ring_do stat_lock stat_alarm}
  south {test_mode test_se test_mbist test_done test_fail}
}
set side_supplies {
  west {VDD 1 VSS 1} east {VDD 1 VSS 1} north {VDD 2 VSS 2 IOVDD 1 IOVSS 1} south {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
}
set supply_of_master {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set half [expr {$die_width / 2.0}]
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2.0 - $half}]
  set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2.0 - $half}]
  if {abs($x) > abs($y)} {
    set side [expr {$x < 0 ? "west" : "east"}]
    set position [expr {-$y}]
  } else {
    set side [expr {$y < 0 ? "south" : "north"}]
    set position $x
  }
  if {[dict exists $supply_of_master $master]} {
    set name [dict get $supply_of_master $master]
  } else {
    set net [[$inst findITerm pad] getNet]
    set name [[lindex [$net getBTerms] 0] getName]
  }
  lappend pads [list $side $position $name]
}
if {[llength $pads] != 65} {
  fail "[llength $pads] pads, not 65"
}
foreach side {west east north south} {
  set row [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]]
  set names [lmap pad $row {lindex $pad 2}]
  set signals [lsearch -all -inline -not -regexp $names {^IO|^VDD$|^VSS$}]
  if {[join $signals] ne [join [dict get $side_signals $side]]} {
    fail "$side signal pads are [join $signals]"
  }
  foreach {supply count} [dict get $side_supplies $side] {
    if {[llength [lsearch -all -exact $names $supply]] != $count} {
      fail "$side holds [llength [lsearch -all -exact $names $supply]] $supply pads, not $count"
    }
  }
  if {$side in {north south} && [lrange $names end-1 end] ne {IOVDD IOVSS}} {
    fail "$side does not end with its pad-ring supply pair at the east corner"
  }
  pass "$side: [llength $names] pads"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[$mterm getName] is unconnected"
      }
    }
  }
}
if {$unconnected == 0} {
  pass "every supply pin is connected"
}
foreach net [expr {$legalized ? {VDD VSS} : {}}] {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  } else {
    pass "grid of $net reaches every instance"
  }
}

# CONSTRAINTS
foreach library [concat [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]] {
  read_liberty $library
}
puts "SDC READ BEGIN"
read_sdc $::env(FLOW_SDC)
puts "SDC READ END"
# check_setup also lists the forwarded clock's own port and endpoints that
# only a set_max_delay bounds; a path with a finite required time counts as
# constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  if {$endpoint in $clock_sources} {
    continue
  }
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  set bounded 0
  foreach path [find_timing_paths -to $pins -path_delay max -unconstrained] {
    if {[$path slack] < 1e20} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
} else {
  pass "no unconstrained endpoint"
}

if {$failures == 0} {
  puts "FLOORPLAN CHECK PASS"
} else {
  puts "FLOORPLAN CHECK FAIL ($failures)"
}
