#!/usr/bin/env bash
# Build the top-level bench around the clock-stop wrapper and run its plusarg sets on both lane counts
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CLOCK_STOP_DIR:?}
threads=${THREADS:-4}
hold=${CLOCK_STOP_HOLD:-6}
vin_term=${CLOCK_STOP_VIN:-1}
lane_counts=${CLOCK_STOP_LANES:-"2 3"}
run_limit=${CLOCK_STOP_LIMIT:-300}
cd "$root"

plusargs=(
  "+test=draws,resync,fetch_restart"
  "+test=reset_core"
  "+test=reset_axi"
  "+test=axi,viewport_readback,write_burst +watchdog=15300"
  "+test=lights,infinite_normals"
  "+test=special,nonfinite,shared_edge,nonfinite_held"
  "+test=reset_core +seed=3"
  "+test=backpressure +seed=2"
)

# bench file list with the design behind the controller
grep -v '^rtl/geometry_engine.sv$' tb/bench.f | grep -v '^tb/' > "$out/files.f"
echo "$out/geometry_engine_gated.sv" >> "$out/files.f"
echo "tests/clock_stop/geometry_engine.sv" >> "$out/files.f"
echo "tb/geometry_engine_tb.sv" >> "$out/files.f"

status=0
for lanes in $lane_counts; do
  defines=(-DCLOCK_STOP_HOLD="$hold" -DCLOCK_STOP_VIN="$vin_term")
  [ "$lanes" = 2 ] || defines+=(-DGE_LANES="$lanes")
  mkdir -p "$out/lanes$lanes"
  start=$(date +%s)
  if ! verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module geometry_engine_tb "${defines[@]}" \
      -f "$out/files.f" -Mdir "$out/lanes$lanes/obj" -o ../sim > "$out/lanes$lanes/build.log" 2>&1; then
    echo "lanes $lanes: build failed, see $out/lanes$lanes/build.log"
    status=1
    continue
  fi
  echo "lanes $lanes: built in $(( $(date +%s) - start )) s"
done

# the status bench behind the same controller, two lanes; its lone beat 0
# followed by a pause needs the controller's hold
grep -v '^tb/' "$out/files.f" > "$out/status_files.f"
echo "tests/unit/status_idle_tb.sv" >> "$out/status_files.f"
mkdir -p "$out/status"
start=$(date +%s)
if verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -j "$threads" --top-module status_idle_tb \
    -DCLOCK_STOP_HOLD="$hold" -DCLOCK_STOP_VIN="$vin_term" -f "$out/status_files.f" \
    -Mdir "$out/status/obj" -o ../sim > "$out/status/build.log" 2>&1; then
  echo "status bench: built in $(( $(date +%s) - start )) s"
else
  echo "status bench: build failed, see $out/status/build.log"
  status=1
fi

# runs side by side, one thread each
jobs=()
for lanes in $lane_counts; do
  [ -x "$out/lanes$lanes/sim" ] || continue
  for n in "${!plusargs[@]}"; do
    jobs+=("$lanes $n")
  done
done
run_one() {
  local lanes=$1
  local n=$2
  local log=$out/lanes$lanes/run$n.log
  local start
  start=$(date +%s)
  # the plusarg set splits into words on purpose
  timeout "$run_limit" "$out/lanes$lanes/sim" ${plusargs[$n]} +cases=tests/cases/lanes$lanes > "$log" 2>&1
  echo "exit $? seconds $(( $(date +%s) - start ))" >> "$log"
}

if [ -x "$out/status/sim" ]; then
  timeout "$run_limit" "$out/status/sim" > "$out/status/run.log" 2>&1 &
  timeout "$run_limit" "$out/status/sim" +clock_stop_open > "$out/status/open.log" 2>&1 &
  running=2
else
  running=0
fi
for job in "${jobs[@]}"; do
  if [ "$running" -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one $job &
  running=$((running + 1))
done
wait

passed=0
failed=0
for job in "${jobs[@]}"; do
  set -- $job
  lanes=$1
  n=$2
  log=$out/lanes$lanes/run$n.log
  summary=$(grep -E '^CLOCK STOP suppressed' "$log" | tail -n 1)
  suppressed=$(echo "$summary" | awk '{print $4}')
  seconds=$(grep -E '^exit [0-9]+ seconds' "$log" | awk '{print $4}')
  result="BENCH PASS"
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    result=$(grep -m 1 -E '^BENCH FAIL|^%Error|^exit [1-9]' "$log")
    [ -n "$result" ] || result="no pass line"
  elif [ -z "$summary" ]; then
    result="no clock stop count"
  elif [ "$suppressed" -eq 0 ]; then
    result="the clock never stopped"
  fi
  echo "lanes $lanes, ${plusargs[$n]}: $result; ${summary#CLOCK STOP }; ${seconds:-?} s"
  if [ "$result" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    status=1
  fi
done

# The status bench must give the same checks with the clock stopping as with
# the gate held open, and the clock must have stopped.
log=$out/status/run.log
summary=$(grep -E '^CLOCK STOP suppressed' "$log" 2>/dev/null | tail -n 1)
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1)
reference=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/status/open.log" 2>/dev/null | tail -n 1)
added=$(diff <(grep -E '^FAIL' "$out/status/open.log" 2>/dev/null | sed 's/:.*//') \
  <(grep -E '^FAIL' "$log" 2>/dev/null | sed 's/:.*//') | grep -c '^[<>]')
if [ -n "$result" ] && [ -n "$reference" ] && [ "$result" = "$reference" ] && [ "$added" -eq 0 ] && \
    [ -n "$summary" ] && [ "$(echo "$summary" | awk '{print $4}')" -gt 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  status=1
  diff <(grep -E '^FAIL' "$out/status/open.log" 2>/dev/null) <(grep -E '^FAIL' "$log" 2>/dev/null) | grep '^[<>]' | head -n 6
fi
echo "lanes 2, status bench: ${result:-no summary line} (gate held open: ${reference:-no summary line}); ${summary#CLOCK STOP }"

echo "clock-stop: $passed passed, $failed failed"
exit $status
