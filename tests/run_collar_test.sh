#!/usr/bin/env bash
set -u

# The collar's SRAM clock gates are checked by a proof and by the directed collar test in both
# simulators. The collar must pass all of them, and a copy whose gates follow the chip select alone
# (tests/cases/collar_gate_select_only.patch) must fail each with the named messages.
: "${SIM_CMD:?SIM_CMD is not set; run through make}"
: "${PDK_ROOT:=/opt/pdk}"
export PDK_ROOT

root=$(cd "$(dirname "$0")/.." && pwd)
out="${COLLAR_TEST_OUT:-$root/build/collar_test}"
periods="${PERIODS:-12.5 10.0}"
cell_models="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
cd "$root"
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s.%N)
failures=0

fail() {
  echo "FAIL  $1"
  failures=$((failures + 1))
}

# CASES
# Each case is a folder with its own copy of the RTL, the SRAM model and the test.
prepare() {
  local name=$1 patch=$2
  local work="$out/$name"
  mkdir -p "$work/tests" "$work/logs"
  cp -r rtl tb "$work/"
  cp -r tests/collar "$work/tests/"
  if [ -n "$patch" ] && ! patch -s -t -d "$work" -p1 --no-backup-if-mismatch -i "$root/tests/cases/$patch.patch"; then
    echo "FAIL  $name: the patch does not apply"
    return 1
  fi
  # The proof reads the kit's cell models in place.
  cp tests/collar/collar_gating.sby tests/collar/collar_gating_props.sv tests/collar/kit_latch.v "$work/"
  [ -f "$cell_models" ] || { echo "FAIL  $name: $cell_models is missing"; return 1; }
  ln -s "$cell_models" "$work/kit_cells.v"
}

prepare good "" || failures=$((failures + 1))
prepare bad collar_gate_select_only || failures=$((failures + 1))
[ $failures -eq 0 ] || exit 1

# PROOF
# The collar must be proven and its covers reached. The bad copy must fail both closing-edge
# assertions.
prove() {
  local name=$1 tasks=$2
  (cd "$out/$name" && timeout 300 sby -j 2 -f collar_gating.sby $tasks > logs/proof.log 2>&1)
}

prove good "prove cover"
status=$?
if [ $status -eq 0 ] && [ "$(grep -c 'DONE (PASS, rc=0)' "$out/good/logs/proof.log")" -eq 2 ]; then
  echo "PASS  proof of the closing edges on the collar, covers reached"
else
  fail "proof on the collar (exit $status, see $out/good/logs/proof.log)"
  grep -e 'Assert failed' -e 'ERROR' -e 'Unreached' "$out/good/logs/proof.log" | head -n 5 | sed 's/^/      /'
fi

prove bad prove
status=$?
missing=""
for property in port0_closing_edge port1_closing_edge; do
  grep -q "Assert failed in collar_gating_props: $property\$" "$out/bad/logs/proof.log" || missing="$missing $property"
done
if [ $status -ne 0 ] && [ -z "$missing" ]; then
  echo "PASS  proof fails on the bad copy as it should:"
  grep 'Assert failed in collar_gating_props: port[01]_closing_edge$' "$out/bad/logs/proof.log" | sed 's/^.*  Assert/      Assert/'
else
  fail "proof on the bad copy (exit $status, no failure of$missing, see $out/bad/logs/proof.log)"
fi

# SIMULATION
# A good run exits 0 with COLLAR TEST PASS as the last line of its own output and no failure
# report in either stream. A bad run must exit non-zero and report the open rows of the three
# cases (the host writes the row that the loader read last, the loader reads the row that the host
# wrote last, and a read on both ports followed by a port 0 write on pix_clk) and a missing
# closing edge on each port.
bad_messages=(
  "port 0 writes row 23, which port 1 holds open"
  "port 1 reads row 40, which port 0 holds open for a write"
  "port 0 writes row 16, which port 1 holds open"
  "port 0 clock edge after a selected edge did not reach the macro"
  "port 1 clock edge after a selected edge did not reach the macro"
)

judge() {
  local name=$1 run=$2 status=$3 log=$4
  local last message missing=0
  if [ "$name" = good ]; then
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "COLLAR TEST PASS" ] &&
       ! grep -q -e 'COLLAR TEST FAIL' -e '%Error' -e '^ERROR' -e '^FATAL' -e 'Assertion failed' "$log" "$log.stderr"; then
      echo "PASS  $run on the collar"
      grep -h '^port [01]:' "$log" | sed 's/^/      /'
    else
      fail "$run on the collar (exit $status, see $log)"
      grep -h -e 'ERROR' -e '%Error' -e 'FAIL' "$log" "$log.stderr" | head -n 5 | sed 's/^/      /'
    fi
    return
  fi
  for message in "${bad_messages[@]}"; do
    if ! grep -q -E "(ERROR|%Error).*$message" "$log" "$log.stderr"; then
      echo "      no report matching \"$message\""
      missing=1
    fi
  done
  if [ "$status" -ne 0 ] && [ $missing -eq 0 ]; then
    echo "PASS  $run fails on the bad copy as it should:"
    for message in "${bad_messages[@]}"; do
      grep -h -m 1 -o -E "$message.*" "$log" "$log.stderr" | head -n 1 | sed 's/^/      /'
    done
  else
    fail "$run on the bad copy did not report the open rows (exit $status, see $log)"
  fi
}

for name in good bad; do
  work="$out/$name"
  if ! (cd "$work" && verilator --binary --timing -j 2 -Wno-fatal --top-module collar_tb \
          -Mdir obj -o collar_tb -f tests/collar/collar_tb.f > logs/verilator_build.log 2>&1); then
    fail "$name: the Verilator build of the collar test (see $work/logs/verilator_build.log)"
  else
    for period_ns in $periods; do
      log="$work/logs/verilator_${period_ns}ns.log"
      (cd "$work" && timeout 60 obj/collar_tb +verilator+rand+reset+2 +verilator+seed+1 \
          +verilator+error+limit+1000 +period_ns="$period_ns" > "$log" 2> "$log.stderr")
      judge "$name" "verilator $period_ns ns" $? "$log"
    done
  fi
  for period_ns in $periods; do
    log="$work/logs/event_${period_ns}ns.log"
    # shellcheck disable=SC2086
    (cd "$work" && timeout 120 $SIM_CMD -f tests/collar/collar_tb.f --top collar_tb --seed 1 \
        +period_ns="$period_ns" > "$log" 2> "$log.stderr")
    judge "$name" "event-driven $period_ns ns" $? "$log"
  done
done

finish=$(date +%s.%N)
echo "collar test took $(echo "$finish - $start" | bc) s"
if [ $failures -ne 0 ]; then
  echo "$failures collar checks failed"
  exit 1
fi
echo "every collar check passed, and the bad copy failed each of them"
