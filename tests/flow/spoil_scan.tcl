# Skip one flop of a chain, so that the scan check finds a flop in no chain and a net with two scan loads.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set pad [$block findInst u_pad_iq_d_5]
set first ""
foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
set second ""
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set second [$iterm getInst]
  }
}
set scan_in [$second findITerm SCD]
$scan_in disconnect
$scan_in connect [[$pad findITerm p2c] getNet]
write_db $::env(SPOILED_ODB)
