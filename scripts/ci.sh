#!/usr/bin/env bash
# Landing checks: function and coverage at both levels, the slice flow
# through global placement with its floorplan check, and early constraint
# checks.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
cores=${CI_CORES:-12}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A sign-off run passes on PASS, OPEN (pending rows) or PARTIAL (--only, --early).
signoff_step() {
  local log=$1
  shift
  signoff run "$@" -j "$cores" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# The function checks and the slice's flow are independent, so they run side
# by side; the early runs read what the flow wrote. The top's mutants are the
# longest part (38 min at 4 threads), so they get half the machine. Coverage
# runs beside the bench inside each sign-off run.
machine_cores=$(nproc)
top_function_cores=${CI_TOP_FUNCTION_CORES:-$((machine_cores / 2 > 4 ? machine_cores / 2 : 4))}
function_cores=${CI_FUNCTION_CORES:-3}
(cores=$function_cores step slice_function signoff_step build/ci/slice_function.log signoff/cte_slice.toml \
  --only lock,design,bench,coverage --out build/ci/slice_function; echo "$passed $failed" > build/ci/slice_function.status) \
  > build/ci/slice_function.step.log 2>&1 &
slice_function_job=$!
(cores=$top_function_cores step top_function signoff_step build/ci/top_function.log signoff/mammoth_cte.toml \
  --only ${CI_TOP_CHECKS:-lock,design,bench,mutants,coverage} --out build/ci/top_function; \
  echo "$passed $failed" > build/ci/top_function.status) > build/ci/top_function.step.log 2>&1 &
top_function_job=$!

# The top's early run needs only the slice's timing views, so the slice's
# clock tree is built here without its timing repair, which takes longer
# than CI's budget.
step slice_flow env SKIP_POST_CTS_REPAIR=1 SLICE_VIEW_STAGE=cts NUM_CORES=${CI_FLOW_CORES:-4} make ci-flow
step slice_early signoff_step build/ci/slice_early.log signoff/cte_slice.toml \
  --early "$(make -s print-slice-placed)" --out build/ci/slice_early
step top_early signoff_step build/ci/top_early.log signoff/mammoth_cte.toml \
  --early "$(make -s print-top-early)" --out build/ci/top_early

for name in slice_function top_function; do
  job_var=${name}_job
  wait "${!job_var}"
  cat build/ci/$name.step.log
  if [ -f build/ci/$name.status ] && [ "$(cat build/ci/$name.status)" = "1 0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
