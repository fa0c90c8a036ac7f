#!/usr/bin/env bash
# Plants one fault at a time in a small netlist, and expects the scan path check to fail on each.
# The other right forms of a lockup latch must pass.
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
    echo "fault $name: caught ($(grep -m1 -E 'reaches|off scan_en|nothing|margin|fed by' "$work/$name.log"))"
  fi
}

accept() {
  local name=$1
  local edit=$2
  sed "$edit" "$good" > "$work/$name.v"
  if python3 checks/scan_paths.py --netlist "$work/$name.v" --chains 1 > "$work/$name.log" 2>&1; then
    echo "variant $name: passed"
  else
    echo "variant $name: rejected"
    cat "$work/$name.log"
    status=1
  fi
}

plant input_to_data 's/\.D(data)/.D(latched)/'
plant lockup_to_data 's/\.D(first)/.D(held)/'
plant enable_off_scan_en 's/\.SE(enable), \.SI(first)/.SE(data), .SI(first)/'
plant no_lockup 's/\.SI(held)/.SI(latched)/'
plant input_lockup_open_low 's/DHLx1_ASAP7_75t_R scan_lockup_0/DLLx1_ASAP7_75t_R scan_lockup_0/'
plant input_lockup_other_clock 's/scan_lockup_0 (\.CLK(ring_leaf)/scan_lockup_0 (.CLK(clk_leaf)/'
plant input_lockup_inverted_clock 's/^\(  DHLx1_ASAP7_75t_R scan_lockup_0 (\.CLK(\)ring_leaf/  INVx1_ASAP7_75t_R clock_inverter (.A(ring_leaf), .Y(ring_leaf_n));\n\1ring_leaf_n/'
plant crossing_lockup_open_high 's/DLLx1_ASAP7_75t_R ring_lockup/DHLx1_ASAP7_75t_R ring_lockup/'
plant crossing_lockup_capture_clock 's/ring_lockup (\.CLK(ring_clk)/ring_lockup (.CLK(clk)/'
plant lockup_fed_by_logic 's/\.D(ring_held)/.D(data)/'
accept crossing_lockup_open_high_on_capture_clock 's/DLLx1_ASAP7_75t_R ring_lockup (\.CLK(ring_clk)/DHLx1_ASAP7_75t_R ring_lockup (.CLK(clk_leaf)/'
exit $status
