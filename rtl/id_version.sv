// ------------------------------------------------------------------
// id_version.sv    VERSION field of the ID register, one tie cell a bit
// ------------------------------------------------------------------
//
// Each bit of VERSION comes from a tie cell of its own, so that layout
// can place it beside the ID register's read path and a metal-only
// change can turn the bit over: the flow puts a tie cell of the other
// value beside each one (spare_version_N), and a change on Metal1 and
// Metal2 moves the bit's net from one to the other. VERSION is 0x02.

module id_version (
  output logic [7:0] version
);

  sg13g2_tielo u_bit0 (.L_LO(version[0]));
  sg13g2_tiehi u_bit1 (.L_HI(version[1]));
  sg13g2_tielo u_bit2 (.L_LO(version[2]));
  sg13g2_tielo u_bit3 (.L_LO(version[3]));
  sg13g2_tielo u_bit4 (.L_LO(version[4]));
  sg13g2_tielo u_bit5 (.L_LO(version[5]));
  sg13g2_tielo u_bit6 (.L_LO(version[6]));
  sg13g2_tielo u_bit7 (.L_LO(version[7]));

endmodule
