# ------------------------------------------------------------------
# control.sdc    Chip reset, interrupt and scan inputs
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Chip reset
# ------------------------------------------------------------------

# rst_n is asynchronous to every clock. Its release is bounded by one
# core period to each reset synchronizer and to the SPI flops it clears
# directly, and removal is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# rst_n also turns the spi_miso driver off, which no host samples during
# a chip reset, and the pin's 10 ns output budget to spi_sck cannot hold
# for an unclocked source.
set_false_path -from [get_ports rst_n] -to [get_ports spi_miso]

# ------------------------------------------------------------------
# Interrupt
# ------------------------------------------------------------------

# The host reads irq asynchronously. One core period bounds the register
# to pad delay, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------

# With scan_en low the scan data pins are ignored, so scan_in is static
# here. One core period bounds it to the first flop of each chain, and
# hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
