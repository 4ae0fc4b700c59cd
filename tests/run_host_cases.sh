#!/usr/bin/env bash
set -u

# Directed tests of three host-side cases at the top's ports, in both simulators at both pixel
# periods: a second COMMIT while a bank is pending, a window write answered OKAY just before
# hresetn, and BIST_RESULT read through pix_rst_n after a failing BIST. The RTL must pass every
# run. Each bad copy puts back one cause of the faults, and must fail its own test with the named
# messages in every run.
: "${SIM_CMD:?SIM_CMD is not set; run through make}"
: "${PDK_ROOT:=/opt/pdk}"
export PDK_ROOT

root=$(cd "$(dirname "$0")/.." && pwd)
out="${HOST_CASES_OUT:-$root/build/host_cases}"
periods="${PERIODS:-12.5 10.0}"
cd "$root"
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s.%N)

tests=(pending_commit write_at_hresetn bist_result_at_pix_reset)

# The BIST test needs a stuck bit in SRAM 1, which the SRAM model injects.
test_args() {
  case $1 in
    bist_result_at_pix_reset) echo "+sram_fault=u_sram_l0_b1 +sram_fault_addr=98 +sram_fault_bit=14 +sram_fault_value=1" ;;
    *) echo "" ;;
  esac
}

# copy, patch in tests/cases, the test that the copy must fail
copies=(
  "rtl||"
  "pending_release|host_case_pending_release|pending_commit"
  "write_dropped|host_case_write_dropped|write_at_hresetn"
  "pass_unqualified|host_case_pass_unqualified|bist_result_at_pix_reset"
)

# Reports that a run of the test must print on its bad copy, one a line.
bad_messages() {
  case $1 in
    pending_commit)
      echo "case A: COMMIT of bank 0 while bank 1 is pending answered OKAY"
      echo "case A: second tile line 0 shows bank 0's picture"
      echo "case B: COMMIT of bank 1 while bank 0 is pending answered OKAY"
      echo "case B: second tile line 0 shows bank 1's picture"
      ;;
    write_at_hresetn)
      for offset in 1 5 10 15 19; do
        echo "hresetn $offset ns after the OKAY edge of the write: 0x0F30 reads c9174c00"
      done
      ;;
    bist_result_at_pix_reset)
      echo "BIST_RESULT read taken at the first hclk edge after pix_rst_n asserted .* returns 0000ff00"
      echo "BIST_RESULT read taken at the second hclk edge after pix_rst_n asserted .* returns 0000ff00"
      ;;
  esac
}

# A good run exits 0 with HOST CASES PASS as the last line of its own output and no failure
# report in either stream. The simulators' closing summaries start with "- ". A bad run must
# exit non-zero and print every named message.
judge() {
  local copy=$1 run=$2 test=$3 status=$4 log=$5 cpu=$6
  local last message missing=0
  if [ "$copy" = rtl ]; then
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "HOST CASES PASS" ] &&
       ! grep -q -e 'HOST CASES FAIL' -e '%Error' -e '^ERROR' -e 'FATAL' -e '%Fatal' -e 'Assertion failed' "$log" "$log.stderr"; then
      echo "PASS  $run $test on the RTL ($cpu s)"
    else
      echo "FAIL  $run $test on the RTL (exit $status, see $log)"
      grep -h -e 'ERROR' -e '%Error' -e 'FAIL' "$log" "$log.stderr" | head -n 5 | sed 's/^/      /'
    fi
    return
  fi
  while IFS= read -r message; do
    if ! grep -q -E "(ERROR|%Error).*$message" "$log" "$log.stderr"; then
      echo "      $run: no report matching \"$message\""
      missing=1
    fi
  done < <(bad_messages "$test")
  if [ "$status" -ne 0 ] && [ $missing -eq 0 ]; then
    echo "PASS  $run $test fails on $copy as it should ($cpu s):"
    bad_messages "$test" | while IFS= read -r message; do
      grep -h -m 1 -o -E "$message.*" "$log" "$log.stderr" | head -n 1 | sed 's/^/      /'
    done
  else
    echo "FAIL  $run $test on $copy did not fail with the named messages (exit $status, see $log)"
  fi
}

