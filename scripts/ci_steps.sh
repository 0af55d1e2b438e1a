#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh
# Continuous integration steps with a pass and fail count
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# A sign-off run passes only with a zero exit and no failed check line
signoff_step() {
  local log=$1
  shift
  signoff_config_step signoff/winch_csa_1ghz.toml "$log" "$@"
}

signoff_config_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  ! grep -qE '^(FAIL|ERROR)\b' "$log" || return 1
  grep -q '^SIGNOFF ' "$log"
}

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# The sign-off corners read the derived stack's extraction rules
step stack        make stack

# Function
step function     signoff_step build/ci/function.log --only lock,design,bench,coverage,mutants --out build/ci/function
step cases        make cases-check
step traces       make traces-check
step sdc          make sdc-check
step xprop_rtl    make xprop

# Flow through placement at the 1.0 GHz constraints
step synth        make synth
step place        make place
step equiv        make equiv-placed
step early        signoff_step build/ci/early.log --early build/place/winch_csa_placed.def --out build/ci/early
step scan_check   make scan-check
step scan_sim     make scan-sim
step xprop_placed make xprop-netlist XPROP_NETLIST=build/place/winch_csa_placed.v

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
