#!/bin/bash
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
patch_file="$root/eco/predictive_retirement.patch"
if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh FOLDER" >&2
  exit 2
fi
mkdir -p "$1"
out="$(cd "$1" && pwd)"
if [ "$out" = "$root" ]; then
  echo "eco/apply.sh: FAIL, the folder is the repository itself" >&2
  exit 2
fi

# COPY AND PATCH
# The patched tree is made in a scratch folder and then copied over the
# target file by file, where the content differs, so that an unchanged file
# keeps its date and the flow does not redo synthesis.
work="$(mktemp -d "$out/.apply.XXXXXX")"
trap 'rm -rf "$work"' EXIT
cp -r "$root/rtl" "$root/tb" "$root/model" "$work/"
rm -rf "$work/model/__pycache__"

# No fuzz is allowed, and the dry run keeps a patch that fails part-way from
# leaving a mixed tree.
options=(-d "$work" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch)
if ! patch "${options[@]}" --dry-run < "$patch_file" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log" >&2
  echo "eco/apply.sh: FAIL, $patch_file does not apply to this tree" >&2
  exit 1
fi
if ! patch "${options[@]}" < "$patch_file" > "$out/patch.log" 2>&1 || find "$work" -name '*.rej' | grep -q .; then
  cat "$out/patch.log" >&2
  echo "eco/apply.sh: FAIL, the patch left rejects" >&2
  exit 1
fi

# BENCH
# The final cases join the bench: the hooks in the bench and the case file
# beside it.
if ! patch "${options[@]}" < "$root/eco/tb_final_hooks.diff" >> "$out/patch.log" 2>&1 || find "$work" -name '*.rej' | grep -q .; then
  cat "$out/patch.log" >&2
  echo "eco/apply.sh: FAIL, the bench hooks do not apply" >&2
  exit 1
fi
cp "$root/eco/tb_final_cases.svh" "$work/tb/"

# SYNC
for dir in rtl tb model; do
  if [ -d "$out/$dir" ]; then
    (cd "$out/$dir" && find . -type f) | while read -r file; do
      [ -e "$work/$dir/$file" ] || rm -f "$out/$dir/$file"
    done
  fi
  (cd "$work/$dir" && find . -type f) | while read -r file; do
    if ! cmp -s "$work/$dir/$file" "$out/$dir/$file"; then
      mkdir -p "$(dirname "$out/$dir/$file")"
      cp "$work/$dir/$file" "$out/$dir/$file"
    fi
  done
done
echo "final revision in $out"
