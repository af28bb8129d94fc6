#!/usr/bin/env bash
# Run the unit testbenches in Verilator and fail if any of them fails
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit}
benches=${UNIT_BENCHES:-"fma_lane fp_reciprocal clipper viewport vertex_cache control control_axi output_fifo transform_light unit_gates status_idle axi_core_reset"}
# extra simulator options for every bench, such as -DGE_LANES=3
read -r -a defines <<< "${UNIT_DEFINES:-}"
mkdir -p "$out"
cd "$root"

status=0
passed=0
failed=0
# Benches that run their unit behind a clock gate read the kit's ICG model.
icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for bench in $benches; do
  log=$out/$bench.log
  extra=()
  case $bench in
    vertex_cache|output_fifo|control|control_axi)
      extra=(--assert -Wno-SPECIFYIGN -v "$icg_model")
      ;;
    transform_light|unit_gates|status_idle|axi_core_reset)
      # the unit imports its own packages besides ge_pkg
      extra=(--assert -Wno-SPECIFYIGN -v "$icg_model")
      for package in rtl/*_pkg.sv; do
        [ "$package" = rtl/ge_pkg.sv ] || extra+=("$package")
      done
      ;;
  esac
  if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" "${extra[@]}" "${defines[@]}" \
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
  # the benches end with $finish whatever their result
  [ "${rest%% failed*}" -eq 0 ] || status=1
done

echo "unit: $passed passed, $failed failed"
exit $status
