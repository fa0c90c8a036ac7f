#!/usr/bin/env bash
# Plants one fault at a time in a copy of a placed DEF, and expects the
# floorplan check to fail on each with the item that the fault breaks.
set -u

level=$1
def=$2
shift 2
extra=("$@")
work=build/check_faults/$level
mkdir -p "$work"

run_check() {
  python3 checks/floorplan.py --targets checks/floorplan.toml --level "$level" --def "$1" "${extra[@]}"
}

expect_failure() {
  local name=$1
  local item=$2
  local bad=$work/$name.def
  if run_check "$bad" > "$work/$name.log" 2>&1; then
    echo "fault $name: not caught"
    return 1
  fi
  if ! grep -q "FAIL $item:" "$work/$name.log"; then
    echo "fault $name: failed, but not on $item"
    return 1
  fi
  echo "fault $name: caught on $item"
}

status=0

# the clean DEF must pass before any fault counts
if ! run_check "$def" > "$work/clean.log" 2>&1; then
  echo "clean $level DEF does not pass the floorplan check"
  tail -n 5 "$work/clean.log"
  exit 1
fi

case $level in
  lsu_bank)
    # a line request pin moved to the south edge
    awk '/^PINS/{p=1} p && /- lreq_valid /{f=1} f && /PLACED/{sub(/PLACED \( [0-9-]+ [0-9-]+ \)/, "PLACED ( 100000 0 )"); f=0} {print}' "$def" > "$work/pin_side.def"
    expect_failure pin_side pins || status=1
    # a plain flip-flop left in place of a scan flip-flop
    sed '0,/ SDFHx1_ASAP7_75t_R / s// DFFHQNx1_ASAP7_75t_R /' "$def" > "$work/plain_flop.def"
    expect_failure plain_flop scan || status=1
    # an out-buffer macro moved away from the north edge
    sed -E '/u_out_buffer.u_high.u_macro fakeram7_64x256/ s/\( ([0-9]+) ([0-9]+) \)/( \1 40000 )/' "$def" > "$work/macro_place.def"
    expect_failure macro_place macros || status=1
    # a row that runs under the north-west out-buffer
    awk '/^ROW / && !done {print; row=$0; sub(/^ROW [^ ]+/, "ROW ROW_FAULT", row); split(row, w, " "); w[4]=20000; w[5]=100000; line=w[1]; for (i = 2; i <= length(w); i++) line = line " " w[i]; print line; done=1; next} {print}' "$def" > "$work/keepout.def"
    expect_failure keepout keepout || status=1
    ;;
  lsu_top)
    # a partition placed mirrored
    sed -E '0,/ lsu_bank \+ (FIXED|PLACED) \(([^)]*)\) N ;/ s// lsu_bank + \1 (\2) FN ;/' "$def" > "$work/orientation.def"
    expect_failure orientation macros || status=1
    # a partition moved 30 um away from its neighbours
    sed -E '0,/ lsu_bank \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \)/ s// lsu_bank + \1 ( \2 -30000 )/' "$def" > "$work/channel.def"
    expect_failure channel channels || status=1
    ;;
esac

exit $status
