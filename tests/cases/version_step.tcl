# ------------------------------------------------------------------
# version_step.tcl    Rehearsal stepping: VERSION bit 0 set
# ------------------------------------------------------------------

# VERSION 0x02 becomes 0x03 on Metal1 to Metal5 alone, which shows that
# the metal-only stage serves a new base. It is never released.

# spare, role
set roles {
  spare_version_0 {VERSION bit 0, now high}
}

# pin that gives up its net, pin that takes it
set moves {
  u_core.u_reg_file.u_id_version.u_bit0/L_LO  spare_version_0/L_HI
}

# pin left without a net by a move, net of its own that it drives
set parked {
  u_core.u_reg_file.u_id_version.u_bit0/L_LO  eco_version_0_parked
}
