# SRAM ROLES BY HIERARCHY
# Each macro sits in a lane bank (lane k, bank R, E or L) or in the input or
# output buffer. Its role is read from its instance name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set macro_of_role {}
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {lane\[?_?(\d+)\]?[./].*(reflection|energy|ladder|bank_r|bank_e|bank_l)} $name -> lane bank]} {
    set role lane$lane.[string index [string map {bank_ {}} $bank] 0]
    lappend lanes $lane
  } elseif {[regexp {iq_port} $name]} {
    set role iq
  } elseif {[regexp {out_port} $name]} {
    set role out
  } else {
    utl::error FLW 120 "Macro $name belongs to no lane bank or port buffer."
  }
  if {[info exists macro_of_role($role)]} {
    utl::error FLW 121 "Macros $name and [$macro_of_role($role) getName] both hold role $role."
  }
  set macro_of_role($role) $inst
}
set lane_count [llength [lsort -unique $lanes]]
utl::info FLW 122 "[array size macro_of_role] macros for $lane_count lanes."

# TIERS
# Tiers from north to south, two macros each, west slot first. R0 faces its
# pins down into the band below, MX up into the band above. The list serves
# every lane count from 2 to 4; tiers and slots without a macro drop out.
set tier_table {
  {R0 lane0.r lane0.e}
  {MX lane0.l lane1.l}
  {R0 lane1.r lane1.e}
  {MX iq out}
  {R0 lane2.r lane2.e}
  {MX lane2.l lane3.l}
  {R0 lane3.r lane3.e}
}
set tiers {}
set used 0
foreach tier $tier_table {
  lassign $tier orient west east
  set slots {}
  foreach role [list $west $east] {
    if {[info exists macro_of_role($role)]} {
      lappend slots $macro_of_role($role)
      incr used
    } else {
      lappend slots {}
    }
  }
  if {[join $slots ""] ne ""} {
    lappend tiers [list $orient {*}$slots]
  }
}
if {$used != [array size macro_of_role]} {
  utl::error FLW 123 "Only $used of [array size macro_of_role] macros have a tier."
}

# CORE AND MACRO SIZES
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set master [[lindex [array get macro_of_role] 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# MARGINS AND SPINE
# The margins take the pad escapes and the spine the shared units. Each margin
# gets a quarter of what the two macro columns leave and the spine half, and
# the margins shrink towards the halo while the spine is short.
set halo $::env(MACRO_HALO)
set spine_min $::env(SPINE_MIN)
set free_width [expr {$core_width - 2 * $macro_width}]
set margin [expr {max($halo, min($free_width / 4.0, ($free_width - $spine_min) / 2.0))}]
set margin [expr {ceil($margin / $site_width) * $site_width}]
set spine [expr {$free_width - 2 * $margin}]
if {$spine < $spine_min} {
  utl::error FLW 124 [format "Core width %.2f um leaves a spine of %.2f um beside margins of %.2f um, under %.0f um." \
    $core_width $spine $margin $spine_min]
}
set west_x [expr {$core_x0 + $margin}]
set east_x [expr {$core_x0 + $core_width - $margin - $macro_width}]
utl::info FLW 125 [format "Margins %.2f um, spine %.2f um." $margin $spine]

# BANDS AND CHANNELS
# Tiers that face each other enclose a band of logic; tiers that stand back to
# back leave a channel for the supply straps. Tiers, channels and bands take
# whole rows.
set tier_height [expr {ceil($macro_height / $row_height) * $row_height}]
set channel [expr {ceil($::env(TIER_CHANNEL) / $row_height) * $row_height}]
set band_count 0
set channel_count 0
set previous {}
foreach tier $tiers {
  set orient [lindex $tier 0]
  if {$previous eq "R0" && $orient eq "MX"} {
    incr band_count
  } elseif {$previous eq "MX" && $orient eq "R0"} {
    incr channel_count
  }
  set previous $orient
}
if {$previous eq "R0"} {
  incr band_count
}
set band [expr {($core_height - [llength $tiers] * $tier_height - $channel_count * $channel) / $band_count}]
set band [expr {floor($band / $row_height) * $row_height}]
if {$band < $::env(BAND_MIN)} {
  utl::error FLW 126 [format "Core height %.2f um leaves bands of %.2f um, under %.0f um." \
    $core_height $band $::env(BAND_MIN)]
}
utl::info FLW 127 [format "%d tiers, %d bands of %.2f um, %d channels of %.2f um." \
  [llength $tiers] $band_count $band $channel_count $channel]

# PLACEMENT
set top [expr {$core_y0 + $core_height}]
set previous {}
set channels {}
foreach tier $tiers {
  lassign $tier orient west east
  if {$previous eq "R0" && $orient eq "MX"} {
    set top [expr {$top - $band}]
  } elseif {$previous eq "MX" && $orient eq "R0"} {
    lappend channels [list [expr {$top - $channel}] $top]
    set top [expr {$top - $channel}]
  }
  set y [expr {$top - $tier_height}]
  foreach inst [list $west $east] x [list $west_x $east_x] {
    if {$inst ne ""} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      $inst setPlacementStatus FIRM
    }
  }
  set top $y
  set previous $orient
}

# KEEP-OUTS
# Rows under and beside each macro are cut. Soft blockages keep the channels
# between back-to-back tiers, and the spine and margins beside them, free for
# routing.
foreach {low high} [concat {*}$channels] {
  set pair_low [expr {$low - $tier_height}]
  set pair_high [expr {$high + $tier_height}]
  create_blockage -soft -region [list $core_x0 $low [expr {$core_x0 + $core_width}] $high]
  create_blockage -soft -region [list $core_x0 $pair_low $west_x $pair_high]
  create_blockage -soft -region [list [expr {$west_x + $macro_width}] $pair_low $east_x $pair_high]
  create_blockage -soft -region [list [expr {$east_x + $macro_width}] $pair_low \
    [expr {$core_x0 + $core_width}] $pair_high]
}
