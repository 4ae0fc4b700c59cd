#!/usr/bin/env bash
set -u

# The event-driven simulator's command comes from the tool mapping (make bench-brassica_car).
: "${SIM_CMD:?SIM_CMD is not set; run through make}"
: "${PDK_ROOT:=/opt/pdk}"
export PDK_ROOT

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/top_tb"
cd "$root"

# With NETLISTS set (the top's netlist, then the partition's), the runs go to those netlists in
# the event-driven simulator only, with the kit's cell models. Sign-off's gate simulation runs
# them in Verilator.
file_list=tb/brassica_car_tb.f
if [ -n "${NETLISTS:-}" ]; then
  out="$root/build/top_tb_netlist"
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
mkdir -p "$out/logs"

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
period="+period_ns=12.5"
seed="${SEED:-1}"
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

# VERILATOR
if [ -n "${NETLISTS:-}" ]; then
  :
elif ! verilator --binary --timing -j 2 -Wno-fatal --top-module brassica_car_tb \
  -Mdir "$out/obj" -o brassica_car_tb -f tb/brassica_car_tb.f > "$out/logs/build.log" 2>&1; then
  echo "FAIL  verilator build of the bench (see $out/logs/build.log)"
  failures=$((failures + 1))
else
  start=$(date +%s.%N)
  for run in "${runs[@]}"; do
    name=$(run_name "$run")
    log="$out/logs/verilator_$name.log"
    # shellcheck disable=SC2086
    # random start state, as in sign-off
    timeout 120 "$out/obj/brassica_car_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" $run $period > "$log" 2> "$log.stderr"
    judge "verilator $name" $? "$log"
  done
  finish=$(date +%s.%N)
  elapsed=$(echo "$finish - $start" | bc)
  echo "verilator runs took $elapsed s together (limit 40 s)"
  if [ "$(echo "$elapsed > 40" | bc)" -eq 1 ]; then
    echo "FAIL  verilator runs over 40 s"
    failures=$((failures + 1))
  fi
  grep -h '^FIGURE' "$out/logs/verilator_test=workload.log" "$out/logs/verilator_test=bist.log" 2>/dev/null
fi

# EVENT-DRIVEN SIMULATOR
for run in "${runs[@]}"; do
  name=$(run_name "$run")
  log="$out/logs/event_$name.log"
  # shellcheck disable=SC2086
  timeout 900 $SIM_CMD -f "$file_list" --top brassica_car_tb --seed "$seed" $run $period > "$log" 2> "$log.stderr"
  judge "event-driven $name" $? "$log"
done

echo "$passes passed, $failures failed"
if [ $failures -ne 0 ]; then
  exit 1
fi
