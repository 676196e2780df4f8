#!/bin/bash
set -u
db=${1:-build/flow/results/ihp-sg13g2/mpc_chip/eco/6_final.odb}
work=build/docs/pinout_cases
mkdir -p "$work"
failed=0

check() {
  openroad -python -exit scripts/pinout.py --db "$db" --doc "$1" --check > "$1.log" 2>&1
}

# COMMITTED PINOUT
committed=$work/pinout.rst
cp doc/pinout.rst "$committed"
if check "$committed"; then
  echo "ok committed pinout passes"
else
  echo "FAIL committed pinout does not pass the check (see $committed.log)"
  failed=1
fi

# SPOILED COPIES
spoil() {
  local name=$1 expression=$2
  local copy=$work/$name.rst
  sed -E "$expression" doc/pinout.rst > "$copy"
  if cmp -s doc/pinout.rst "$copy"; then
    echo "FAIL case $name leaves the pinout unchanged"
    failed=1
  elif check "$copy"; then
    echo "FAIL case $name passes the check"
    failed=1
  elif grep -q '^PINOUT FAIL' "$copy.log"; then
    echo "ok case $name is rejected"
  else
    echo "FAIL case $name stopped without a verdict (see $copy.log)"
    failed=1
  fi
}

spoil coordinate '0,/^     - ([0-9]+)\.000$/s//     - \1.500/'
spoil swapped_bits 's/``out_d\[3\]``/``out_d[X]``/; s/``out_d\[4\]``/``out_d[3]``/; s/``out_d\[X\]``/``out_d[4]``/'
spoil side '0,/^     - east$/s//     - west/'
spoil missing_row '/^   \* - 65$/,$d'
missing=$work/missing_file.rst
rm -f "$missing"
if check "$missing"; then
  echo "FAIL a missing pinout passes the check"
  failed=1
else
  echo "ok case missing_file is rejected"
fi

rm -f "$work/missing.odb"
if openroad -python -exit scripts/pinout.py --db "$work/missing.odb" --doc doc/pinout.rst --check \
  > "$work/missing_database.log" 2>&1; then
  echo "FAIL a missing database passes the check"
  failed=1
else
  echo "ok case missing_database is rejected"
fi

if [ $failed -ne 0 ]; then
  echo "PINOUT TEST FAIL"
  exit 1
fi
echo "PINOUT TEST PASS"
