#!/usr/bin/env bash
set -u

# The BIST controller keeps one copy of its active flag for each collar. A proof holds every copy
# equal to the first from reset on, so the copies act as the single flag of release 1.3. A copy
# whose last collar's flag is not cleared (tests/cases/bist_active_copy_kept.patch) must fail it.
root=$(cd "$(dirname "$0")/.." && pwd)
out="${BIST_COPIES_OUT:-$root/build/bist_copies}"
cd "$root"
rm -rf "$out"
mkdir -p "$out"
failures=0

prepare() {
  local name=$1 patch=$2
  local work="$out/$name"
  mkdir -p "$work"
  cp -r rtl "$work/"
  cp tests/bist/active_copies.sby tests/bist/active_copies_props.sv "$work/"
  if [ -n "$patch" ] && ! patch -s -t -d "$work" -p1 --no-backup-if-mismatch -i "$root/tests/cases/$patch.patch"; then
    echo "FAIL  $name: the patch does not apply"
    return 1
  fi
}

prepare good "" || exit 1
prepare bad bist_active_copy_kept || exit 1

(cd "$out/good" && timeout 300 sby -f active_copies.sby > proof.log 2>&1)
status=$?
if [ $status -eq 0 ] && [ "$(grep -c 'DONE (PASS, rc=0)' "$out/good/proof.log")" -eq 2 ]; then
  echo "PASS  proof that the active flag's copies stay equal, cover reached"
else
  echo "FAIL  proof of the copies (exit $status, see $out/good/proof.log)"
  failures=$((failures + 1))
fi

(cd "$out/bad" && timeout 300 sby -f active_copies.sby prove > proof.log 2>&1)
status=$?
if [ $status -ne 0 ] && grep -q 'Assert failed in active_copies_props: copies_equal$' "$out/bad/proof.log"; then
  echo "PASS  proof fails on the bad copy as it should"
else
  echo "FAIL  proof on the bad copy (exit $status, no failure of copies_equal, see $out/bad/proof.log)"
  failures=$((failures + 1))
fi

exit $((failures > 0))
