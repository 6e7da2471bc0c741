# ------------------------------------------------------------------
# bist_fail_irq.tcl    Spare-cell change for VERSION 0x02 and BIST_FAIL
# ------------------------------------------------------------------

# Draft for the metal-only stage on the release database. Spares go by
# their role in one spare group beside reg_file (spare_reg_file_0 or _1,
# whichever is nearer), so a final name is spare_<group>_<role>.
#
# Nets of the database are found from register pins, never from gate
# names. Between gates, buffers and delay cells are looked through, and
# a function is the cell name without its kit prefix and drive strength.
#   {q REGISTER}            output of a register
#   {pin REGISTER PIN}      net on an input pin of a register, as it is
#   {tie INSTANCE}          output of a tie cell
#   {gate FUNCTION NET ..}  output of the one FUNCTION cell that reads every NET
#   {shared NET ..}         the one net read by the drivers of all the NETs
#   {other NET NET ..}      the input of NET's driver that is none of the others
# A NET is a locator or a name set earlier in the same table.

# ------------------------------------------------------------------
# Existing nets
# ------------------------------------------------------------------

set eco_nets {
  result_0              {q u_core.u_mbist_ctrl.result[0]}
  result_1              {q u_core.u_mbist_ctrl.result[1]}
  result_2              {q u_core.u_mbist_ctrl.result[2]}
  result_3              {q u_core.u_mbist_ctrl.result[3]}
  result_4              {q u_core.u_mbist_ctrl.result[4]}
  result_5              {q u_core.u_mbist_ctrl.result[5]}
  result_6              {q u_core.u_mbist_ctrl.result[6]}
  result_7              {q u_core.u_mbist_ctrl.result[7]}
  result_8              {q u_core.u_mbist_ctrl.result[8]}
  result_9              {q u_core.u_mbist_ctrl.result[9]}
  result_10             {q u_core.u_mbist_ctrl.result[10]}
  result_11             {q u_core.u_mbist_ctrl.result[11]}
  result_low_clear      {gate nor4 result_0 result_1 result_2 result_3}
  result_middle_clear   {gate nor4 result_4 result_5 result_6 result_7}
  result_high_clear     {gate nor4 result_8 result_9 result_10 result_11}
  result_upper_clear    {gate and2 result_middle_clear result_high_clear}
  status_fail_read      {gate a21oi result_low_clear result_upper_clear}
  status_select_n       {other status_fail_read result_low_clear result_upper_clear}
  bus_write             {q u_core.u_spi_target.bus_write}
  write_data_12         {q u_core.u_spi_target.bus_wdata[12]}
  enable_0_next         {pin u_core.u_reg_file.int_enable[0] D}
  enable_1_next         {pin u_core.u_reg_file.int_enable[1] D}
  enable_2_next         {pin u_core.u_reg_file.int_enable[2] D}
  enable_3_next         {pin u_core.u_reg_file.int_enable[3] D}
  enable_4_next         {pin u_core.u_reg_file.int_enable[4] D}
  enable_hold           {shared enable_0_next enable_1_next enable_2_next enable_3_next enable_4_next}
  enable_select         {other enable_hold bus_write}
  enable_clock          {pin u_core.u_reg_file.int_enable[4] CLK}
  enable_reset          {pin u_core.u_reg_file.int_enable[4] RESET_B}
  irq_next_old          {pin u_core.u_reg_file.irq D}
  version_0_old         {tie u_core.u_reg_file.u_id_version.u_bit0}
  version_1_old         {tie u_core.u_reg_file.u_id_version.u_bit1}
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# role, then master with pin and net pairs. A pin that is not listed
# stays on the group's tie, and every listed output gets a new net.
set eco_spares {
  flop_0   {sg13g2_sdfrbpq_1  {CLK enable_clock}      {RESET_B enable_reset}     {D int_enable_12_next}          {Q int_enable_12}}
  mux2_0   {sg13g2_mux2_1     {A0 write_data_12}      {A1 int_enable_12}         {S enable_hold}                 {X int_enable_12_next}}
  nand2_0  {sg13g2_nand2_1    {A result_low_clear}    {B result_upper_clear}                                     {Y bist_fail}}
  ao21_0   {sg13g2_a21oi_1    {A1 int_enable_12}      {A2 bist_fail}             {B1 irq_next_old}               {Y irq_next_n}}
  inv_0    {sg13g2_inv_1      {A irq_next_n}                                                                     {Y irq_next}}
  inv_1    {sg13g2_inv_1      {A bist_fail}                                                                      {Y bist_clear}}
  nand2_1  {sg13g2_nand2_1    {A enable_select}       {B int_enable_12}                                          {Y int_enable_12_read_n}}
  oa21_0   {sg13g2_o21ai_1    {A1 status_select_n}    {A2 bist_clear}            {B1 int_enable_12_read_n}       {Y read_12_term}}
}

# ------------------------------------------------------------------
# Moved connections
# ------------------------------------------------------------------

# A hold buffer ahead of irq's D pin stays where it is and now feeds the
# new gates, so the fix is kept. A tie's load moves to the tie of the
# other value that the flow placed beside it.
set eco_moves {
  {pin u_core.u_reg_file.irq D}   irq_next
  {loads status_fail_read}        read_12_term
  {loads version_0_old}           {tie spare_version_0}
  {loads version_1_old}           {tie spare_version_1}
}
