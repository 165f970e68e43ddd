#!/usr/bin/env bash
# Full sign-off of both levels on the built layouts: the sign-off command on
# the slice, then on the top (whose levels check reads the slice's run), then
# the project's own checks. Every step runs; the script fails if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${SIGNOFF_JOBS:-8}
failed=()
mkdir -p build/signoff_logs

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" 2>&1 | tee "build/signoff_logs/$name.log"; then
    [ "${PIPESTATUS[0]}" -eq 0 ] || failed+=("$name")
  else
    failed+=("$name")
  fi
}

run cte_slice signoff run signoff/cte_slice.toml -j "$jobs"
run mammoth_cte signoff run signoff/mammoth_cte.toml -j "$jobs"
run checks make -k checks

echo "failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
