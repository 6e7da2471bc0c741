# ------------------------------------------------------------------
# sim_cells.sh    Kit simulation models for Icarus runs
# ------------------------------------------------------------------

# Sourced by the simulation scripts. Each function prints FAIL and
# returns non-zero when a model cannot be found or written.

kit_dir="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"
cell_model="$kit_dir/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
primitive_model="$kit_dir/sg13g2_stdcell/verilog/sg13g2_udp.v"
pad_model="$kit_dir/sg13g2_io/verilog/sg13g2_io.v"
sram_models=(
  "$kit_dir/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit_dir/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit_dir/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit_dir/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit_dir/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# ------------------------------------------------------------------
# Tools and kit files
# ------------------------------------------------------------------

require_tools() {
  local tool
  for tool in "$@"; do
    if ! command -v "$tool" >/dev/null 2>&1; then
      echo "FAIL  tool $tool is not installed"
      return 1
    fi
  done
}

require_kit_models() {
  local file
  if [[ -z "${PDK_ROOT:-}" ]]; then
    echo "FAIL  PDK_ROOT is not set"
    return 1
  fi
  for file in "$cell_model" "$primitive_model" "$pad_model" "${sram_models[@]}"; do
    if [[ ! -f "$file" ]]; then
      echo "FAIL  kit model $file is missing"
      return 1
    fi
  done
}

# ------------------------------------------------------------------
# Delayed flop outputs
# ------------------------------------------------------------------

# The kit's flops and latches switch Q with no delay. Behind a clock
# tree of zero-delay buffers a flop deeper in the tree then samples the
# new Q of its neighbour in the same time step and a shift loses a bit.
# A copy of the model with 100 ps on Q and Q_N is written to the run's
# own folder. Clock gate outputs keep no delay, so gated and free flops
# still see the same edge.
write_delayed_cells() {
  local output="$1"
  sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
      -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
      "$cell_model" > "$output" || return 1
  local delayed
  delayed=$(grep -c 'buf #(0.1) (Q' "$output")
  local outputs
  outputs=$(grep -c 'buf (Q\(_N\)\?, int_fwire' "$cell_model")
  if (( delayed == 0 || delayed != outputs )); then
    echo "FAIL  delayed cell model: $delayed of $outputs flop outputs changed"
    return 1
  fi
}

# ------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------

# Yosys writes each bus bit of the top as a port of its own (\fe_i[0]).
netlist_port_define() {
  if grep -q '^\s*input\s\+\\fe_i\[0\]' "$1"; then
    echo "-DSCALAR_PORTS"
  fi
}
