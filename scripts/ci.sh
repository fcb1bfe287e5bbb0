#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs/results"

# HOME may be empty or read-only here
if [ -z "${HOME:-}" ] || [ ! -w "$HOME" ]; then
  export HOME="$PWD/$logs/home"
  mkdir -p "$HOME"
fi
export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export THREADS=4

step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=pass
  "$@" >"$logs/$name.log" 2>&1 </dev/null || status=fail
  echo "$status $((SECONDS - start))" >"$logs/results/$name"
  printf '%-20s %s in %d s\n' "$name" "$status" "$((SECONDS - start))"
  if [ "$status" = fail ]; then
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
  [ "$status" = pass ]
}

not_run() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "not run: $reason" >"$logs/$name.log"
    echo "fail 0" >"$logs/results/$name"
    printf '%-20s %s\n' "$name" "fail, not run: $reason"
  done
}

signoff_sources() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j 6 --out "$logs/signoff/$1"
}

signoff_early() {
  signoff run "signoff/$1.toml" --early "$2" -j "$THREADS" --out "$logs/signoff/$1.early"
}

floorplan() {
  local lef=$FLOW_HOME/platforms/asap7/lef
  openroad -no_splash -exit -python scripts/check_floorplan.py --lef "$lef/asap7_tech_1x_201209.lef" \
    --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" --lef "$lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef/asap7sc7p5t_28_SL_1x_220121a.lef" --lef "$lef/fakeram7_128x64.lef" \
    --lef "$lef/fakeram7_256x32.lef" --lef "$lef/fakeregfile_128x64.lef" "$@"
}

# the check must pass the good layout and fail the bad one exactly where it is bad
floorplan_selftest() {
  floorplan --level slice --def tests/cases/floorplan_good.def --flow tests/cases/floorplan_flow.tcl || return 1
  if floorplan --level slice --def tests/cases/floorplan_bad.def --flow tests/cases/floorplan_flow.tcl >"$logs/floorplan_bad.txt"; then
    return 1
  fi
  cat "$logs/floorplan_bad.txt"
  [ "$(grep -c '^FAIL' "$logs/floorplan_bad.txt")" -eq 6 ] || return 1
  for item in utilization keepouts keepouts/cells pins macros/pairs chains/flops; do
    grep -q "^FAIL  $item " "$logs/floorplan_bad.txt" || return 1
  done
}

# every make call renews stamps that the others read, so they run one after another
layout() {
  if ! step synth-place make -j 2 place-slice synth-top; then
    not_run "synthesis or the slice's placement failed" early-slice floorplan-slice early-top equiv-slice place-top floorplan-top
    return
  fi
  step early-slice signoff_early qpc_slice build/qpc_slice/place.def &
  step floorplan-slice floorplan --level slice --def build/qpc_slice/place.def --flow flow/qpc_slice/floorplan.tcl \
    --stage placed --pending signoff/pending &
  step equiv-slice make equiv-slice
  top_layout
  wait
}

# The top is placed around the slice's own views once they exist, else around interim ones, and
# its early run judges the placed DEF with the views that the placement read.
top_layout() {
  if ! step place-top make place-top; then
    not_run "the top did not place" early-top floorplan-top
    return
  fi
  step early-top make early-top EARLY_OUT="$logs/signoff" &
  local views=build/qpc_slice/views
  [ -f "$views/qpc_slice.lef" ] || views=build/qpc_top/slice
  step floorplan-top floorplan --level top --def build/qpc_top/place.def --lef "$views/qpc_slice.lef" \
    --flow flow/qpc_top/floorplan.tcl --pending signoff/pending
  wait
}

step signoff-slice signoff_sources qpc_slice &
step signoff-top signoff_sources qpc_top &
step floorplan-selftest floorplan_selftest &
step bench-select make bench-select &
step bench-faults make bench-faults &
layout &
wait

passed=$(grep -l '^pass' "$logs/results/"* | wc -l)
failed=$(grep -l '^fail' "$logs/results/"* | wc -l)
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
