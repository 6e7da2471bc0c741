# ------------------------------------------------------------------
# spi.sdc    SPI target pins on spi_sck and the register crossing
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Target pins
# ------------------------------------------------------------------

# Budgets count from the clock's edge at its pad.
set spi_clock [list -clock spi_sck]

# Mode 0. The host changes spi_mosi and spi_cs_n after falling spi_sck
# and samples spi_miso on rising spi_sck.
set_input_delay  {*}$spi_clock -clock_fall -max 10.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  {*}$spi_clock -clock_fall -min 0.0  [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_clock -max 10.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0  [get_ports spi_miso]

# spi_cs_n turns the spi_miso driver on, but the pin carries zeros through
# the command byte and the turnaround, so the host's first sample of it
# comes 16 rising edges after spi_cs_n falls. The enable gets two periods.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 1 -hold  -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# ------------------------------------------------------------------
# Crossings with clk
# ------------------------------------------------------------------

# Write and read requests are toggles taken through two-flop
# synchronizers on clk, with their address and word held since the
# toggle. One core period bounds the skew, and hold is not checked
# across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# The read word is held on clk and loaded only once its acknowledge
# toggle has passed two spi_sck flops. One core period bounds the skew,
# and hold is not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
