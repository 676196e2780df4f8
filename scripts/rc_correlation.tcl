# SETUP SLACK BY PARASITICS SOURCE
# Times one routed database at the slow corner with four sources of parasitics: the global-route estimate on the
# platform's wire RC, the same estimate on a fitted layer RC file, the flow's own extraction and sign-off's. The
# endpoints are the worst by sign-off's extraction, which the other sources are measured against.
#
#   CORR_ODB           routed database that still holds its global-route guides
#   CORR_SDC           mode constraints (constraints/func.sdc)
#   CORR_LAYER_RC      fitted layer RC file (flow/layer_rc.tcl)
#   CORR_FLOW_SPEF     the flow's extraction at the slow corner
#   CORR_SIGNOFF_SPEF  sign-off's extraction at the slow corner
#   CORR_OUT           CSV written: endpoint, then slack in ns for each source
#   CORR_COUNT         endpoints compared (default 20)
# Prints WNS and TNS for each source and the mean, standard deviation and worst of each source's slack minus
# sign-off's. Fails on a missing input and when a source leaves an endpoint untimed.

foreach var {CORR_ODB CORR_SDC CORR_LAYER_RC CORR_FLOW_SPEF CORR_SIGNOFF_SPEF CORR_OUT} {
  if {![info exists ::env($var)] || ![file exists $::env($var)] && $var ne "CORR_OUT"} {
    puts "rc_correlation: $var is not set or names no file"
    exit 1
  }
}
set count [expr {[info exists ::env(CORR_COUNT)] ? $::env(CORR_COUNT) : 20}]

# LIBRARIES AND CORNERS AS IN THE FLOW
# Both corners are defined, since the layer RC file sets each. Only the slow corner is annotated and reported.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  ${sram}_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
foreach lib [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  ${sram}_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $lib
}

# DESIGN AND MODE
read_db $::env(CORR_ODB)
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

proc worst_paths {limit} {
  find_timing_paths -path_delay max -scenes slow -group_path_count $limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack
}

proc endpoint_slack {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc summary {source} {
  set paths [worst_paths 1]
  if {[llength $paths] == 0} {
    puts "rc_correlation: $source times no path"
    exit 1
  }
  set wns [get_property [lindex $paths 0] slack]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "rc_correlation: %-14s WNS %7.3f ns  TNS %9.3f ns" $source $wns $tns]
}

# SIGN-OFF'S EXTRACTION
# Read first, to choose the endpoints.
read_spef -corner slow $::env(CORR_SIGNOFF_SPEF)
summary signoff
set endpoints {}
set slack [dict create]
foreach path [worst_paths $count] {
  set pin [get_property $path endpoint]
  lappend endpoints $pin
  dict set slack [get_full_name $pin] signoff [get_property $path slack]
}

# FLOW'S EXTRACTION
read_spef -corner slow $::env(CORR_FLOW_SPEF)
summary flow_spef
foreach pin $endpoints {
  dict set slack [get_full_name $pin] flow_spef [endpoint_slack $pin]
}

# GLOBAL-ROUTE ESTIMATES
# estimate_parasitics replaces the extracted parasitics of every net.
foreach {source rc_file} [list platform_grt $platform/setRC.tcl fitted_grt $::env(CORR_LAYER_RC)] {
  source $rc_file
  report_layer_rc -corner slow
  estimate_parasitics -global_routing
  summary $source
  foreach pin $endpoints {
    dict set slack [get_full_name $pin] $source [endpoint_slack $pin]
  }
}

# TABLE AND ERROR AGAINST SIGN-OFF
set sources {platform_grt fitted_grt flow_spef signoff}
set out [open $::env(CORR_OUT) w]
puts $out "endpoint,[join $sources ,]"
dict for {name values} $slack {
  foreach source $sources {
    if {[dict get $values $source] eq ""} {
      puts "rc_correlation: $source leaves $name untimed"
      exit 1
    }
  }
  puts $out "$name,[join [lmap source $sources {format %.3f [dict get $values $source]}] ,]"
}
close $out
foreach source [lrange $sources 0 end-1] {
  set errors [lmap values [dict values $slack] {expr {[dict get $values $source] - [dict get $values signoff]}}]
  set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
  set variance [expr {[tcl::mathop::+ {*}[lmap error $errors {expr {($error - $mean) ** 2}}]] / [llength $errors]}]
  puts [format "rc_correlation: %-14s minus signoff on %d endpoints: mean %+.3f ns, std %.3f ns, max %+.3f ns" \
    $source [llength $errors] $mean [expr {sqrt($variance)}] [tcl::mathfunc::max {*}$errors]]
}
puts "rc_correlation: wrote $::env(CORR_OUT)"
