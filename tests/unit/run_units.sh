#!/usr/bin/env bash
# Unit testbenches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit"
passed=0
failed=0

# Build and run each unit bench
for unit in sao_unit alf_unit out_queue; do
  echo "unit $unit: building"
  mkdir -p "$build/$unit"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "${unit}_tb" \
      --Mdir "$build/$unit" -o "${unit}_tb" \
      "$root/rtl/$unit.sv" "$root/tests/unit/${unit}_tb.sv" > "$build/$unit/build.log" 2>&1; then
    echo "unit $unit: build FAILED, see $build/$unit/build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "unit $unit: running"
  "$build/$unit/${unit}_tb" +seed=1 +verilator+quiet 2>&1 | tee "$build/$unit/run.log"
  if grep -qx "BENCH PASS" "$build/$unit/run.log" && ! grep -qE "BENCH FAIL|%Error" "$build/$unit/run.log"; then
    echo "unit $unit: passed"
    passed=$((passed + 1))
  else
    echo "unit $unit: FAILED"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
