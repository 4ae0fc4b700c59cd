#!/usr/bin/env bash
set -u

# Each case plants one fault in a copy of the RTL, or of the bench itself. The named run of the top
# bench must fail on it at the given pixel period with the named message, which shows that the
# bench sees that fault.
: "${PDK_ROOT:=/opt/pdk}"
export PDK_ROOT

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/top_tb_cases"
cd "$root"
rm -rf "$out"
mkdir -p "$out"

# patch name, run, pixel period in ns, message that the failing run must print
cases=(
  "event_mask_config_busy|resets_pix|12.5|FLAGS [0-9a-f]* after strobe case"
  "event_mask_no_pixel_reset|resets_pix|12.5|FLAGS [0-9a-f]* after"
  "event_mask_no_refill|resets_pix|12.5|FLAGS [0-9a-f]* after"
  "flags_clear_wins|resets_pix|12.5|a W1C write acting in the cycle of an event cleared its flag"
  "bist_port1_in_writes|bist|12.5|port 1 reads address [0-9]* while port 0 writes it"
  "bench_tile_started_by_host_poll|workload|10.0|render of line 0 is late"
  "bench_w1c_search_any_phase|resets_pix|11.25|a W1C write acting in the cycle of an event"
)

run_case() {
  local name=$1 test=$2 period_ns=$3 message=$4
  local work="$out/$name"
  mkdir -p "$work"
  cp -r rtl tb "$work/"
  if ! patch -s -t -d "$work" -p1 --no-backup-if-mismatch -i "$root/tests/cases/$name.patch"; then
    echo "FAIL  $name: the patch does not apply"
    return 1
  fi
  if ! (cd "$work" && verilator --binary --timing -j 2 -Wno-fatal --top-module brassica_car_tb \
          -Mdir obj -o brassica_car_tb -f tb/brassica_car_tb.f > build.log 2>&1); then
    echo "FAIL  $name: the bench does not build (see $work/build.log)"
    return 1
  fi
  (cd "$work" && timeout 120 obj/brassica_car_tb +verilator+rand+reset+2 +verilator+seed+1 \
      +test="$test" +period_ns="$period_ns" > run.log 2>&1)
  # the bench reports ERROR, Verilator's assertions %Error
  if grep -q -E "(ERROR|%Error):.*$message" "$work/run.log"; then
    echo "PASS  $name fails the $test run at $period_ns ns as it should: $(grep -m 1 -E "(ERROR|%Error):.*$message" "$work/run.log")"
    return 0
  fi
  echo "FAIL  $name: the bench did not report the planted fault (see $work/run.log)"
  grep -e '^ERROR' -e '^BENCH' "$work/run.log" | head -n 3 | sed 's/^/      /'
  return 1
}

pids=()
for entry in "${cases[@]}"; do
  IFS='|' read -r name test period_ns message <<< "$entry"
  run_case "$name" "$test" "$period_ns" "$message" > "$out/$name.result" 2>&1 &
  pids+=($!)
done
failures=0
for pid in "${pids[@]}"; do
  wait "$pid" || failures=$((failures + 1))
done
cat "$out"/*.result
if [ $failures -ne 0 ]; then
  echo "$failures of ${#cases[@]} planted faults were not caught"
  exit 1
fi
echo "all ${#cases[@]} planted faults were caught"
