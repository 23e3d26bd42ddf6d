#!/bin/bash
# ============================================================================
# run_all.sh : the project's test command
# ============================================================================
set -u
cd "$(dirname "$0")/.."

LANE_DIR=build/ci
mkdir -p build/signoff "$LANE_DIR"

# ============================================================================
# Steps
# ============================================================================
step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - started)) s)"
    echo "pass $name" >> "$RESULTS"
  else
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
    echo "FAIL $name" >> "$RESULTS"
  fi
}

# sign-off verdict must be PARTIAL or OPEN, never FAIL
signoff_step() {
  local config="$1"
  local out="$2"
  shift 2
  taskset -c "$CPUS" signoff run "$config" "$@" -j "$LANE_CORES" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$out.log"
}

# ============================================================================
# Lanes
# ============================================================================

# reference model, documents, and the testbenches with coverage and
# mutants, the 90 MHz grade's at its own clock
lane_function() {
  step model        python3 -m unittest discover -s model -p 'test_*.py'
  step vectors      python3 scripts/gen_cases.py --check
  step docs         make check-docs
  step docs-bad     make check-docs-fails
  step signoff-bench signoff_step signoff/dfb.toml build/signoff/ci --only lock,design,bench,coverage,mutants
  step grade-bench   signoff_step signoff/dfb_90.toml build/signoff/ci-90 --only lock,design,bench
  step bench32       signoff_step signoff/dfb32.toml build/signoff/ci-32 --only lock,design,bench,coverage,mutants
}

# dfb and then dfb32 through placement, with equivalence, early sign-off
# and the flow's own checks
lane_layout() {
  step place        make place
  step equiv        make equiv
  step early        signoff_step signoff/dfb.toml build/signoff/ci-early --early build/flow/7_detail.def
  step grade-early  signoff_step signoff/dfb_90.toml build/signoff/ci-90-early --early build/flow/7_detail.def
  step floorplan    make check-floorplan
  step floorplan-bad make check-floorplan-fails
  step flow-bad     make check-flow-fails
  step place32      make place LEVEL=dfb32
  step equiv32      make equiv LEVEL=dfb32
  step early32      signoff_step signoff/dfb32.toml build/signoff/ci-32-early --early build/dfb32/flow/7_detail.def
  step floorplan32  make check-floorplan LEVEL=dfb32
  step floorplan32-bad make check-floorplan-fails LEVEL=dfb32
}

# mutants of STATUS.saturated, the unit bench of the APB slave and the
# crossing tests on faulty copies of the RTL
lane_checks() {
  step mutants-sat  make mutants-saturated
  step unit-apb     make unit-apb
  step crossing-bad make crossing-faults
}

# $1 lane, $2 cores it is pinned to, $3 their count
run_lane() {
  (
    export RESULTS="$LANE_DIR/$1.results"
    export CPUS="$2" EQUIV_CPUS="$2" SIM_CPUS="$2" LANE_CORES="$3"
    : > "$RESULTS"
    "lane_$1"
  ) > "$LANE_DIR/$1.log" 2>&1
}

# ============================================================================
# Run
# ============================================================================

# The shared SRAM views are written once, before the lanes read them.
make views > "$LANE_DIR/views.log" 2>&1 || { cat "$LANE_DIR/views.log"; echo "views: FAIL"; exit 1; }

# With 15 cores or more the three lanes run side by side, each on its own
# cores. The flow keeps its fixed thread count, so its results do not
# depend on the lanes.
lanes="function layout checks"
if [ "$(nproc)" -ge 15 ]; then
  echo "lanes side by side: function on 11-14, layout on 6-10, checks on 0-5"
  run_lane function 11-14 4 &
  run_lane layout 6-10 5 &
  run_lane checks 0-5 6 &
  wait
else
  cores="0-$(($(nproc) - 1))"
  echo "lanes one after another on $cores"
  for lane in $lanes; do
    run_lane "$lane" "$cores" "$(nproc)"
  done
fi

# ============================================================================
# Verdict
# ============================================================================
for lane in $lanes; do
  echo
  echo "##### lane $lane"
  cat "$LANE_DIR/$lane.log"
done

passed=$(cat "$LANE_DIR"/{function,layout,checks}.results | grep -c '^pass ')
failed=$(cat "$LANE_DIR"/{function,layout,checks}.results | grep -c '^FAIL ')
failures=$(cat "$LANE_DIR"/{function,layout,checks}.results | awk '$1 == "FAIL" { printf " %s", $2 }')

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed in $SECONDS s"
# A lane that stopped early leaves steps without a verdict.
expected=$(declare -f lane_function lane_layout lane_checks | grep -c '^ *step ')
if [ "$((passed + failed))" -ne "$expected" ]; then
  echo "FAIL $((passed + failed)) verdicts for $expected steps"
  exit 1
fi
[ "$failed" -eq 0 ]
