# ------------------------------------------------------------------
# bist_fail_irq_resolve.tcl    Writes the spare-cell change of release 1.3
# ------------------------------------------------------------------

# Reads a final database (ECO_BASE, default the flow's) and writes the
# change file for flow/eco_metal.tcl to ECO_CHANGE_OUT (default
# eco/bist_fail_irq.tcl): VERSION 0x01 to 0x02, and BIST_FAIL as an
# interrupt source with its enable at INT_ENABLE[12]. The RTL diff is
# base/rtl_1_2.patch, read backwards.
#
# The logic nets it names come from synthesis, which gives the same
# names for the same RTL; each is checked here by the cell that drives
# it and the cells it feeds, so a netlist that differs stops the script
# instead of giving a wrong change. The nets of the clock and reset
# trees come from the layout and are chosen here: the leaf of an
# ungated clk region and the reset branch of chip_rst_n nearest to the
# spare flop, each with room for one more load under the fanout limit.

source flow/config.tcl

set base_db $build_dir/10_final.odb
if {[info exists ::env(ECO_BASE)]} {
  set base_db $::env(ECO_BASE)
}
set out_file eco/bist_fail_irq.tcl
if {[info exists ::env(ECO_CHANGE_OUT)]} {
  set out_file $::env(ECO_CHANGE_OUT)
}

# The change takes two spare groups. The far group holds the new
# register, its next-state mux and a buffer that drives the register's
# output back to the read and interrupt logic; every cell it uses lies
# at least min_distance from every VERSION tie cell of the ID register,
# and it is the nearest such group to INT_ENABLE's registers. The near
# group holds the gates that join the existing read and interrupt logic,
# and is the group nearest the cells whose nets they take, so that the
# read path of STATUS keeps short wires.
set min_distance 300.0
set max_fanout   8
set far_roles    {flop_0 mux2_0 buf_0}
set near_roles   {nand2_0 ao21_0 inv_0 inv_1 nand2_1 oa21_0}

read_db $base_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 190 $message
}

proc esc {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet [esc $name]]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst [esc $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net on PIN of an instance
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# master of the net's driver must match PATTERN, and each PIN NET pair
# of the driver must hold
proc expect_driver {name pattern {pins {}}} {
  set net    [net_of $name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    fail "$name has no driver"
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    fail "$name is driven by $master, not $pattern"
  }
  foreach {pin other} $pins {
    set pin_on [[pin_net $inst $pin] getName]
    if {$pin_on ne [esc $other] && $pin_on ne $other} {
      fail "$name: [$inst getName]/$pin is on $pin_on, not $other"
    }
  }
  return $inst
}

proc room_for {name count} {
  global max_fanout
  set loads [load_count [net_of $name]]
  if {$loads + $count > $max_fanout} {
    fail "$name has $loads loads, no room for $count more"
  }
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ------------------------------------------------------------------
# ID cells and spare groups
# ------------------------------------------------------------------

set spare_roles {
  flop_0  "INT_ENABLE[12], the BIST_FAIL interrupt enable"
  mux2_0  "INT_ENABLE[12] next state: holds, or takes bus_wdata[12] on a write of INT_ENABLE"
  buf_0   "INT_ENABLE[12] driven to the read and interrupt gates of the near group"
  nand2_0 "BIST_FAIL: any bit of BIST_RESULT set"
  ao21_0  "interrupt next state, inverted: the old sources, or BIST_FAIL enabled"
  inv_0   "interrupt next state"
  inv_1   "BIST_FAIL inverted, for the read of STATUS[12]"
  nand2_1 "read of INT_ENABLE[12], inverted"
  oa21_0  "read data bit 12: STATUS[12] while STATUS is read, INT_ENABLE[12] while INT_ENABLE is read"
}

set id_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_reg_file.u_id_version.* [$inst getName]] || [string match spare_version_* [$inst getName]]} {
    lappend id_cells $inst
  }
}
if {[llength $id_cells] != 16} {
  fail "[llength $id_cells] VERSION tie cells found, not 16"
}

