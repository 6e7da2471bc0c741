#!/usr/bin/env bash
# ------------------------------------------------------------------
# eco_rtl.sh    Patched RTL copy, directed test and resynthesis
# ------------------------------------------------------------------

# Usage: scripts/eco_rtl.sh [all | test [NETLIST] | unpatched]
#   all        copy, patch, directed test on the patched RTL, resynthesis
#   test       directed test on the patched RTL, or on NETLIST
#   unpatched  directed test on the frozen RTL, which must fail
# The ECO is eco/$ECO_NAME (default bist_fail_irq). The copy, the
# netlist and the runs go to $ECO_DIR (default build/eco).

set -u
cd "$(dirname "$0")/.."
source scripts/sim_cells.sh

mode="${1:-all}"
netlist="${2:-}"
eco_name="${ECO_NAME:-bist_fail_irq}"
eco_dir="${ECO_DIR:-build/eco}"
source_dir="$eco_dir/src"
bench="eco/${eco_name}_tb.sv"
started=$SECONDS

fail() {
  echo "FAIL  $*"
  echo "ECO RTL FAIL"
  exit 1
}

require_tools iverilog vvp patch python3 timeout yosys || fail "tools missing"
require_kit_models || fail "kit models missing"
[[ -f "eco/$eco_name.patch" ]] || fail "patch eco/$eco_name.patch is missing"
[[ -f "$bench" ]] || fail "bench $bench is missing"
mkdir -p "$eco_dir" || fail "cannot create $eco_dir"
eco_dir=$(cd "$eco_dir" && pwd)
source_dir="$eco_dir/src"

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# The frozen sources stay as they are, so make still rebuilds the
# release database from them. The documents are patched alongside to
# prove that their patch applies too.
make_copy() {
  rm -rf "$source_dir"
  mkdir -p "$source_dir/flow" || return 1
  cp -r rtl tb tests doc design.json "$source_dir/" || return 1
  cp flow/synth.tcl "$source_dir/flow/" || return 1

  local patch_file
  for patch_file in "eco/$eco_name.patch" "eco/${eco_name}_doc.patch"; do
    [[ -f "$patch_file" ]] || continue
    if ! patch -p1 -s -N --no-backup-if-mismatch -d "$source_dir" < "$patch_file"; then
      echo "FAIL  $patch_file does not apply"
      return 1
    fi
    echo "applied $patch_file"
  done

  # The rehearsal's sign-off configuration reads the patched design
  # from $eco_dir/design.json, whose paths lead into the copy from the
  # project's root.
  python3 - "$source_dir" "$eco_dir/design.json" <<'EOF' || return 1
import json, os, sys
source, out = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(source, os.getcwd())
design = json.load(open(os.path.join(source, "design.json")))
def moved(paths):
    return [os.path.join(prefix, path) for path in paths]
for key in ("files", "inc"):
    design[key] = moved(design.get(key, []))
if "spec" in design:
    design["spec"] = moved([design["spec"]])[0]
for key in ("files", "inc", "data"):
    if key in design.get("bench", {}):
        design["bench"][key] = moved(design["bench"][key])
missing = [path for path in design["files"] if not os.path.isfile(path)]
if missing:
    sys.exit("FAIL  patched design.json lists missing files: %s" % missing)
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("wrote %s" % out)
EOF
}

# ------------------------------------------------------------------
# Directed test
# ------------------------------------------------------------------

# run_test LABEL ROOT [NETLIST]: the bench on the RTL of ROOT's
# design.json, or on NETLIST. Prints the bench's verdict and returns 0
# only when it passed.
run_test() {
  local label="$1"
  local root="$2"
  local netlist_file="${3:-}"
  local run_dir="$eco_dir/test_$label"
  local sources=("$bench")
  local defines=(-DFUNCTIONAL)

  rm -rf "$run_dir"
  mkdir -p "$run_dir" || return 2

  if [[ -n "$netlist_file" ]]; then
    [[ -f "$netlist_file" ]] || { echo "FAIL  netlist $netlist_file is missing"; return 2; }
    write_delayed_cells "$run_dir/sg13g2_stdcell_delayed.v" || return 2
    sources+=("$netlist_file" "$run_dir/sg13g2_stdcell_delayed.v")
    defines+=(-DNETLIST)
    local port_define
    port_define=$(netlist_port_define "$netlist_file")
    [[ -n "$port_define" ]] && defines+=("$port_define")
  else
    local rtl_files
    mapfile -t rtl_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
      "$root/design.json") || return 2
    (( ${#rtl_files[@]} > 0 )) || { echo "FAIL  $root/design.json lists no files"; return 2; }
    sources+=("${rtl_files[@]/#/$root/}" "$cell_model")
  fi
  sources+=("$primitive_model" "$pad_model" "${sram_models[@]}")

  # The kit's specify blocks draw one "sorry: ifnone" each, so those
  # lines are left out of the excerpt.
  if ! iverilog -g2012 -o "$run_dir/bench.vvp" -s "${eco_name}_tb" \
       "${defines[@]}" "${sources[@]}" > "$run_dir/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$run_dir/compile.log" | head -20
    echo "FAIL  compile, see $run_dir/compile.log"
    return 2
  fi

  timeout 3600 vvp -n "$run_dir/bench.vvp" > "$run_dir/run.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$run_dir/run.log"

  local verdict
  verdict=$(grep '^ECO TEST ' "$run_dir/run.log" | tail -n 1)
  local failed
  failed=$(grep -c '^FAIL ' "$run_dir/run.log")
  echo "$label: ${verdict:-no verdict} (exit $status, $run_dir/run.log)"
  if (( status != 0 )) || [[ "$verdict" != "ECO TEST PASS"* ]] || (( failed > 0 )); then
    return 1
  fi
  return 0
}

# ------------------------------------------------------------------
# Resynthesis
# ------------------------------------------------------------------

# synth.tcl finds its root from its own path, so the copy's script
# reads the copy's design.json and RTL.
resynthesize() {
  if ! (cd "$source_dir" && BUILD_DIR="$eco_dir" yosys -q -l "$eco_dir/1_synth.log" -c flow/synth.tcl); then
    echo "FAIL  synthesis, see $eco_dir/1_synth.log"
    return 1
  fi
  [[ -s "$eco_dir/1_synth.v" ]] || { echo "FAIL  no $eco_dir/1_synth.v"; return 1; }
  cat "$eco_dir/1_synth_cells.txt"
}

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

case "$mode" in
  all)
    make_copy || fail "patched copy"
    run_test rtl "$source_dir" || fail "directed test on the patched RTL"
    resynthesize || fail "resynthesis"
    ;;
  test)
    if [[ -n "$netlist" ]]; then
      run_test "$(basename "$netlist" .v)" "" "$netlist" || fail "directed test on $netlist"
    else
      make_copy || fail "patched copy"
      run_test rtl "$source_dir" || fail "directed test on the patched RTL"
    fi
    ;;
  unpatched)
    # The frozen RTL lacks the change, so the bench must compile, run
    # and report failures.
    run_test frozen "."
    status=$?
    (( status == 1 )) || fail "the directed test did not fail on the frozen RTL (status $status)"
    echo "the directed test fails on the frozen RTL, as it must"
    ;;
  *)
    fail "unknown mode $mode"
    ;;
esac

echo "ECO RTL PASS ($mode, $(( SECONDS - started )) s)"
