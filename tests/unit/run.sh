#!/usr/bin/env bash
# Run the unit testbenches in Verilator and fail if any of them fails
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit}
benches=${UNIT_BENCHES:-"fma_lane fp_reciprocal clipper viewport"}
mkdir -p "$out"
cd "$root"

status=0
passed=0
failed=0
for bench in $benches; do
  log=$out/$bench.log
  if ! verilator --binary --timing --timescale 1ns/1ps \
      --top-module "${bench}_tb" -Mdir "$out/obj_$bench" -o sim -y rtl -y rtl/models \
      rtl/ge_pkg.sv "tests/unit/${bench}_tb.sv" > "$out/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench.build.log"
    status=1
    failed=$((failed + 1))
    continue
  fi
  "$out/obj_$bench/sim" "$@" > "$log" 2>&1
  rc=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$rc" -ne 0 ] || [ -z "$summary" ]; then
    status=1
  fi
  if [ -z "$summary" ]; then
    echo "$bench: no summary line (exit $rc), see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "$bench: $summary (exit $rc)"
  passed=$((passed + ${summary%% passed*}))
  rest=${summary#*, }
  failed=$((failed + ${rest%% failed*}))
done

echo "unit: $passed passed, $failed failed"
exit $status
