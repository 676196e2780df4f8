# Lift one signal net from Metal5 through TopVia1 onto a TopMetal1 wire, so
# that the routing layer check finds a segment and a via above Metal5.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set top_via ""
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
    set top_via $via
    break
  }
}
if {$top_via eq ""} {
  error "no TopVia1 in the technology"
}

# The first signal net with a point on Metal5
set decoder [odb::dbWireDecoder]
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT && [[$decoder getLayer] getName] eq "Metal5"} {
      lassign [$decoder getPoint] x y
      set victim $net
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "no signal net reaches Metal5"
}

set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia $top_via
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "TopMetal1 wire added to [$victim getName] at ($x, $y)"
write_db $::env(SPOILED_ODB)
