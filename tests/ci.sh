#!/usr/bin/env bash
# ============================================================================
# ci.sh: checks run on every landing
# ============================================================================

set -uo pipefail

# Every step builds from the sources, so nothing may be left from a run
if [ -n "$(ls -A build 2>/dev/null)" ]; then
  echo "build/ is not empty" >&2
  exit 1
fi
mkdir -p build

passed=0
failed=0

# Later steps run after a failure too, and fail on what is missing
step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: passed"
  else
    failed=$((failed + 1))
    echo "==== $name: failed"
  fi
}

step bench           signoff run signoff/alabama_ldp.toml --only lock,design,bench,coverage,mutants --out build/ci_bench
step place           make place
step early           signoff run signoff/alabama_ldp.toml --early build/alabama_ldp/placed.odb --out build/ci_early
step floorplan-check make floorplan-check
step stitch-check    make stitch-check
step fourstate       make fourstate
step pad-drc-pdn     make pad-drc-pdn

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
