# PAD SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# PAD ORDER
# West and east run from north to south, north and south from west to east.
# Core supply pairs stand in the middle of the signal pads, the pad ring's own
# supply pairs next to the east corners.
set pad_order(IO_WEST) {
  iq_clk iq_frame iq_valid
  iq_d[15] iq_d[14] iq_d[13] iq_d[12] iq_d[11] iq_d[10] iq_d[9] iq_d[8]
  VDD VSS
  iq_d[7] iq_d[6] iq_d[5] iq_d[4] iq_d[3] iq_d[2] iq_d[1] iq_d[0]
}
set pad_order(IO_EAST) {
  out_clk out_frame out_valid
  out_d[15] out_d[14] out_d[13] out_d[12] out_d[11] out_d[10] out_d[9] out_d[8]
  VDD VSS
  out_d[7] out_d[6] out_d[5] out_d[4] out_d[3] out_d[2] out_d[1] out_d[0]
}
set pad_order(IO_NORTH) {
  clk rst_n ring_clk VDD VSS ring_sel ring_di ring_do VDD VSS stat_lock stat_alarm IOVDD IOVSS
}
set pad_order(IO_SOUTH) {
  test_mode test_se test_mbist VDD VSS test_done test_fail IOVDD IOVSS
}

# PADS BY PORT AND SUPPLY
# A signal pad is found through the top port on its pad pin, a supply pad by
# its master and the side in its instance name.
set block [ord::get_db_block]
set supply_of_master {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach supply [dict values $supply_of_master] {
  set supply_pads($supply) {}
}
array set signal_pad {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {[dict exists $supply_of_master $master]} {
    lappend supply_pads([dict get $supply_of_master $master]) $inst
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    utl::error FLW 110 "Pad [$inst getName] has no single top port on its pad pin."
  }
  set signal_pad([[lindex [$net getBTerms] 0] getName]) $inst
}

# PLACEMENT ALONG EACH ROW
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {[$die dx] / $dbu}]
set ring_depth [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length [expr {$die_side - 2 * $ring_depth}]
set placed {}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set names $pad_order($row)
  if {$row in {IO_WEST IO_EAST}} {
    set names [lreverse $names]
  }
  set count [llength $names]
  set pitch [expr {double($row_length) / $count}]
  if {$pitch < $::env(IO_WIDTH) + $::env(PAD_GAP_MIN)} {
    utl::error FLW 111 "Row $row holds $count pads at a pitch of [format %.1f $pitch] um."
  }
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    if {[info exists supply_pads($name)]} {
      set side [string tolower [string range $row 3 end]]
      set position [lsearch -glob [lmap pad $supply_pads($name) {$pad getName}] "*_${side}_*"]
      if {$position < 0} {
        utl::error FLW 112 "Row $row wants one $name pad more than the netlist names for the $side side."
      }
      set inst [lindex $supply_pads($name) $position]
      set supply_pads($name) [lreplace $supply_pads($name) $position $position]
    } elseif {[info exists signal_pad($name)]} {
      set inst $signal_pad($name)
      unset signal_pad($name)
    } else {
      utl::error FLW 113 "No pad drives or reads port $name."
    }
    set location [expr {round($ring_depth + ($index + 0.5) * $pitch - $::env(IO_WIDTH) / 2.0)}]
    place_pad -row $row -location $location [$inst getName]
    lappend placed [string map {\\ {}} [$inst getName]]
  }
}
set left_over [array names signal_pad]
foreach supply [array names supply_pads] {
  lappend left_over {*}[lmap inst $supply_pads($supply) {$inst getName}]
}
if {[llength $left_over] > 0} {
  utl::error FLW 114 "Pads without a place in the ring: $left_over"
}

# CORNERS, FILLERS AND BOND PADS
# place_bondpad escapes brackets itself, so it gets the plain names.
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
