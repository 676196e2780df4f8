proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set corners [env_or TDP_CORNERS "slow fast"]

# LIBRARIES
set lib_files(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  ${sram_lib}_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set lib_files(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  ${sram_lib}_fast_1p32V_m55C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN AND CONSTRAINTS
read_db [env_or TDP_DB 3_2_place_iop.odb]
read_sdc [env_or TDP_SDC 2_floorplan.sdc]
source $platform/setRC.tcl
set_dont_use sg13g2_IOPad*
if { [env_or TDP_PRE ""] ne "" } {
  source $::env(TDP_PRE)
}

# GLOBAL PLACEMENT
# The flow removes the synthesis buffers before a timing-driven placement.
remove_buffers

set place_args [list -density 0.55 -pad_left 0 -pad_right 0 \
  -timing_driven -min_phi_coef 0.95 -max_phi_coef 1.05]
if { [env_or TDP_SKIP_INITIAL 0] } {
  lappend place_args -skip_initial_place
} else {
  lappend place_args -force_center_initial_place
}
lappend place_args {*}[env_or TDP_ARGS ""]
puts "global_placement $place_args"
global_placement {*}$place_args

report_design_area
if { [env_or TDP_OUT ""] ne "" } {
  write_db $::env(TDP_OUT)
}
