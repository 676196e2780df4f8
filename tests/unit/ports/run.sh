#!/bin/sh
set -u
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ports/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram="$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rtl=$root/rtl
here=$root/tests/unit/ports
mkdir -p "$build"
status=0

compile() {
  if ! iverilog -g2012 -DFUNCTIONAL -o "$build/$1.vvp" -s "$1" $rtl/mpc_pkg.sv $rtl/mpc_sync.sv $rtl/mpc_sram_2p.sv \
      $sram $2 "$here/$1.sv" > "$build/$1.compile.log" 2>&1; then
    cat "$build/$1.compile.log"
    status=1
  fi
}

expect() {
  log="$build/$1.$3.log"
  timeout 600 vvp -n "$build/$1.vvp" $2 > "$log" 2>&1
  if grep -q "^FAIL" "$log"; then
    result=fail
  elif grep -q "^PASS" "$log"; then
    result=pass
  else
    result=broken
  fi
  echo "$1 $2: $result (expected $4)"
  if [ "$result" != "$4" ]; then
    grep -E "FAIL|rror" "$log" | head -5
    status=1
  fi
}

# DDR CAPTURE
compile tb_iq_port "$rtl/mpc_iq_port.sv"
expect tb_iq_port +mode=0 early pass
expect tb_iq_port +mode=1 late pass
expect tb_iq_port +mode=2 window pass
expect tb_iq_port +mode=3 outside fail

# A port that changes the toggle at every frame start, one that keeps it at the first marker after the pad
# reset, and one whose hold the IQ reset clears must each fail.
mutant() {
  sed "$2" "$rtl/mpc_iq_port.sv" > "$build/mpc_iq_port_$1.sv"
  if cmp -s "$rtl/mpc_iq_port.sv" "$build/mpc_iq_port_$1.sv"; then
    echo "mutant $1 not made"
    status=1
    return
  fi
  if ! iverilog -g2012 -DFUNCTIONAL -o "$build/tb_iq_port_$1.vvp" -s tb_iq_port $rtl/mpc_pkg.sv $rtl/mpc_sync.sv \
      $rtl/mpc_sram_2p.sv $sram "$build/mpc_iq_port_$1.sv" "$here/tb_iq_port.sv" \
      > "$build/tb_iq_port_$1.compile.log" 2>&1; then
    cat "$build/tb_iq_port_$1.compile.log"
    status=1
    return
  fi
  expect "tb_iq_port_$1" +mode=0 mutant fail
}

rule='assign frame_change = frame_begin & (frame_full | ~frame_seen);'
mutant every_marker "s/$rule/assign frame_change = frame_begin;/"
mutant full_only "s/$rule/assign frame_change = frame_begin \\& frame_full;/"
mutant hold_reset 's/\.rst_n(pad_rst_n)/.rst_n(iq_rst_n)/'

# OUTPUT FRAME AND OUT_CLK ALIGNMENT
compile tb_out_port "$rtl/mpc_out_port.sv"
expect tb_out_port +force_short=0 normal pass
expect tb_out_port +force_short=1 short_phase fail

# RING PROTOCOL AND REGISTER MAP
compile tb_ring "$rtl/mpc_ring.sv"
expect tb_ring "" normal pass
expect tb_ring +flip_bit=17 corrupt_address fail

exit $status
