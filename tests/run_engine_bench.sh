#!/usr/bin/env bash
set -u

# The event-driven simulator's command comes from the tool mapping (make bench-layer_engine).
: "${SIM_CMD:?SIM_CMD is not set; run through make}"
: "${PDK_ROOT:=/opt/pdk}"
export PDK_ROOT

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/engine_tb"
cd "$root"
mkdir -p "$out/logs"

# PERIODS lists pixel periods in ns. Logs of the 12.5 ns period stay in logs/, others go to
# logs_<period>ns/.
periods="${PERIODS:-12.5}"
log_dir() {
  if [ "$1" = "12.5" ]; then echo "$out/logs"; else echo "$out/logs_$1ns"; fi
}
for period_ns in $periods; do
  mkdir -p "$(log_dir "$period_ns")"
done

runs=(
  "+test=workload"
  "+test=boundaries"
  "+test=overflow"
  "+test=abutting"
  "+test=flush"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=random +seed=4"
  "+test=random +seed=5"
  "+test=random +seed=6"
)
failures=0

# The bench's file list names the engine's own files. The clock gate wrapper and the kit's
# cell models behind it are added here, as the top's file list has them.
kit_models="+define+FUNCTIONAL +define+UNIT_DELAY= -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v rtl/clock_gate.sv"

# A run passes on exit status 0 with BENCH PASS (or MODEL SELFTEST PASS) as its
# last line of its own output and no failure report anywhere.
judge() {
  local name=$1 status=$2 log=$3 word=$4
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "$word" ] &&
     ! grep -q -s -e 'BENCH FAIL' -e 'SELFTEST FAIL' -e '%Error' -e 'Assertion failed' "$log" "$log.stderr"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $status, see $log)"
    grep -e MISMATCH -e 'BENCH FAIL' -e '%Error' "$log" | head -n 5 | sed 's/^/      /'
    failures=$((failures + 1))
  fi
}

# VERILATOR
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module car_model_selftest -Mdir "$out/selftest_obj" \
  rtl/car_pkg.sv tb/car_model_pkg.sv tb/car_model_selftest.sv > "$out/logs/selftest_build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL  verilator build of the model self-test (see $out/logs/selftest_build.log)"
  failures=$((failures + 1))
else
  timeout 60 "$out/selftest_obj/Vcar_model_selftest" > "$out/logs/selftest_verilator.log" 2>&1
  judge "verilator model self-test" $? "$out/logs/selftest_verilator.log" "MODEL SELFTEST PASS"
fi

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module layer_engine_tb -Mdir "$out/tb_obj" -f tb/layer_engine_tb.f $kit_models > "$out/logs/tb_build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL  verilator build of the bench (see $out/logs/tb_build.log)"
  failures=$((failures + 1))
else
  for period_ns in $periods; do
    for run in "${runs[@]}"; do
      name=$(echo "$run" | tr -d '+' | tr ' ' ',')
      log="$(log_dir "$period_ns")/verilator_$name.log"
      # shellcheck disable=SC2086
      timeout 120 "$out/tb_obj/Vlayer_engine_tb" $run +period_ns=$period_ns > "$log" 2>&1
      judge "verilator $period_ns ns $name" $? "$log" "BENCH PASS"
    done
  done
fi

# EVENT-DRIVEN SIMULATOR
log="$out/logs/selftest_event.log"
timeout 120 $SIM_CMD --timescale 1ns/1ps --top car_model_selftest --seed 1 \
  rtl/car_pkg.sv tb/car_model_pkg.sv tb/car_model_selftest.sv > "$log" 2>&1
judge "event-driven model self-test" $? "$log" "MODEL SELFTEST PASS"

for period_ns in $periods; do
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$(log_dir "$period_ns")/event_$name.log"
    # shellcheck disable=SC2086
    timeout 300 $SIM_CMD --timescale 1ns/1ps -f tb/layer_engine_tb.f $kit_models --top layer_engine_tb --seed 1 $run +period_ns=$period_ns > "$log" 2> "$log.stderr"
    judge "event-driven $period_ns ns $name" $? "$log" "BENCH PASS"
  done
done

if [ $failures -ne 0 ]; then
  echo "$failures runs failed"
  echo "0 passed, $failures failed"
  exit 1
fi
echo "all runs passed"
