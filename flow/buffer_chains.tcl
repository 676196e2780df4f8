# BUFFER CHAINS
# The flow's setup repair can leave long series of buffers on one branch of a net (run 8: one of 51 and one of
# 28 after the clock tree stage, 6.2 ns on a lane path that then failed by 1.2 ns at global route). A chain of
# at least this many repair buffers, each driving the next alone, is removed, and the repair that follows
# buffers the path again where it needs to.
set ::buffer_chain_min [expr {[info exists ::env(BUFFER_CHAIN_MIN)] ? $::env(BUFFER_CHAIN_MIN) : 4}]

proc buffer_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc is_repair_buffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set previous [dict create]
  foreach inst [$block getInsts] {
    if {![is_repair_buffer $inst]} {
      continue
    }
    set driver [buffer_driver [$inst findITerm A]]
    if {$driver ne "NULL" && [is_repair_buffer $driver]
        && [llength [[[$driver findITerm X] getNet] getITerms]] == 2} {
      dict set previous [$inst getName] [$driver getName]
    }
  }
  set remove [dict create]

  dict for {name driver} $previous {
    set chain [list $name]
    while {[dict exists $previous [lindex $chain end]]} {
      lappend chain [dict get $previous [lindex $chain end]]
    }
    if {[llength $chain] >= $::buffer_chain_min} {
      foreach buffer $chain {
        dict set remove $buffer 1
      }
    }
  }
  set names [dict keys $remove]
  # Each chain is taken out by hand: its last buffer's loads join the first buffer's input net, and the
  # buffers and the nets between them are deleted. remove_buffers merges the nets' wires instead, which the
  # incremental global router cannot follow (GRT-0703 in run 8's ECO).
  set removed 0
  foreach name $names {
    set head [$block findInst $name]
    if {$head eq "NULL"} {
      # taken out already, with the chain that it belonged to
      continue
    }
    set driver [buffer_driver [$head findITerm A]]
    if {$driver ne "NULL" && [dict exists $remove [$driver getName]]} {
      continue
    }
    set in_net [[$head findITerm A] getNet]
    set chain [list $head]
    while 1 {
      set out_net [[[lindex $chain end] findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [$out_net getITerms] [[lindex $chain end] findITerm X]]
      if {[llength $loads] == 1 && [dict exists $remove [[[lindex $loads 0] getInst] getName]]} {
        lappend chain [[lindex $loads 0] getInst]
      } else {
        break
      }
    }
    if {[llength [$out_net getBTerms]] > 0} {
      continue
    }
    set nets {}
    foreach buffer $chain {
      lappend nets [[$buffer findITerm X] getNet]
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach buffer $chain {
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    foreach iterm $loads {
      $iterm connect $in_net
    }
  }
  puts "$removed repair buffers in series chains of $::buffer_chain_min or more removed"
}
