#!/bin/bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/.." && pwd)"
build="${XCHECK_BUILD:-$root/build/reset_xcheck}"
limit=120
mkdir -p "$build"

fail() {
  echo "reset_xcheck: FAIL ($1)"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

design="${XCHECK_DESIGN:-designs/sabugal_tag.json}"
rtl="$(cd "$root" && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")" \
  || fail "cannot read the file list in $design"

sources=()
for file in $rtl; do
  sources+=("$root/$file")
done
sources+=("$root/tb/icg_model.v" "$root/tb/sram_models.v" "$root/tb/reset_xcheck_tb.v")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# COMPILE
# The top takes Icarus about 15 s to elaborate, so an image newer than every
# source is reused.
image="$build/reset_xcheck.vvp"
stale=0
for file in "${sources[@]}" "$0"; do
  [ "$file" -nt "$image" ] && stale=1
done
if [ "$stale" -eq 1 ]; then
  rm -f "$image"
  iverilog -g2012 -s reset_xcheck_tb -o "$image" "${sources[@]}" > "$build/compile.log" 2>&1 || {
    cat "$build/compile.log"
    fail "compile error, see $build/compile.log"
  }
fi

# SIMULATE
# Arguments are passed to the simulation as plusargs (+skip_reset,
# +sram_drop_write=N, +sram_or_writes).
log="$build/reset_xcheck.log"
timeout "$limit" vvp -n "$image" "$@" > "$log" 2>&1
status=$?
grep -E '^(reset_xcheck|FATAL|ERROR)' "$log"

[ "$status" -ne 124 ] || fail "no end after $limit s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $log"
grep -q '^reset_xcheck: PASS' "$log" || fail "no pass line in $log"
