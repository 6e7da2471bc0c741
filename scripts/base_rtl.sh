#!/usr/bin/env bash
# ------------------------------------------------------------------
# base_rtl.sh    Release 1.2 RTL rebuilt from rtl/ and checked
# ------------------------------------------------------------------

# Usage: scripts/base_rtl.sh [DIR]   (default build/base)
# Writes DIR/rtl/ and DIR/design.json, whose files are release 1.2's
# RTL: rtl/ with base/rtl_1_2.patch applied, every file then held to
# its SHA-256 in base/rtl_1_2.sha256.

set -u
cd "$(dirname "$0")/.."

base_dir="${1:-build/base}"
manifest=base/rtl_1_2.sha256
patch_file=base/rtl_1_2.patch

fail() {
  echo "FAIL  $*"
  echo "BASE RTL FAIL"
  exit 1
}

for tool in patch sha256sum python3; do
  command -v "$tool" > /dev/null || fail "$tool is missing"
done
[[ -s "$manifest" ]] || fail "$manifest is missing"
[[ -s "$patch_file" ]] || fail "$patch_file is missing"

# ------------------------------------------------------------------
# Copy and patch
# ------------------------------------------------------------------

work="$base_dir/work"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
cp -r rtl "$work/" || fail "cannot copy rtl"
patch -p1 -s -N --no-backup-if-mismatch -d "$work" < "$patch_file" || fail "$patch_file does not apply to rtl/"

# ------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------

# Every file of release 1.2 must come out with its released content, so
# an edit of rtl/ that the patch does not undo stops the base build.
(cd "$work" && sha256sum --check --strict --quiet "$OLDPWD/$manifest") || fail "rtl/ no longer gives release 1.2's RTL"

# Only changed files are written, so their dates move only on new content.
mkdir -p "$base_dir/rtl"
while read -r sum file; do
  if ! cmp -s "$work/$file" "$base_dir/$file"; then
    cp "$work/$file" "$base_dir/$file" || fail "cannot write $base_dir/$file"
  fi
done < "$manifest"
rm -rf "$work"

# ------------------------------------------------------------------
# Design file
# ------------------------------------------------------------------

python3 - "$manifest" "$base_dir" <<'PYTHON' || fail "design file"
import json
import sys

manifest, base_dir = sys.argv[1:3]
design = json.load(open("design.json"))
design["files"] = [f"{base_dir}/{line.split()[1]}" for line in open(manifest) if line.strip()]
text = json.dumps(design, indent=2) + "\n"
path = f"{base_dir}/design.json"
try:
    old = open(path).read()
except FileNotFoundError:
    old = None
if old != text:
    open(path, "w").write(text)
print(f"{len(design['files'])} files of release 1.2 in {path}")
PYTHON

echo "BASE RTL PASS"
