#!/usr/bin/env bash
# Checks run at every landing. Each step counts as passed or failed, and any
# failure fails the whole run after the rest have been tried.
set -u
cd "$(dirname "$0")/.."

mkdir -p build
jobs=${CI_JOBS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

# a sign-off run passes here when its verdict is PARTIAL with nothing failed
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "$jobs" --out "$out" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF|^figures|^ +fail' "$out.log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$out.log"
}

for tool in signoff verilator yosys openroad make python3 tclsh sha256sum patch; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
mkdir -p build/signoff

step "function lqm_top" signoff_step build/signoff/ci_top_function \
  signoff/lqm_top.toml --only lock,design,bench,coverage,mutants
step "function lqm_slice" signoff_step build/signoff/ci_slice_function \
  signoff/lqm_slice.toml --only lock,design,bench,coverage,mutants
step "fix sources" make --no-print-directory fix-sources
step "function lqm_top_fix" signoff_step build/signoff/ci_fix_function \
  signoff/lqm_top_fix.toml --only design,bench
step "slice flow through placement" make --no-print-directory ci-flow
step "slice equivalence" make --no-print-directory equiv-slice
step "early lqm_slice" signoff_step build/signoff/ci_slice_early \
  signoff/lqm_slice.toml --early build/lqm_slice/4_place.def
step "top flow through placement" make --no-print-directory check-top
step "early lqm_top" signoff_step build/signoff/ci_top_early \
  signoff/lqm_top.toml --early build/lqm_top/4_place.def
step "lock and design of lqm_slice_1ghz" signoff_step build/signoff/ci_grade_slice_design \
  signoff/lqm_slice_1ghz.toml --only lock,design
step "lock and design of lqm_top_1ghz" signoff_step build/signoff/ci_grade_top_design \
  signoff/lqm_top_1ghz.toml --only lock,design
step "1 GHz grade through placement" make --no-print-directory grade-place
step "early lqm_slice_1ghz" signoff_step build/signoff/ci_grade_slice_early \
  signoff/lqm_slice_1ghz.toml --early build/lqm_slice_1ghz/4_place.def
step "early lqm_top_1ghz" signoff_step build/signoff/ci_grade_top_early \
  signoff/lqm_top_1ghz.toml --early build/lqm_top_1ghz/4_place.def

echo
if [ $failed -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
