# Skip one flop of a chain, so that the scan check finds a flop in no chain and a net with two scan loads.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The first scan input on a net, through buffers and the scan input delay line
proc scan_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  if {$depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [scan_load [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set pad [$block findInst u_pad_iq_d_5]
set first [scan_load [[$pad findITerm p2c] getNet] 0]
if {$first eq ""} {
  error "no scan input behind iq_d\[5\]"
}
set second [scan_load [[[$first getInst] findITerm Q] getNet] 0]
if {$second eq ""} {
  error "no second flop in chain 5"
}
$second disconnect
$second connect [$first getNet]
write_db $::env(SPOILED_ODB)
