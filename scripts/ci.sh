#!/usr/bin/env bash
# --------------------------------------------------------------------------------------------------
# ci.sh: checks run on every landing
# --------------------------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# One step: its name, then the command. A step passes on exit 0 and, for signoff, on a verdict
# other than FAIL or ERROR (OPEN and PARTIAL exit 0).
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF " "$log" || true
}

# --------------------------------------------------------------------------------------------------
# Locked limits, RTL, benches and mutants at both levels
# --------------------------------------------------------------------------------------------------

step lock signoff lock
step part-function signoff run -j 8 signoff/tad_part.toml --only lock,design,bench,coverage,mutants \
  --out "$out/part_function"
step top-function signoff run -j 8 signoff/tad_top.toml --only lock,design,bench,coverage,mutants \
  --out "$out/top_function"

# --------------------------------------------------------------------------------------------------
# Partition flow through global placement, its floorplan targets and its early sign-off
# --------------------------------------------------------------------------------------------------

step part-gpl make part-gpl
step part-check make part-check PART_PLACED=build/tad_part/gpl.odb
step part-early signoff run -j 8 signoff/tad_part.toml --early build/tad_part/gpl.odb \
  --out "$out/part_early"

# --------------------------------------------------------------------------------------------------
# Top synthesis and its early sign-off
# --------------------------------------------------------------------------------------------------

step top-synth make top-synth
step top-early signoff run -j 8 signoff/tad_top.toml --early build/tad_top/synth.v \
  --out "$out/top_early"

# --------------------------------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
