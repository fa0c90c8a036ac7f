#!/bin/sh
# Builds and runs the bank's directed unit bench in Verilator.
# Arguments go to Verilator, for example +define+LSU_PENDING=8.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BANK_UNIT_OUT:-$root/build/bank_rtl/unit}
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-LATCH -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module bank_unit_tb -Mdir "$out" "$@" \
  "$root/rtl/common/lsu_pkg.sv" "$root/rtl/common/lsu_clock_gate.sv" \
  "$root"/rtl/bank/*.sv \
  "$root/sim/ICGx1_ASAP7_75t_R.v" "$root/sim/fakeram7_64x28.v" \
  "$root/sim/fakeram_256x64.v" "$root/sim/fakeram7_64x256.v" \
  "$root/tb/unit/bank_unit_tb.sv" > "$out/build.log"
"$out/Vbank_unit_tb"
