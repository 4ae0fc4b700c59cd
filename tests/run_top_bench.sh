#!/usr/bin/env bash
set -u

# The event-driven simulator's command comes from the tool mapping (make bench-brassica_car).
: "${SIM_CMD:?SIM_CMD is not set; run through make}"
: "${PDK_ROOT:=/opt/pdk}"
export PDK_ROOT

root=$(cd "$(dirname "$0")/.." && pwd)
out="${TOP_BENCH_OUT:-$root/build/top_tb}"
cd "$root"

# With NETLISTS set (the top's netlist, then the partition's), the runs go to those netlists in
# the event-driven simulator only, with the kit's cell models. Sign-off's gate simulation runs
# them in Verilator.
file_list=tb/brassica_car_tb.f
if [ -n "${NETLISTS:-}" ]; then
  out="${TOP_BENCH_OUT:-$root/build/top_tb_netlist}"
  mkdir -p "$out"
  file_list="$out/files.f"
  {
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v"
    echo "-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    for netlist in $NETLISTS; do
      [ -f "$netlist" ] || { echo "FAIL  netlist $netlist is missing"; exit 1; }
      echo "$netlist"
    done
    echo "rtl/car_pkg.sv"   # the bench takes the design's sizes from its package
    grep '^tb/' tb/brassica_car_tb.f
  } > "$file_list"
fi

# The same entries as the bench plusargs of the sign-off configuration.
runs=(
  "+test=workload"
  "+test=bist"
  "+test=bist_fault +sram_fault=u_sram_l2_b1 +sram_fault_addr=300 +sram_fault_bit=7 +sram_fault_value=1"
  "+test=review"
  "+test=resets_pix"
  "+test=resets_host"
  "+test=resets_both"
  "+test=errors"
  "+test=collisions"
  "+test=overflow"
  "+test=abutting"
  "+test=tile_edge_cases"
)
# PERIODS lists pixel periods in ns, RUNS keeps only the runs whose +test names it gives, and
# SIMULATORS picks verilator, event or both.
periods="${PERIODS:-12.5}"
simulators="${SIMULATORS:-verilator event}"
if [ -n "${RUNS:-}" ]; then
  kept=()
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+test=//' -e 's/ .*//')
    for wanted in $RUNS; do
      [ "$name" = "$wanted" ] && kept+=("$run")
    done
  done
  [ ${#kept[@]} -gt 0 ] || { echo "FAIL  no run is named $RUNS"; exit 1; }
  runs=("${kept[@]}")
fi
seed="${SEED:-1}"
# BENCH_SEED replaces the bench's own seed, which comes from the run's name.
bench_seed="${BENCH_SEED:++seed=$BENCH_SEED}"
failures=0
passes=0

# A run passes on exit status 0 with BENCH PASS as the last line of its own
# standard output and no failure report in either stream, assertion messages of
# the models included. The simulators' closing summaries start with "- ".
judge() {
  local name=$1 status=$2 log=$3
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' -e 'Assertion failed' "$log" "$log.stderr"; then
    echo "PASS  $name"
    passes=$((passes + 1))
  else
    echo "FAIL  $name (exit $status, see $log)"
    grep -h -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log" "$log.stderr" | head -n 5 | sed 's/^/      /'
    failures=$((failures + 1))
  fi
}

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

# Logs of the 12.5 ns period stay in logs/, others go to logs_<period>ns/.
log_dir() {
  if [ "$1" = "12.5" ]; then echo "$out/logs"; else echo "$out/logs_$1ns"; fi
}
mkdir -p "$out/logs"
for period_ns in $periods; do
  mkdir -p "$(log_dir "$period_ns")"
done

# VERILATOR
verilator_built=0
if [ -n "${NETLISTS:-}" ] || [[ " $simulators " != *" verilator "* ]]; then
  :
elif ! verilator --binary --timing -j 2 -Wno-fatal --top-module brassica_car_tb \
  -Mdir "$out/obj" -o brassica_car_tb -f tb/brassica_car_tb.f > "$out/logs/build.log" 2>&1; then
  echo "FAIL  verilator build of the bench (see $out/logs/build.log)"
  failures=$((failures + 1))
else
  verilator_built=1
fi
if [ $verilator_built -eq 1 ]; then
  # Sign-off asks for all runs under 40 s together, because gate-level runs and mutants
  # repeat them. The budget is judged on the runs' processor time (user and system), which
  # other work on the machine does not stretch; the wall time is printed beside it.
  TIMEFORMAT='%3U %3S'
  for period_ns in $periods; do
    logs=$(log_dir "$period_ns")
    start=$(date +%s.%N)
    cpu_total=0
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      log="$logs/verilator_$name.log"
      # shellcheck disable=SC2086
      # random start state, as in sign-off
      cpu=$( { time timeout 120 "$out/obj/brassica_car_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" $run +period_ns=$period_ns $bench_seed > "$log" 2> "$log.stderr"; } 2>&1 )
      status=$?
      judge "verilator $period_ns ns $name" $status "$log"
      if [[ ! "$cpu" =~ ^[0-9.]+\ [0-9.]+$ ]]; then
        echo "FAIL  verilator $period_ns ns $name: no processor time could be read ($cpu)"
        failures=$((failures + 1))
        continue
      fi
      cpu_total=$(echo "$cpu_total + ${cpu% *} + ${cpu#* }" | bc)
    done
    finish=$(date +%s.%N)
    elapsed=$(echo "$finish - $start" | bc)
    echo "verilator runs at $period_ns ns took $cpu_total s of processor time together (limit 40 s), $elapsed s of wall time"
    # A miss of the budget is a failure unless signoff/pending lists it under the project's
    # own key bench_cpu_time, with its figure and cause.
    if [ "$(echo "$cpu_total > 40" | bc)" -eq 1 ]; then
      if grep -q '^bench_cpu_time\b' signoff/pending 2>/dev/null; then
        echo "MISS  verilator runs at $period_ns ns over 40 s of processor time, listed in signoff/pending (bench_cpu_time)"
      else
        echo "FAIL  verilator runs at $period_ns ns over 40 s of processor time"
        failures=$((failures + 1))
      fi
    elif grep -q '^bench_cpu_time\b' signoff/pending 2>/dev/null; then
      echo "note: verilator runs at $period_ns ns within 40 s of processor time this time; signoff/pending still lists bench_cpu_time"
    fi
    grep -h '^FIGURE' "$logs/verilator_test=workload.log" "$logs/verilator_test=bist.log" 2>/dev/null
  done
fi

# EVENT-DRIVEN SIMULATOR
if [[ " $simulators " == *" event "* ]]; then
  for period_ns in $periods; do
    logs=$(log_dir "$period_ns")
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      log="$logs/event_$name.log"
      # shellcheck disable=SC2086
      timeout 900 $SIM_CMD -f "$file_list" --top brassica_car_tb --seed "$seed" $run +period_ns=$period_ns $bench_seed > "$log" 2> "$log.stderr"
      judge "event-driven $period_ns ns $name" $? "$log"
    done
  done
fi

echo "$passes passed, $failures failed"
if [ $failures -ne 0 ]; then
  exit 1
fi
