#!/usr/bin/env bash
# Plants one fault at a time in a small netlist, and expects the reset path check to fail on each.
set -u
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=$(for family in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz \
  SEQ_RVT_TT_nldm_220123.lib; do echo "$platform/lib/NLDM/asap7sc7p5t_$family"; done)
good=tests/fixtures/reset_paths.v
work=build/check_faults/reset_paths
mkdir -p "$work"
status=0

check() {
  python3 checks/reset_paths.py --netlist "$1" --liberty $libs --reset rst_n \
    --allow 'sync1' --allow 'sync2' --allow 'clocked1' "${@:2}"
}

if ! check "$good" --hold test_mode=0 > "$work/good.log" 2>&1; then
  echo "clean netlist: rejected"
  cat "$work/good.log"
  status=1
fi

plant() {
  local name=$1
  local edit=$2
  shift 2
  sed "$edit" "$good" > "$work/$name.v"
  if check "$work/$name.v" "$@" > "$work/$name.log" 2>&1; then
    echo "fault $name: not caught"
    status=1
  else
    echo "fault $name: caught ($(grep -m1 -E 'FAIL|cannot' "$work/$name.log"))"
  fi
}

plant port_from_synchronizer 's/\.B(clocked), \.Y(next)/.B(sync), .Y(next)/' --hold test_mode=0
plant port_from_pin 's/\.B(clocked), \.Y(next)/.B(rst_n), .Y(next)/' --hold test_mode=0
plant bypass_not_held 's/^//'
plant clock_gate_enable 's/AND2x2_ASAP7_75t_R port_clear (.A(d), .B(clocked)/ICGx1_ASAP7_75t_R port_clear (.CLK(clk), .SE(1'"'"'b0), .ENA(sync)/; s/\.Y(next));/.GCLK(next));/' --hold test_mode=0
plant unknown_cell 's/AND2x2_ASAP7_75t_R/AND2x9_ASAP7_75t_R/' --hold test_mode=0
exit $status