# least distance from a group's cells of the given roles to an ID cell
proc id_distance {group roles} {
  global id_cells
  set nearest 1e9
  foreach role $roles {
    set inst [inst_of ${group}_$role]
    foreach id $id_cells {
      set d [distance [location $inst] [location $id]]
      if {$d < $nearest} {
        set nearest $d
      }
    }
  }
  return $nearest
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.*)_flop_0$} [$inst getName] -> group]} {
    lappend groups $group
  }
}
if {[llength $groups] == 0} {
  fail "no spare groups"
}

# the group with the given roles that lies nearest a place, optionally
# only among groups at least min_distance from the ID cells
proc nearest_group {place roles far} {
  global groups min_distance
  set best {}
  foreach group $groups {
    set present 1
    foreach role $roles {
      if {[[ord::get_db_block] findInst ${group}_$role] eq "NULL"} {
        set present 0
      }
    }
    if {!$present || ($far && [id_distance $group $roles] < $min_distance)} {
      continue
    }
    set d [distance $place [location [inst_of ${group}_[lindex $roles 0]]]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $group]
    }
  }
  if {$best eq ""} {
    fail "no spare group for $roles"
  }
  return $best
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ------------------------------------------------------------------
# Logic nets from synthesis, each checked by its neighbours
# ------------------------------------------------------------------

set int_enable_4 [inst_of {u_core.u_reg_file.int_enable[4]$_DFFE_PN0P_}]
set irq_flop     [inst_of {u_core.u_reg_file.irq$_DFF_PN0_}]

# INT_ENABLE's address decode, read and write alike
set select_int_enable _32797_
expect_driver $select_int_enable sg13g2_nor2_*
# write of INT_ENABLE, inverted: high while INT_ENABLE holds
set write_n _03200_
expect_driver $write_n sg13g2_nand2_* [list A $select_int_enable B u_core.bus_write]
# it feeds every INT_ENABLE bit's next state, here bit 4's
set next_4 [expect_driver [[pin_net $int_enable_4 D] getName] sg13g2_o21ai_*]
set hold_net [[pin_net $next_4 A2] getName]
if {$hold_net ne $write_n} {
  expect_driver $hold_net sg13g2_buf_* [list A $write_n]
}
# the written word's bit 12
set write_data_12 {u_core.bus_wdata[12]}
expect_driver $write_data_12 sg13g2_sdfrbpq_*
# BIST_RESULT bits 0 to 3 all clear, and bits 4 to 11 all clear
set low_clear _32694_
expect_driver $low_clear sg13g2_nor4_* {A u_core.bist_result[3] B u_core.bist_result[2] C u_core.bist_result[1] D u_core.bist_result[0]}
set upper_clear _32693_
expect_driver $upper_clear sg13g2_and2_*
foreach pin {A B} first {8 4} {
  set part [[pin_net [expect_driver $upper_clear sg13g2_and2_*] $pin] getName]
  expect_driver $part sg13g2_nor4_* [list A u_core.bist_result\[[expr {$first + 3}]\] D u_core.bist_result\[$first\]]
}
# STATUS[12] as read: BIST_FAIL while STATUS is read; its B1 input is
# STATUS's select, inverted
set status_read_12 _32697_
expect_driver $status_read_12 sg13g2_a21oi_* [list A1 $upper_clear A2 $low_clear B1 _32696_]
set status_select_n _32696_
if {[load_count [net_of $status_read_12]] != 1} {
  fail "$status_read_12 has [load_count [net_of $status_read_12]] loads, not 1"
}
set read_or [driver_of [net_of $status_read_12]]
foreach iterm [[net_of $status_read_12] getITerms] {
  if {![$iterm isOutputSignal]} {
    set read_or_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![string match sg13g2_nor* [[[$iterm getInst] getMaster] getName]]} {
      fail "$status_read_12 feeds $read_or_pin, not a NOR of read data bit 12"
    }
  }
}
# the interrupt's next state
set irq_next_old [[pin_net $irq_flop D] getName]
expect_driver $irq_next_old sg13g2_nand3_*

