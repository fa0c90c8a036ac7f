#!/usr/bin/env bash
# Plants one fault at a time in a small netlist, and expects the scan path check to fail on each.
set -u
good=tests/fixtures/scan_paths.v
work=build/check_faults/scan_paths
mkdir -p "$work"
status=0

if ! python3 checks/scan_paths.py --netlist "$good" --chains 1 > "$work/good.log" 2>&1; then
  echo "clean netlist: rejected"
  cat "$work/good.log"
  status=1
fi

plant() {
  local name=$1
  local edit=$2
  sed "$edit" "$good" > "$work/$name.v"
  if python3 checks/scan_paths.py --netlist "$work/$name.v" --chains 1 > "$work/$name.log" 2>&1; then
    echo "fault $name: not caught"
    status=1
  else
    echo "fault $name: caught ($(grep -m1 -E 'reaches|off scan_en|nothing' "$work/$name.log"))"
  fi
}

plant input_to_data 's/\.D(data)/.D(latched)/'
plant lockup_to_data 's/\.D(first)/.D(held)/'
plant enable_off_scan_en 's/\.SE(enable), \.SI(first)/.SE(data), .SI(first)/'
plant no_lockup 's/\.SI(held)/.SI(latched)/'
exit $status
