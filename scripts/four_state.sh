#!/usr/bin/env bash
# ------------------------------------------------------------------
# four_state.sh    Icarus four-state run on RTL or netlist
# ------------------------------------------------------------------

# Usage: scripts/four_state.sh [NETLIST]
# Without a netlist the RTL of design.json is run. Output goes to
# $CHECK_DIR (default build/checks).

set -u
cd "$(dirname "$0")/.."
source scripts/sim_cells.sh

netlist="${1:-}"
check_dir="${CHECK_DIR:-build/checks}"
started=$SECONDS

fail() {
  echo "FAIL  $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

require_tools iverilog vvp python3 timeout || fail "tools missing"
require_kit_models || fail "kit models missing"

if [[ -n "$netlist" ]]; then
  [[ -f "$netlist" ]] || fail "netlist $netlist is missing"
  run_dir="$check_dir/four_state_$(basename "$netlist" .v)"
else
  run_dir="$check_dir/four_state_rtl"
fi
rm -rf "$run_dir"
mkdir -p "$run_dir" || fail "cannot create $run_dir"

# ------------------------------------------------------------------
# Probes
# ------------------------------------------------------------------

# Each line names a probe, its RTL path, and the netlist flop and pin
# that carry the same signal. A domain reset is read at the reset pin
# of a flop in that domain, because its net may be buffered and renamed
# in a netlist. Level x asks only for a known value.
probe_table="$run_dir/probes.txt"
cat > "$probe_table" <<'TABLE'
chip_rst_n              u_core.u_clock_reset.chip_rst_n                          u_core.u_reg_file.soft_reset                          RESET_B  1
core_rst_n              u_core.u_clock_reset.core_rst_n                          u_core.u_pass_sequencer.state[0]                      RESET_B  1
fe_rst_n                u_core.u_clock_reset.fe_rst_n                            u_core.u_fe_capture.word_flag                         RESET_B  x
spi_chip_rst_n          u_core.u_clock_reset.spi_chip_rst_n                      u_core.u_spi_target.write_toggle                      RESET_B  1
spi_frame_rst_n         u_core.u_clock_reset.spi_frame_rst_n                     u_core.u_spi_target.bit_count[0]                      RESET_B  x
chip_reset_sync[1]      u_core.u_clock_reset.u_chip_reset_sync.sync_stage1       u_core.u_clock_reset.u_chip_reset_sync.sync_stage1    Q        1
chip_reset_sync[2]      u_core.u_clock_reset.u_chip_reset_sync.sync_stage2       u_core.u_clock_reset.u_chip_reset_sync.sync_stage2    Q        1
core_reset_sync[1]      u_core.u_clock_reset.u_core_reset_sync.sync_stage1       u_core.u_clock_reset.u_core_reset_sync.sync_stage1    Q        1
core_reset_sync[2]      u_core.u_clock_reset.u_core_reset_sync.sync_stage2       u_core.u_clock_reset.u_core_reset_sync.sync_stage2    Q        1
fe_reset_sync[1]        u_core.u_clock_reset.u_fe_reset_sync.sync_stage1         u_core.u_clock_reset.u_fe_reset_sync.sync_stage1      Q        x
fe_reset_sync[2]        u_core.u_clock_reset.u_fe_reset_sync.sync_stage2         u_core.u_clock_reset.u_fe_reset_sync.sync_stage2      Q        x
frame_armed             u_core.u_clock_reset.u_frame_armed.Q                     u_core.u_clock_reset.u_frame_armed                    Q        x
soft_reset              u_core.u_reg_file.soft_reset                             u_core.u_reg_file.soft_reset                          Q        0
capture_enable          u_core.u_reg_file.capture_enable                         u_core.u_reg_file.capture_enable                      Q        x
irq_flop                u_core.u_reg_file.irq                                    u_core.u_reg_file.irq                                 Q        0
spi_write_toggle        u_core.u_spi_target.write_toggle                         u_core.u_spi_target.write_toggle                      Q        x
spi_read_toggle         u_core.u_spi_target.read_toggle                          u_core.u_spi_target.read_toggle                       Q        x
spi_miso_bit            u_core.u_spi_target.miso_bit                             u_core.u_spi_target.miso_bit                          Q        x
bus_write               u_core.u_spi_target.bus_write                            u_core.u_spi_target.bus_write                         Q        x
read_issued             u_core.u_spi_target.read_issued                          u_core.u_spi_target.read_issued                       Q        x
write_seen              u_core.u_spi_target.write_seen                           u_core.u_spi_target.write_seen                        Q        x
read_seen               u_core.u_spi_target.read_seen                            u_core.u_spi_target.read_seen                         Q        x
fe_word_flag            u_core.u_fe_capture.word_flag                            u_core.u_fe_capture.word_flag                         Q        x
capture_flag_seen       u_core.u_capture_writer.flag_seen                        u_core.u_capture_writer.flag_seen                     Q        x
capture_complete        u_core.u_capture_writer.complete                         u_core.u_capture_writer.complete                      Q        x
sequencer_state[0]      u_core.u_pass_sequencer.state[0]                         u_core.u_pass_sequencer.state[0]                      Q        0
sequencer_state[1]      u_core.u_pass_sequencer.state[1]                         u_core.u_pass_sequencer.state[1]                      Q        0
bist_state[0]           u_core.u_mbist_ctrl.state[0]                             u_core.u_mbist_ctrl.state[0]                          Q        0
bist_state[1]           u_core.u_mbist_ctrl.state[1]                             u_core.u_mbist_ctrl.state[1]                          Q        0
TABLE

# The netlist keeps the RTL register name in each flop's instance name,
# with a suffix from synthesis ($_DFF_PN0_) and escaped brackets from
# the layout database.
python3 - "$probe_table" "$run_dir/four_state_probes.svh" "$netlist" <<'PYTHON' || fail "probe list"
import re
import sys

table, output, netlist = sys.argv[1:4]
rows = [line.split() for line in open(table) if line.strip()]

instances = {}
if netlist:
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(netlist):
        found = pattern.match(line)
        if found:
            token = found.group(2)
            name = token.lstrip("\\").replace("\\", "")
            instances.setdefault(name, token)

lines = [f"`define PROBE_COUNT {len(rows)}"]
missing = []
for index, (label, rtl_path, instance, pin, level) in enumerate(rows):
    if netlist:
        token = instances.get(instance)
        if token is None:
            for name in instances:
                if name.startswith(instance + "$"):
                    token = instances[name]
                    break
        if token is None:
            missing.append(instance)
            continue
        if token.startswith("\\"):
            path = f"dut.{token} .{pin}"
        else:
            path = f"dut.{token}.{pin}"
    else:
        path = f"dut.{rtl_path}"
    lines.append(f"assign probe_value[{index}] = {path};")
    lines.append(f"assign probe_expected[{index}] = 1'b{level};")
    lines.append(f'initial probe_name[{index}] = "{label}";')

for instance in missing:
    print(f"FAIL  probe {instance}: no such flop in the netlist")
if missing:
    sys.exit(1)
open(output, "w").write("\n".join(lines) + "\n")
print(f"probes: {len(rows)} written to {output}")
PYTHON

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# The bench comes first, so its timescale also covers a netlist that
# has none.
sources=(tests/four_state_tb.sv)
defines=(-DFUNCTIONAL)

if [[ -n "$netlist" ]]; then
  write_delayed_cells "$run_dir/sg13g2_stdcell_delayed.v" || fail "cell models"
  sources+=("$netlist" "$run_dir/sg13g2_stdcell_delayed.v")
  port_define=$(netlist_port_define "$netlist")
  [[ -n "$port_define" ]] && defines+=("$port_define")
else
  mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") \
    || fail "design.json unreadable"
  (( ${#rtl_files[@]} > 0 )) || fail "design.json lists no files"

  sources+=("${rtl_files[@]}")
  sources+=("$cell_model")
fi
sources+=("$primitive_model" "$pad_model" "${sram_models[@]}")

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

# The kit's specify blocks are ignored, and Icarus says so once per
# path ("sorry: ifnone"), so those lines are filtered.
if ! iverilog -g2012 -o "$run_dir/four_state.vvp" -s four_state_tb -I "$run_dir" \
     "${defines[@]}" "${sources[@]}" > "$run_dir/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$run_dir/compile.log" | head -20
  fail "compile, see $run_dir/compile.log"
fi

timeout 300 vvp -n "$run_dir/four_state.vvp" > "$run_dir/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$run_dir/run.log"

verdict=$(grep '^FOUR-STATE ' "$run_dir/run.log" | tail -n 1)
failed=$(grep -c '^FAIL ' "$run_dir/run.log")
passed=$(grep -c '^PASS ' "$run_dir/run.log")
seconds=$(( SECONDS - started ))

if (( status != 0 )) || [[ "$verdict" != "FOUR-STATE PASS" ]] || (( failed > 0 || passed == 0 )); then
  echo "FOUR-STATE FAIL ($passed passed, $failed failed, exit $status, ${seconds} s, $run_dir/run.log)"
  exit 1
fi
echo "FOUR-STATE PASS ($passed items, ${seconds} s)"