foreach {name more} [list $select_int_enable 1 $write_n 1 $write_data_12 1 $low_clear 1 $upper_clear 1 $status_select_n 1] {
  room_for $name $more
}

# ------------------------------------------------------------------
# Clock and reset nets from the layout
# ------------------------------------------------------------------

# The far group: nearest to INT_ENABLE's registers, far from the ID cells
set enable_regs {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend enable_regs [inst_of "u_core.u_reg_file.int_enable\[$bit\]\$_DFFE_PN0P_"]
}
lassign [nearest_group [centroid $enable_regs] $far_roles 1] far_reach far_group
set far_id [id_distance $far_group $far_roles]
utl::info FLW 191 [format "far group %s: %.1f um from INT_ENABLE's registers, %.1f um from the nearest ID cell" \
  $far_group $far_reach $far_id]

# The near group: nearest to the drivers of the nets its gates take
set near_cells {}
foreach name [list $low_clear $upper_clear $status_select_n $status_read_12 $irq_next_old $select_int_enable] {
  lappend near_cells [[driver_of [net_of $name]] getInst]
}
lappend near_cells [inst_of [lindex [split $read_or_pin /] 0]]
lassign [nearest_group [centroid $near_cells] $near_roles 0] near_reach near_group
if {$near_group eq $far_group} {
  fail "near and far group are both $far_group"
}
utl::info FLW 195 [format "near group %s: %.1f um from the centre of the cells it joins" $near_group $near_reach]

foreach role $far_roles {
  set group_of($role) $far_group
}
foreach role $near_roles {
  set group_of($role) $near_group
}

set flop_place [location [inst_of ${far_group}_flop_0]]

# Follows buffers from a net up to the first cell that is not a buffer,
# and returns that net's name, or the port's.
proc tree_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      return [$net getName]
    }
    set net [pin_net [$driver getInst] A]
  }
  fail "no root within 40 buffers of [$net getName]"
}

# nearest net of the given root, named like PATTERN, whose loads are all
# PIN pins, with room for one more
proc nearest_branch {pattern root pin} {
  global flop_place max_fanout
  set best {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set loads [load_count $net]
    if {$loads == 0 || $loads >= $max_fanout} {
      continue
    }
    set only $pin
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne $pin} {
        set only ""
      }
    }
    if {$only eq ""} {
      continue
    }
    set d [distance $flop_place [location [$driver getInst]]]
    if {$best ne "" && $d >= [lindex $best 0]} {
      continue
    }
    if {[tree_root $net] ne $root} {
      continue
    }
    set best [list $d [$net getName] $loads]
  }
  if {$best eq ""} {
    fail "no net like $pattern from $root with room for one more $pin"
  }
  return $best
}

# INT_ENABLE's clock is the ungated core clock, whose regions' leaves
# are clk_leaf_free_*; the branch must lead back to the same root.
set clock_root [tree_root [pin_net $int_enable_4 CLK]]
lassign [nearest_branch clk_leaf_free_* $clock_root CLK] clock_distance clock_net clock_loads
utl::info FLW 192 [format "spare flop clock: %s (%d loads, driver %.1f um away), root %s" \
  $clock_net $clock_loads $clock_distance $clock_root]

set reset_root [tree_root [pin_net $int_enable_4 RESET_B]]
if {$reset_root ne "u_core.chip_rst_n"} {
  fail "INT_ENABLE's reset comes from $reset_root, not u_core.chip_rst_n"
}
lassign [nearest_branch * $reset_root RESET_B] reset_distance reset_net reset_loads
utl::info FLW 193 [format "spare flop reset: %s (%d loads, driver %.1f um away), root %s" \
  $reset_net $reset_loads $reset_distance $reset_root]

