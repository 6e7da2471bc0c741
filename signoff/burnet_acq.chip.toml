# ------------------------------------------------------------------
# burnet_acq.chip.toml    Corners, memories, crossings, pads and scan
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# the kit's corners, each with the pad ring's Liberty at its core supply
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# front end to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fe_capture.word_flag"]
reason = "the word flag toggles once per 16 samples and is taken by two clk flops"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fe_capture.word"]
reason = "the held word is stable for 16 fe_clk periods after its flag toggles, and clk takes it only on a synchronized flag change"

# SPI target to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.write_toggle", "u_core.u_spi_target.read_toggle"]
reason = "write and read requests are toggles taken by two clk flops"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.write_address", "u_core.u_spi_target.write_word", "u_core.u_spi_target.read_address"]
reason = "address and word are held from their request toggle until the next request, and clk takes them only on a synchronized toggle change"

# core to SPI target
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.read_ack"]
reason = "the read acknowledge toggles once per word and is taken by two spi_sck flops"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.read_data"]
reason = "the read word is held on clk and loads the shift register only when the synchronized acknowledge equals the request"

# resets
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_target.shift_in*", "u_core.u_spi_target.bit_count*", "u_core.u_spi_target.phase*",
          "u_core.u_spi_target.read_frame", "u_core.u_spi_target.word_addr*", "u_core.u_spi_target.shift_out*",
          "u_core.u_spi_target.miso_bit", "u_core.u_spi_target.write_toggle", "u_core.u_spi_target.write_address*",
          "u_core.u_spi_target.write_word*", "u_core.u_spi_target.read_toggle", "u_core.u_spi_target.read_address*",
          "u_core.u_spi_target.u_ack_sync.*", "u_core.u_clock_reset.u_frame_armed"]
modes  = ["func", "bist"]
reason = "the spi_sck-side flops of the SPI target and the frame arming flop leave the chip reset without a synchronizer, because spi_sck is low when spi_cs_n falls and the frame registers are held in the frame reset while spi_cs_n is high, so no spi_sck edge meets the release with a changing input"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the chip reset pad, released through a reset synchronizer in the clk and fe_clk domains"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reg_file.capture_enable"]
modes  = ["func", "bist"]
reason = "clearing capture enable resets the front end, released through the fe_clk reset synchronizer"

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the board loads spi_miso with 9.5 pF and every other output with 10 pF, beyond the 2.1 to 2.2 pF limit of the 16 mA pads' Liberty, whose tables reach 10 pF (tri-state) and 15 pF"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the four chains are stitched after placement, and the RTL ties scan_out low"