# Processor time of a command (user and system) in s, its exit status in the global status.
TIMEFORMAT='%3U %3S'
timed() {
  local times
  times=$( { time "$@" ; } 2>&1 )
  status=$?
  if [[ "$times" =~ ^([0-9.]+)\ ([0-9.]+)$ ]]; then
    cpu=$(printf '%.2f' "$(echo "${BASH_REMATCH[1]} + ${BASH_REMATCH[2]}" | bc)")
  else
    cpu="unknown"
  fi
}

# Each copy has its own RTL, testbench and Verilator build, and runs in a job of its own.
run_copy() {
  local copy=$1 patch=$2 own_test=$3
  local work="$out/$copy"
  local copy_tests test log args
  mkdir -p "$work/tests" "$work/logs"
  cp -r rtl tb "$work/"
  cp -r tests/host_cases "$work/tests/"
  if [ -n "$patch" ] && ! patch -s -t -N -d "$work" -p1 --no-backup-if-mismatch -i "$root/tests/cases/$patch.patch" > "$work/logs/patch.log" 2>&1; then
    echo "FAIL  $copy: tests/cases/$patch.patch does not apply to the RTL (see $work/logs/patch.log)"
    return
  fi
  if [ -n "$own_test" ]; then copy_tests=("$own_test"); else copy_tests=("${tests[@]}"); fi

  if ! (cd "$work" && verilator --binary --timing -j 2 -Wno-fatal --top-module host_cases_tb \
          -Mdir obj -o host_cases_tb -f tests/host_cases/host_cases_tb.f > logs/verilator_build.log 2>&1); then
    echo "FAIL  $copy: the Verilator build (see $work/logs/verilator_build.log)"
  else
    for period_ns in $periods; do
      for test in "${copy_tests[@]}"; do
        log="$work/logs/verilator_${test}_${period_ns}ns.log"
        args=$(test_args "$test")
        # shellcheck disable=SC2086
        timed bash -c "cd '$work' && timeout 120 obj/host_cases_tb +verilator+rand+reset+2 +verilator+seed+1 \
            +test=$test $args +period_ns=$period_ns > '$log' 2> '$log.stderr'"
        judge "$copy" "verilator $period_ns ns" "$test" "$status" "$log" "$cpu"
      done
    done
  fi

  # The event-driven simulator compiles the file list in each run.
  for period_ns in $periods; do
    for test in "${copy_tests[@]}"; do
      log="$work/logs/event_${test}_${period_ns}ns.log"
      args=$(test_args "$test")
      timed bash -c "cd '$work' && timeout 300 $SIM_CMD -f tests/host_cases/host_cases_tb.f --top host_cases_tb \
          --seed 1 +test=$test $args +period_ns=$period_ns > '$log' 2> '$log.stderr'"
      judge "$copy" "event-driven $period_ns ns" "$test" "$status" "$log" "$cpu"
    done
  done
}

pids=()
for entry in "${copies[@]}"; do
  IFS='|' read -r copy patch own_test <<< "$entry"
  run_copy "$copy" "$patch" "$own_test" > "$out/$copy.result" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

failures=0
for entry in "${copies[@]}"; do
  IFS='|' read -r copy patch own_test <<< "$entry"
  cat "$out/$copy.result"
  if [ ! -s "$out/$copy.result" ]; then
    echo "FAIL  $copy: no result"
    failures=$((failures + 1))
  fi
  failures=$((failures + $(grep -c '^FAIL' "$out/$copy.result")))
done

finish=$(date +%s.%N)
echo "host cases took $(printf '%.0f' "$(echo "$finish - $start" | bc)") s of wall time (processor time of each run in parentheses)"
if [ $failures -ne 0 ]; then
  echo "$failures host case checks failed"
  exit 1
fi
echo "every host case passed on the RTL, and each bad copy failed its own test"