# ------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------

set spare_pins [list \
  flop_0  [list CLK $clock_net RESET_B $reset_net D eco_int_enable_12_next Q eco_int_enable_12] \
  mux2_0  [list A0 $write_data_12 A1 eco_int_enable_12 S $write_n X eco_int_enable_12_next] \
  buf_0   [list A eco_int_enable_12 X eco_int_enable_12_near] \
  nand2_0 [list A $low_clear B $upper_clear Y eco_bist_fail] \
  ao21_0  [list A1 eco_int_enable_12_near A2 eco_bist_fail B1 $irq_next_old Y eco_irq_next_n] \
  inv_0   [list A eco_irq_next_n Y eco_irq_next] \
  inv_1   [list A eco_bist_fail Y eco_bist_clear] \
  nand2_1 [list A $select_int_enable B eco_int_enable_12_near Y eco_int_enable_12_read_n] \
  oa21_0  [list A1 $status_select_n A2 eco_bist_clear B1 eco_int_enable_12_read_n Y eco_read_12]]

set channel [open $out_file w]
puts $channel "# ------------------------------------------------------------------"
puts $channel "# bist_fail_irq.tcl    VERSION 0x02 and the BIST_FAIL interrupt, on spares"
puts $channel "# ------------------------------------------------------------------"
puts $channel ""
puts $channel "# Generated by eco/bist_fail_irq_resolve.tcl from [file tail $base_db]"
puts $channel "# (make eco-change); do not edit. The RTL diff is base/rtl_1_2.patch, read backwards."
puts $channel [format "# Far group %s (register, mux, buffer): %.1f um or more from the ID cells." $far_group $far_id]
puts $channel [format "# Near group %s: the gates that join the read and interrupt logic." $near_group]
puts $channel [format "# Spare flop clock: %s, reset: %s." $clock_net $reset_net]
puts $channel ""
puts $channel "# spare, role"
puts $channel "set roles {"
foreach {role text} $spare_roles {
  puts $channel "  [list $group_of($role)_$role $text]"
}
puts $channel "  spare_version_0 {VERSION bit 0, now low}"
puts $channel "  spare_version_1 {VERSION bit 1, now high}"
puts $channel "}"
puts $channel ""
puts $channel "set new_nets {"
foreach name {eco_int_enable_12 eco_int_enable_12_next eco_int_enable_12_near eco_bist_fail eco_irq_next_n eco_irq_next eco_bist_clear eco_int_enable_12_read_n eco_read_12} {
  puts $channel "  $name"
}
puts $channel "}"
puts $channel ""
puts $channel "# pin that gives up its net, pin that takes it"
puts $channel "set moves {"
puts $channel "  u_core.u_reg_file.u_id_version.u_bit0/L_HI  spare_version_0/L_LO"
puts $channel "  u_core.u_reg_file.u_id_version.u_bit1/L_LO  spare_version_1/L_HI"
puts $channel "}"
puts $channel ""
puts $channel "# pin, net it is connected to"
puts $channel "set connections {"
foreach {role pins} $spare_pins {
  foreach {pin net} $pins {
    puts $channel "  [list $group_of($role)_$role/$pin $net]"
  }
}
puts $channel "  [list {u_core.u_reg_file.irq$_DFF_PN0_/D} eco_irq_next]"
puts $channel "  [list $read_or_pin eco_read_12]"
puts $channel "}"
# The displaced VERSION ties keep a net each: sign-off's frozen check
# counts an instance with no pin connected as removed.
puts $channel ""
puts $channel "# pin left without a net by a move, net of its own that it drives"
puts $channel "set parked {"
puts $channel "  u_core.u_reg_file.u_id_version.u_bit0/L_HI  eco_version_0_parked"
puts $channel "  u_core.u_reg_file.u_id_version.u_bit1/L_LO  eco_version_1_parked"
puts $channel "}"
close $channel
utl::info FLW 194 "wrote $out_file"
