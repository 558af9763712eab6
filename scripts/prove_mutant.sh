#!/bin/bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/.." && pwd)"
work="${PROVE_BUILD:-$root/build/prove_mutant}"
fault="${1:-${PROVE_FAULT:-requested_reset}}"
limit=1200

fail() {
  echo "prove_mutant: FAIL ($1)"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
command -v timeout > /dev/null || fail "timeout not found"

# WORK FOLDER
mkdir -p "$(dirname "$work")"
(cd "$root/tests/cases" && sby --setup -f -d "$work" requested_reset.sby) > /dev/null || fail "sby setup failed"

# FAULTY COPY
case "$fault" in
  requested_reset) edit="/if (!rst_n) begin/,/end/ s/requested <= 1'b0;/requested <= 1'b1;/" ;;
  busy_reset)      edit="/if (!rst_n) begin/,/end/ s/busy <= 1'b0;/busy <= 1'b1;/" ;;
  *)               fail "unknown fault $fault" ;;
esac
original="$work/src/slice_cfg.v"
sed -e "$edit" -e 's/^module slice_cfg /module slice_cfg_fault /' "$original" > "$work/src/slice_cfg_fault.v"

# The fault must change exactly one line besides the module name.
changed="$(diff "$original" "$work/src/slice_cfg_fault.v" | grep -c '^>')"
[ "$changed" -eq 2 ] || fail "fault $fault did not apply cleanly"

# PROOF
timeout "$limit" sby "$work" > "$work/prove.log" 2>&1
status=$?
grep -E 'summary: engine|DONE' "$work/prove.log"
[ "$status" -ne 124 ] || fail "no result after $limit s"
grep -q 'DONE (PASS, rc=0)' "$work/prove.log" || fail "fault $fault is observable or unproved, see $work/prove.log"
echo "prove_mutant: PASS (fault $fault is not observable)"
