# ------------------------------------------------------------------
# func.sdc    Functional mode, core clock at the grade's period
# ------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

source $constraints_dir/core_period.sdc

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name fe_clk  -period 488.28125 [get_ports fe_clk]
create_clock -name spi_sck -period 50.0      [get_ports spi_sck]

source $constraints_dir/margins.sdc

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# test_mode low selects fe_clk and spi_sck at their clock muxes and the
# synchronized resets
set_case_analysis 0 [get_ports test_mode]

# scan flops take their functional data, and the bank clock gates follow
# their enables
set_case_analysis 0 [get_ports scan_en]

# collar flops that drive the macros' BIST enables
set bist_enable_flops [get_cells -of_objects [get_fanin -to [get_pins */?_BIST_EN] -flat -startpoints_only]]

# BIST idle, so every macro is timed on its functional ports
set_case_analysis 0 [get_pins -of_objects $bist_enable_flops -filter "lib_pin_name == Q"]

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

source $constraints_dir/pads.sdc
source $constraints_dir/front_end.sdc
source $constraints_dir/spi.sdc
source $constraints_dir/control.sdc
