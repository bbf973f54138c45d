#!/bin/bash
# Patched copy of the release sources
# Usage: eco/apply.sh PATCH DIR
# Copies rtl/ and tb/ into DIR and applies PATCH there. The copy is remade only when the patch,
# a source or this script changes in content. Prints "ok" on success, else the reason.
cd "$(dirname "$0")/.."
patch_file=$1
dir=$2

# Hash what the copy is made from
[ -f "$patch_file" ] || { echo "eco: missing $patch_file"; exit 1; }
mkdir -p "$dir"
hash=$(sha256sum "$patch_file" "$0" $(find rtl tb -type f | sort) | sha256sum | cut -d' ' -f1)
if [ -f "$dir/applied" ] && [ "$(cat "$dir/applied")" = "$hash" ]; then
  echo ok
  exit 0
fi

# Copy the sources and apply the patch
rm -rf "$dir/rtl" "$dir/tb" "$dir/applied"
cp -r rtl tb "$dir/"
if ! patch -p1 -s -f --no-backup-if-mismatch -d "$dir" < "$patch_file" > "$dir/patch.log" 2>&1; then
  echo "eco: $patch_file does not apply to rtl/ and tb/, see $dir/patch.log"
  exit 1
fi
echo "$hash" > "$dir/applied"
echo ok
