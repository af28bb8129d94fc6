#!/usr/bin/env bash
# Run the patched copy's ID tests against release 2.1's RTL and the patched RTL
set -u

usage="usage: tests_first.sh LANES DESIGN_FILE PATCHED_SRC RELEASE21_RTL OUT"
[ $# -eq 5 ] || { echo "$usage"; exit 2; }
lanes=$1
design_file=$2
patched=$(cd "$3" && pwd)
release21_rtl=$(cd "$4" && pwd)
out=$5
threads=${THREADS:-4}
python=${PYTHON:-python3}
run_limit=${TESTS_FIRST_LIMIT:-300}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

old_id=47450002
new_id=$(printf '4745%02x03' "$lanes")
unit_benches="control status_idle axi_core_reset"

# release 2.1's tree: the patched copy with rtl/*.sv taken back from 2.1
rm -rf "${out:?}"
mkdir -p "$out"
out=$(cd "$out" && pwd)
release21=$out/release21/src
mkdir -p "$release21"
cp -r "$patched"/. "$release21"
cp "$release21_rtl"/*.sv "$release21/rtl/"

# bench runs from the design file, keeping those whose cases read ID
mapfile -t all_runs < <("$python" -c "
import json, re, sys
design = json.load(open(sys.argv[1]))
for plusargs in design['bench']['plusargs']:
    print(re.sub(r' *\+cases=\S+', '', plusargs))
" "$design_file")
period=$("$python" -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design_file")
runs=()
for plusargs in "${all_runs[@]}"; do
  tests=$(sed -E 's/.*\+test=([^ ]*).*/\1/' <<< "$plusargs")
  reads=0
  for name in ${tests//,/ }; do
    script=$patched/tests/cases/$name.script.hex
    [ -f "$script" ] || { echo "no case $script"; exit 1; }
    reads=$((reads + $(grep -c '^02000000' "$script")))
  done
  if [ "$reads" -gt 0 ]; then
    runs+=("$plusargs")
  else
    echo "not run: $plusargs (no ID read)"
  fi
done
[ ${#runs[@]} -gt 0 ] || { echo "no bench run reads ID"; exit 1; }

expected_fails=0
expected_passes=0
total=0
report() {
  printf '%-10s %-62s %s\n' "$1" "$2" "$3"
}

for tree in release21 patched; do
  if [ "$tree" = release21 ]; then
    root=$release21
    unit_defines="-DGE_LANES=$lanes -DCONTROL_WITHOUT_LANES"
  else
    root=$patched
    unit_defines="-DGE_LANES=$lanes"
  fi
  dir=$out/$tree
  mkdir -p "$dir/bench"

  # top-level bench
  built=1
  if ! (cd "$root" && verilator --binary --timing --assert -Wno-fatal -j "$threads" --top-module geometry_engine_tb \
      -DGE_LANES="$lanes" -f tb/bench.f -Mdir "$dir/bench/obj" -o ../sim) > "$dir/bench/build.log" 2>&1; then
    built=0
  fi
  number=0
  for plusargs in "${runs[@]}"; do
    number=$((number + 1))
    total=$((total + 1))
    log=$dir/bench/run$number.log
    name="bench ${plusargs//+/}"
    if [ $built = 0 ]; then
      report "$tree" "$name" "FAIL: build failed, see $dir/bench/build.log"
      continue
    fi
    (cd "$root" && timeout "$run_limit" "$dir/bench/sim" $plusargs +cases="$root/tests/cases" +period_ns="$period") \
      > "$log" 2>&1
    rc=$?
    id_fail=$(grep -m 1 "^BENCH FAIL read of 0x000: data $old_id, expected $new_id " "$log")
    if [ "$tree" = release21 ]; then
      if [ -n "$id_fail" ] && ! grep -q "^BENCH PASS" "$log"; then
        expected_fails=$((expected_fails + 1))
        report "$tree" "$name" "fails on ID, as expected: $id_fail"
      else
        report "$tree" "$name" "FAIL: no ID mismatch (exit $rc), see $log"
      fi
    elif [ $rc -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      expected_passes=$((expected_passes + 1))
      report "$tree" "$name" "passes"
    else
      report "$tree" "$name" "FAIL: $(grep -m 1 "BENCH FAIL\|%Error" "$log" || echo "exit $rc"), see $log"
    fi
  done

  # unit benches that read ID
  UNIT_BENCHES="$unit_benches" UNIT_DEFINES="$unit_defines" UNIT_BUILD_DIR="$dir/unit" THREADS="$threads" \
    bash "$root/tests/unit/run.sh" > "$dir/unit.log" 2>&1
  for bench in $unit_benches; do
    total=$((total + 1))
    log=$dir/unit/$bench.log
    name="unit $bench"
    summary=$(grep -sE '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
      report "$tree" "$name" "FAIL: $(grep "^$bench:" "$dir/unit.log")"
      continue
    fi
    failed=${summary#*, }
    failed=${failed%% failed}
    if [ "$tree" = release21 ]; then
      # every failed check must be an ID read that gave 2.1's value
      others=$(grep '^FAIL ' "$log" | grep -v "\bID\b.*$old_id\|$old_id.*\bID\b" | head -n 1)
      if [ "$failed" -gt 0 ] && [ -z "$others" ]; then
        expected_fails=$((expected_fails + 1))
        report "$tree" "$name" "fails on ID, as expected: $summary; $(grep -m 1 '^FAIL ' "$log" | cut -c 1-100)"
      else
        report "$tree" "$name" "FAIL: $summary${others:+; not on ID: $others}"
      fi
    elif [ "$failed" -eq 0 ] && grep -q "^$bench: .*(exit 0)$" "$dir/unit.log"; then
      expected_passes=$((expected_passes + 1))
      report "$tree" "$name" "passes: $summary"
    else
      report "$tree" "$name" "FAIL: $summary, see $log"
    fi
  done
done

half=$((total / 2))
echo "tests first, $lanes lanes: $expected_fails of $half runs fail on ID on release 2.1's RTL," \
  "$expected_passes of $half pass on the patched RTL"
[ "$expected_fails" -eq "$half" ] && [ "$expected_passes" -eq "$half" ]
