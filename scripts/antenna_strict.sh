#!/usr/bin/env bash
# ------------------------------------------------------------------
# antenna_strict.sh    Antenna ratios of a GDS, diodes counted where joined
# ------------------------------------------------------------------

# Usage: scripts/antenna_strict.sh GDS TOP OUT_DIR
# Runs the kit's antenna deck on the whole GDS, the memories' own metal
# and gates included, with two changes made in a copy under OUT_DIR:
# a diode counts for a layer only where the metal up to that layer
# joins it to the gate, and every ratio is held to the limit without a
# diode (Ant.b, 200). The kit's deck counts a diode that only a higher
# metal joins, which passes a gate whose lower metal the diode cannot
# yet protect. Every marker fails the check. ANTENNA_THREADS (default
# 4) sets KLayout's threads.

set -u

gds="${1:-}"
top="${2:-}"
out_dir="${3:-}"
threads="${ANTENNA_THREADS:-4}"

fail() {
  echo "FAIL  $*"
  echo "ANTENNA STRICT FAIL"
  exit 1
}

[[ -n "$gds" && -n "$top" && -n "$out_dir" ]] || fail "usage: antenna_strict.sh GDS TOP OUT_DIR"
[[ -f "$gds" ]] || fail "GDS '$gds' is missing"
gds=$(realpath "$gds")
out_dir=$(realpath -m "$out_dir")
cd "$(dirname "$0")/.."
for tool in klayout python3 sed; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
deck_dir="${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[[ -f "$deck_dir/antenna.drc" ]] || fail "the kit's antenna deck is missing under '$deck_dir'"

rm -rf "$out_dir"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# ------------------------------------------------------------------
# The stricter copy of the deck
# ------------------------------------------------------------------

# 1. the diode flag of a net is always 0, so every ratio meets Ant.b;
# 2. each layer's evaluation also takes the diode layer;
# 3. a layer adds nothing to the ratio of a net that reaches a diode of
#    over 0.16 um2 through the layers joined so far.
# The rule files that the deck reads stay where the kit keeps them.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out_dir/strict.drc" || fail "cannot write the deck's copy"

# Each edit must have taken exactly once, so a new version of the
# kit's deck cannot slip through unchanged.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$edit" "$out_dir/strict.drc")
  [[ "$count" == 1 ]] || fail "the deck's copy holds '$edit' $count times, not once"
done

# ------------------------------------------------------------------
# Run and markers
# ------------------------------------------------------------------

started=$SECONDS
klayout -b -r "$out_dir/strict.drc" \
  -rd input="$gds" -rd topcell="$top" -rd report="$out_dir/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out_dir/deck.log" \
  > "$out_dir/klayout.log" 2>&1 || fail "KLayout stopped, see $out_dir/klayout.log"
echo "deck ran in $((SECONDS - started)) s on $gds, cell $top"

python3 scripts/lyrdb_check.py "$out_dir/antenna.lyrdb" --top "$top" \
  --require Ant.a --require Ant.c --require Ant.b_TopMetal2 --require Ant.f_TopVia2 --require Ant.g \
  || fail "markers or an unread report in $out_dir/antenna.lyrdb"
echo "ANTENNA STRICT PASS"
