# ------------------------------------------------------------------
# version_only.tcl    VERSION 0x01 to 0x02 on the tie partners
# ------------------------------------------------------------------

# spare, role
set roles {
  spare_version_0  "VERSION bit 0, now low"
  spare_version_1  "VERSION bit 1, now high"
}

# pin that gives up its net, pin that takes it
set moves {
  u_core.u_reg_file.u_id_version.u_bit0/L_HI  spare_version_0/L_LO
  u_core.u_reg_file.u_id_version.u_bit1/L_LO  spare_version_1/L_HI
}
