source $::env(FLOW_DIR_PROJECT)/route_layers.tcl

# SRAM ANTENNA DIODES
# The SRAM's abstract has no antenna areas, so the router's antenna check passes nets whose gates lie inside the
# macro, and a stricter reading of the kit's deck found ratios of 255 there in run 10. Each SRAM input, and each
# gate that an SRAM output drives, gets a diode beside it before the wires exist.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    if {[$pin isInputSignal]} {
      set gates [list $pin]
    } elseif {[$pin isOutputSignal]} {
      set gates [lsearch -all -inline -not -exact [$net getITerms] $pin]
    } else {
      continue
    }
    foreach gate $gates {
      set box [$gate getBBox]
      set diode [odb::dbInst_create $block $diode_master sram_antenna_$diode_count]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diode_count
    }
  }
}
puts "SRAM antenna diodes: $diode_count"
if {$diode_count == 0} {
  utl::error FLW 130 "No SRAM pin got an antenna diode."
}
detailed_placement
global_connect
check_placement -verbose
