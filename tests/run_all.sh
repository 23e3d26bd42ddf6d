#!/bin/bash
# ============================================================================
# run_all.sh : the project's test command
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# sign-off verdict must be PARTIAL or OPEN, never FAIL
signoff_step() {
  local config="$1"
  local out="$2"
  shift 2
  signoff run "$config" "$@" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$out.log"
}

mkdir -p build/signoff

# reference model
step model        python3 -m unittest discover -s model -p 'test_*.py'
step vectors      python3 scripts/gen_cases.py --check

# documents
step docs         make check-docs
step docs-bad     make check-docs-fails

# function: testbench, coverage and mutants, and the 90 MHz grade's
# testbench at its own clock
step signoff-bench signoff_step signoff/dfb.toml build/signoff/ci --only lock,design,bench,coverage,mutants
step grade-bench   signoff_step signoff/dfb_90.toml build/signoff/ci-90 --only lock,design,bench
step mutants-sat   make mutants-saturated

# layout through placement, with the flow's own checks
step place        make place
step equiv        make equiv
step early        signoff_step signoff/dfb.toml build/signoff/ci-early --early build/flow/7_detail.def
step grade-early  signoff_step signoff/dfb_90.toml build/signoff/ci-90-early --early build/flow/7_detail.def
step floorplan    make check-floorplan
step floorplan-bad make check-floorplan-fails
step flow-bad     make check-flow-fails

# revision A1: the base rebuilt from its commit, the metal-only change on
# it, its masks against the base and its netlist against the RTL
step base         make base
step eco-metal    make eco-metal
step eco-check    make eco-metal-check
step eco-check-bad make eco-metal-check-fails
step eco-masks    make eco-metal-masks
step eco-equiv    make equiv EQUIV_NETLIST=build/eco_metal/dfb.v

# derivative dfb32: its bench with coverage and mutants, its flow through
# placement with equivalence, early sign-off and the floorplan check
step bench32      signoff_step signoff/dfb32.toml build/signoff/ci-32 --only lock,design,bench,coverage,mutants
step place32      make place LEVEL=dfb32
step equiv32      make equiv LEVEL=dfb32
step early32      signoff_step signoff/dfb32.toml build/signoff/ci-32-early --early build/dfb32/flow/7_detail.def
step floorplan32  make check-floorplan LEVEL=dfb32
step floorplan32-bad make check-floorplan-fails LEVEL=dfb32

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
