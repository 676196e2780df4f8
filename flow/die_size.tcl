# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The flow removes the synthesis buffers, and scan, the clock tree and repair
# grow the rest by CELL_AREA_GROWTH (1.47 in run 10), so the core is sized for
# that final area.
set growth $::env(CELL_AREA_GROWTH)
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_side [expr {sqrt(($macro_area + $growth * $cell_area) / $target)}]

# PAD RING
# The longest side holds its pads of 80 um with at least a filler between every two.
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set core_to_pads $::env(CORE_TO_PAD_GAP)
set pad_span [expr {$::env(PADS_PER_SIDE) * ($::env(IO_WIDTH) + $::env(PAD_GAP_MIN))}]
set pad_limited_side [expr {$pad_span - 2 * $core_to_pads}]
if {$core_side < $pad_limited_side} {
  utl::warn FLW 101 "Core side raised from [format %.1f $core_side] um to $pad_limited_side um for the pad ring."
  set core_side $pad_limited_side
}

# DIE AND CORE
set core_width [expr {ceil($core_side / 0.48) * 0.48}]
set core_height [expr {ceil($core_side / 3.78) * 3.78}]
set edge [expr {$ring_depth + $core_to_pads}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $edge)}]
set core_x [expr {round(($die_side - $core_width) / 2.0 / 0.48) * 0.48}]
set core_y [expr {round(($die_side - $core_height) / 2.0 / 3.78) * 3.78}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Cell area %.0f um2 without synthesis buffers, macro area %.0f um2" $cell_area $macro_area]
puts "Die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
