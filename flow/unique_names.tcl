# NET NAMES APART FROM INSTANCE NAMES
# insert_buffer numbers the cells and the nets that it adds from counters of their own, so a new net can take the
# name of a cell (run 12: net and cell eco_hold30148, with -buffer_name and -net_name both eco_hold). Verilog keeps
# nets and instances in one name space, and the netlist written from such a database stopped yosys (sign-off's
# gate-level simulation) and Icarus (scan flush). Each net whose name is also an instance's takes the suffix _net;
# only names change, no pin or wire.
#
# Sourced by eco_timing.tcl before it writes its database. Run alone with NAMES_ODB set, it renames the nets of
# that database and writes it back.
proc unique_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "names: $renamed nets renamed apart from instances of the same name"
  return $renamed
}

if {[info exists ::env(NAMES_ODB)]} {
  read_db $::env(NAMES_ODB)
  unique_net_names
  write_db $::env(NAMES_ODB)
}
