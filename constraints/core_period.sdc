# ------------------------------------------------------------------
# core_period.sdc    Core clock period of the speed grade
# ------------------------------------------------------------------

# The 140 MHz product is the default. CORE_PERIOD set to 6.6666 selects
# the 150 MHz grade, which the flow closes and which the product's
# period then meets with margin on the same layout.
set core_period 7.1428
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
