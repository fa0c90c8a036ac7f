#!/bin/sh
set -e
top=$1
netlist=$2
work=$3
shift 3

lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
libs=""
for flavour in R L SL; do
  libs="$libs $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib"
done

# the checker refuses links and inputs in its own folder; the SRAMs are compared at their pins
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
for ram in fakeram7_64x28 fakeram_256x64 fakeram7_64x256; do
  libs="$libs $lib_dir/$ram.lib"
done
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
gatesyn ref --top "$top" $lib_args -o "$work/in/ref.v" --threads "${EQUIV_THREADS:-4}" "$@"
cp "$(realpath "$netlist")" "$work/in/net.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"
  if [ -n "$EQUIV_HOLD" ]; then
    echo "constants: {$(echo $EQUIV_HOLD | sed 's/=/: /g; s/ \([^:]*:\)/, \1/g')}"
  fi
  if [ -n "$EQUIV_STAGES" ]; then
    cp -r "$(realpath "$EQUIV_STAGES")" "$work/in/stages"
    echo "hints: ['in/stages']"
  fi
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
