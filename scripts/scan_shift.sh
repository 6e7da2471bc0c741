#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh    Icarus shift run through every scan chain
# ------------------------------------------------------------------

# Usage: scripts/scan_shift.sh NETLIST CHAIN_ORDER
# CHAIN_ORDER is the chain hand-off written by flow/chain_order.tcl. Its
# comment lines name the netlist with its SHA-256, and its header names
# at least the columns chain, position, instance and inverted (position
# 0 is the first bit out). Output goes to $CHECK_DIR (default
# build/checks).

set -u
cd "$(dirname "$0")/.."
source scripts/sim_cells.sh

netlist="${1:-}"
order_file="${2:-}"
check_dir="${CHECK_DIR:-build/checks}"
started=$SECONDS

fail() {
  echo "FAIL  $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

require_tools iverilog vvp python3 timeout || fail "tools missing"
require_kit_models || fail "kit models missing"
[[ -n "$netlist" && -f "$netlist" ]] || fail "netlist '$netlist' is missing"
[[ -n "$order_file" && -f "$order_file" ]] || fail "chain order '$order_file' is missing"

run_dir="$check_dir/scan_shift_$(basename "$netlist" .v)"
rm -rf "$run_dir"
mkdir -p "$run_dir" || fail "cannot create $run_dir"

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Reads the order, checks it against the netlist and writes the chain
# lengths, the CONTROL flop positions, the Q pin of every listed flop and
# each position's inversion to scan_out for the bench.
python3 - "$order_file" "$netlist" "$run_dir/scan_shift_setup.svh" > "$run_dir/order.log" 2>&1 <<'PYTHON'
import hashlib
import re
import sys

order_file, netlist, output = sys.argv[1:4]
chains = 4
failed = False


def result(passed, item, detail):
    global failed
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
    failed |= not passed


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# order file
header = None
rows = []
named_netlist = None
for line in open(order_file):
    if line.startswith("#"):
        fields = line[1:].split()
        if len(fields) == 4 and fields[0] == "netlist" and fields[2] == "sha256":
            named_netlist = fields[3]
        continue
    if not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if header is None:
        header = [field.strip().lower() for field in fields]
        continue
    rows.append(fields)

digest = hashlib.sha256(open(netlist, "rb").read()).hexdigest()
result(named_netlist == digest, "order_source",
       f"written with this netlist (sha256 {digest[:16]})" if named_netlist == digest
       else f"order names netlist sha256 {named_netlist or 'none'}, simulated netlist has {digest}")

columns = {}
for name in ("chain", "position", "instance", "inverted"):
    if header is None or name not in header:
        result(False, "order_file", f"no column '{name}' in the header of {order_file}")
        sys.exit(1)
    columns[name] = header.index(name)

members = {chain: {} for chain in range(chains)}
inverted = {chain: {} for chain in range(chains)}
for fields in rows:
    try:
        chain = int(fields[columns["chain"]])
        position = int(fields[columns["position"]])
        instance = plain(fields[columns["instance"]].strip())
        inversion = {"no": 0, "yes": 1}[fields[columns["inverted"]].strip()]
    except (IndexError, ValueError, KeyError):
        result(False, "order_file", f"unreadable row: {fields}")
        sys.exit(1)
    if chain not in members:
        result(False, "order_file", f"chain {chain} is not one of 0 to {chains - 1}")
        sys.exit(1)
    if position in members[chain]:
        result(False, "order_file", f"chain {chain} lists position {position} twice")
        sys.exit(1)
    members[chain][position] = instance
    inverted[chain][position] = inversion

lengths = []
for chain in range(chains):
    length = len(members[chain])
    gaps = [position for position in range(length) if position not in members[chain]]
    result(length > 0 and not gaps, f"order_chain_{chain}",
           f"{length} flops at positions 0 to {length - 1}" if not gaps and length
           else f"{length} flops, positions missing: {gaps[:5]}")
    lengths.append(length)

result(max(lengths) - min(lengths) <= 1, "chain_balance",
       f"lengths {lengths}, {max(lengths) - min(lengths)} apart (limit 1)")

# netlist flops
pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
tokens = {}
scan_flops = set()
for line in open(netlist):
    found = pattern.match(line)
    if found:
        name = plain(found.group(2))
        tokens[name] = found.group(2)
        # spare flops are in no chain by design (their CLK is tied low)
        if found.group(1).startswith("sg13g2_sdf") and not name.startswith("spare_"):
            scan_flops.add(name)

listed = {name for chain in members.values() for name in chain.values()}
unknown = sorted(listed - scan_flops)
unlisted = sorted(scan_flops - listed)
result(not unknown and not unlisted, "order_netlist",
       f"{len(listed)} listed, {len(scan_flops)} scan flops in the netlist"
       + (f", not scan flops: {unknown[:3]}" if unknown else "")
       + (f", in no chain: {unlisted[:3]}" if unlisted else ""))

# CONTROL register flops
targets = {}
for label, prefix in (("SOFT_RESET", "u_core.u_reg_file.soft_reset"),
                      ("CAPTURE", "u_core.u_reg_file.capture_enable")):
    found = [(chain, position, name)
             for chain, positions in members.items()
             for position, name in positions.items()
             if name == prefix or name.startswith(prefix + "$")]
    result(len(found) == 1, f"{label.lower()}_position",
           f"chain {found[0][0]}, position {found[0][1]} ({found[0][2]})" if len(found) == 1
           else f"{len(found)} flops named {prefix} in the order")
    if len(found) == 1:
        targets[label] = found[0]

# Gaps, unknown names or a missing CONTROL flop leave nothing to
# simulate. A chain out of balance or a flop in no chain still runs.
if any(len(members[chain]) == 0 for chain in range(chains)) or unknown or len(targets) != 2 \
        or any(position not in members[chain] for chain in range(chains) for position in range(lengths[chain])):
    sys.exit(1)


def pin(name):
    token = tokens[name]
    return f"dut.{token} .Q" if token.startswith("\\") else f"dut.{token}.Q"

lines = [f"`define CHAIN_LENGTH_{chain} {lengths[chain]}" for chain in range(chains)]
lines.append(f"`define LONGEST_CHAIN {max(lengths)}")
for label, (chain, position, name) in targets.items():
    lines.append(f"`define {label}_CHAIN {chain}")
    lines.append(f"`define {label}_POSITION {position}")
for chain in range(chains):
    lines.append(f"wire [{lengths[chain] - 1}:0] chain_q_{chain};")
    for position in range(lengths[chain]):
        lines.append(f"assign chain_q_{chain}[{position}] = {pin(members[chain][position])};")
for chain in range(chains):
    mask = sum(inverted[chain][position] << position for position in range(lengths[chain]))
    lines.append(f"wire [{lengths[chain] - 1}:0] chain_inverted_{chain} = {lengths[chain]}'h{mask:x};")
lines.append(f"assign soft_reset_q = {pin(targets['SOFT_RESET'][2])};")
lines.append(f"assign capture_enable_q = {pin(targets['CAPTURE'][2])};")
open(output, "w").write("\n".join(lines) + "\n")
sys.exit(3 if failed else 0)
PYTHON
order_status=$?
cat "$run_dir/order.log"
# exit 3 is a failed check on an order that can still be simulated
(( order_status == 0 || order_status == 3 )) || { echo "SCAN SHIFT FAIL (chain order)"; exit 1; }

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

write_delayed_cells "$run_dir/sg13g2_stdcell_delayed.v" || fail "cell models"

# The bench comes first, so its timescale also covers the netlist.
defines=(-DFUNCTIONAL)
port_define=$(netlist_port_define "$netlist")
[[ -n "$port_define" ]] && defines+=("$port_define")
sources=(tests/scan_shift_tb.sv "$netlist" "$run_dir/sg13g2_stdcell_delayed.v"
         "$primitive_model" "$pad_model" "${sram_models[@]}")

if ! iverilog -g2012 -o "$run_dir/scan_shift.vvp" -s scan_shift_tb -I "$run_dir" \
     "${defines[@]}" "${sources[@]}" > "$run_dir/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$run_dir/compile.log" | head -20
  fail "compile, see $run_dir/compile.log"
fi

timeout 900 vvp -n "$run_dir/scan_shift.vvp" > "$run_dir/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$run_dir/run.log"

verdict=$(grep '^SCAN SHIFT ' "$run_dir/run.log" | tail -n 1)
failed=$(cat "$run_dir/order.log" "$run_dir/run.log" | grep -c '^FAIL ')
passed=$(cat "$run_dir/order.log" "$run_dir/run.log" | grep -c '^PASS ')
seconds=$(( SECONDS - started ))

if (( status != 0 || order_status != 0 )) || [[ "$verdict" != "SCAN SHIFT PASS" ]] || (( failed > 0 || passed == 0 )); then
  echo "SCAN SHIFT FAIL ($passed passed, $failed failed, exit $status, ${seconds} s, $run_dir/run.log)"
  exit 1
fi
echo "SCAN SHIFT PASS ($passed items, ${seconds} s)"
