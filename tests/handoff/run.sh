#!/bin/bash
set -u
handoff=$(realpath "${1:-build/handoff}")
work=$(realpath -m "${2:-build/flow/handoff/cases}")
foreign_spef=${3:-}
script=$(realpath scripts/handoff_readback.tcl)
threads=${NUM_CORES:-2}
failed=0

# Each case is a folder of links to the hand-off views, with one view spoiled or left out.
make_case() {
  local name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  for view in "$handoff"/*; do
    ln -s "$view" "$work/$name/"
  done
}

# A case passes only if the readback stops with its verdict and names the expected fault.
expect_reject() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log
  if env HANDOFF="$work/$name" "$@" openroad -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1; then
    echo "FAIL case $name passes the readback"
    failed=1
  elif ! grep -q '^HANDOFF READBACK FAIL' "$log"; then
    echo "FAIL case $name stopped without a verdict (see $log)"
    failed=1
  elif ! grep -qE "^FAIL .*$reason" "$log"; then
    echo "FAIL case $name is rejected for another reason: $(grep -m1 '^FAIL' "$log")"
    failed=1
  else
    echo "ok case $name is rejected: $(grep -m1 '^FAIL' "$log")"
  fi
}

# MISSING VIEW
make_case missing_spef
rm "$work/missing_spef/mpc_chip_fast.spef"
expect_reject missing_spef "view missing or empty: .*mpc_chip_fast\.spef" READBACK_CORNER=fast READBACK_MODE=func

# LEF WITH ONE PIN REMOVED
make_case lef_pin
rm "$work/lef_pin/mpc_chip.lef"
awk '$1 == "PIN" && $2 == "out_valid" { skip = 1 } !skip { print } skip && $1 == "END" && $2 == "out_valid" { skip = 0 }' \
  "$handoff/mpc_chip.lef" > "$work/lef_pin/mpc_chip.lef"
if cmp -s "$handoff/mpc_chip.lef" "$work/lef_pin/mpc_chip.lef"; then
  echo "FAIL case lef_pin leaves the LEF unchanged"
  failed=1
else
  expect_reject lef_pin "LEF macro mpc_chip: netlist ports missing \{\{out_valid output\}\}" READBACK_CORNER=typ
fi

# FORWARDED CLOCK TIMED FROM ITSELF
# As the timing model writes out_clk when the clock is generated on that port.
make_case liberty_arc
rm "$work/liberty_arc/mpc_chip_typ.lib"
awk '/pin\("out_clk"\)/ { inside = 1 } inside && /pin\("out_frame"\)/ { inside = 0 }
  inside { sub(/related_pin : "clk"/, "related_pin : \"out_clk\"") } { print }' \
  "$handoff/mpc_chip_typ.lib" > "$work/liberty_arc/mpc_chip_typ.lib"
if cmp -s "$handoff/mpc_chip_typ.lib" "$work/liberty_arc/mpc_chip_typ.lib"; then
  echo "FAIL case liberty_arc leaves the Liberty unchanged"
  failed=1
else
  expect_reject liberty_arc "Liberty mpc_chip_typ\.lib: 0 errors and 1 warnings" READBACK_CORNER=typ
fi

# ANOTHER DATABASE'S PARASITICS
# Given a SPEF of an earlier database, such as the ECO's input, the readback must see that it does not
# belong to the netlist.
if [ -n "$foreign_spef" ]; then
  make_case foreign_spef
  rm "$work/foreign_spef/mpc_chip_typ.spef"
  ln -s "$(realpath "$foreign_spef")" "$work/foreign_spef/mpc_chip_typ.spef"
  expect_reject foreign_spef "parasitics mpc_chip_typ\.spef" READBACK_CORNER=typ READBACK_MODE=func
fi

if [ $failed -ne 0 ]; then
  echo "HANDOFF READBACK TEST FAIL"
  exit 1
fi
echo "HANDOFF READBACK TEST PASS"
