# ------------------------------------------------------------------
# core_period.sdc    Core clock period of the speed grade
# ------------------------------------------------------------------

# CORE_PERIOD is 7.1428 for the 140 MHz product and 6.6666 for the
# 150 MHz grade. It has no default, so that no session times the wrong
# grade unseen: each sign-off configuration sets it in every mode, and
# the flow sets the grade's.
if {![info exists ::env(CORE_PERIOD)]} {
  error "CORE_PERIOD is not set: 7.1428 for the product, 6.6666 for the grade"
}
set core_period $::env(CORE_PERIOD)
