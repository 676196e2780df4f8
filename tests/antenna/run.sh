#!/bin/bash
set -u
report=${1:-build/antenna_strict/antenna.lyrdb}
work=${2:-build/antenna_strict/cases}
python=${PYTHON_EXE:-python3}
failed=0

if [ ! -f "$report" ]; then
  echo "FAIL no source report $report"
  echo "ANTENNA TEST FAIL"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
"$python" tests/antenna/spoil_report.py "$report" "$work" || { echo "ANTENNA TEST FAIL"; exit 1; }

check() {
  "$python" scripts/antenna_strict.py --top mpc_chip "$@"
}

# CLEAN COPY
if check --report "$work/clean.lyrdb" > "$work/clean.log" 2>&1 && tail -1 "$work/clean.log" | grep -q '^ANTENNA STRICT PASS$'; then
  echo "ok clean copy passes"
else
  echo "FAIL clean copy does not pass (see $work/clean.log)"
  failed=1
fi

# SPOILED COPIES
reject() {
  local name=$1 message=$2
  shift 2
  local log=$work/$name.log
  if check "$@" > "$log" 2>&1; then
    echo "FAIL case $name passes the check"
    failed=1
  elif ! tail -1 "$log" | grep -q '^ANTENNA STRICT FAIL$'; then
    echo "FAIL case $name stopped without a verdict (see $log)"
    failed=1
  elif ! grep -qF "$message" "$log"; then
    echo "FAIL case $name is rejected for another reason than '$message' (see $log)"
    failed=1
  else
    echo "ok case $name is rejected: $(grep -F "$message" "$log" | head -1)"
  fi
}

reject ratio_raised "ratio   250.0" --report "$work/ratio_raised.lyrdb"
reject ratio_missing "has no sum_" --report "$work/ratio_missing.lyrdb"
reject lax_deck "not from the strict deck" --report "$work/lax_deck.lyrdb"
reject category_missing "lacks categories Ant.b_TopMetal2" --report "$work/category_missing.lyrdb"
reject wrong_top "report is for top cell" --report "$work/wrong_top.lyrdb"
reject truncated "unparsable report" --report "$work/truncated.lyrdb"
reject missing_report "missing report" --report "$work/missing.lyrdb"

# A file that is no GDS stops klayout at once, which must fail the check like a crash would.
echo "no stream data" > "$work/broken.gds"
reject klayout_failure "klayout failed" --gds "$work/broken.gds" --work "$work/broken" --timeout 300

if [ $failed -ne 0 ]; then
  echo "ANTENNA TEST FAIL"
  exit 1
fi
echo "ANTENNA TEST PASS"
