#!/usr/bin/env bash
# The project's test command (make test): functional sign-off checks of both levels, the
# slice's bench on the ECO's patched RTL, the reference model, the slice through global
# placement with its floorplan checks, and the early constraint checks of both levels. Steps
# run side by side; each writes a log under build/test/ and the summary line counts the steps
# that passed and failed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/test
rm -rf "$logs"
mkdir -p "$logs"
declare -A step_command
step_command[model]="python3 model/test_model.py"
step_command[cases]="python3 model/gen_cases.py --check"
step_command[slice_function]="signoff run signoff/pdp_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function"
step_command[top_function]="signoff run signoff/pdp_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function"
step_command[slice_eco_function]="make eco-rtl kit-update && signoff run signoff/pdp_slice_eco.toml -j 4 --only lock,design,bench --out build/signoff/ci_slice_eco_function"
step_command[slice_place]="make slice-place-checked SLICE_THREADS=6"
step_command[slice_early]="signoff run signoff/pdp_slice.toml -j 4 --early build/pdp_slice/results/asap7/pdp_slice/base/3_place.odb --out build/signoff/pdp_slice.early"
step_command[top_early]="make slice-views SLICE_VIEW_STAGE=3_place && make top-early SLICE_VIEW_STAGE=3_place"

run_step() {
  local name=$1
  local started=$SECONDS
  if bash -c "${step_command[$name]}" >"$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" >"$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - started)) s), log $logs/$name.log" >"$logs/$name.result"
  fi
}

# The slice's placement feeds its early checks and the views that the top synthesizes
# against, so those wait for it; everything else runs beside it.
run_step model &
run_step cases &
run_step slice_function &
run_step top_function &
run_step slice_eco_function &
(
  run_step slice_place
  run_step slice_early &
  run_step top_early &
  wait
) &
wait

passed=0
failed=0
for result in "$logs"/*.result; do
  cat "$result"
  if grep -q '^PASS' "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "${result%.result}.log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
