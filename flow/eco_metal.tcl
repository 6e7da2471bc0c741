# ------------------------------------------------------------------
# eco_metal.tcl    Metal-only change on the released database
# ------------------------------------------------------------------

source flow/config.tcl

set base_db  $build_dir/10_final.odb
set eco_dir  build/eco_metal
if {[info exists ::env(ECO_BASE)]} {
  set base_db $::env(ECO_BASE)
}
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
if {![info exists ::env(ECO_CHANGE)]} {
  utl::error FLW 150 "ECO_CHANGE names no change file"
}
set change_file $::env(ECO_CHANGE)
file mkdir $eco_dir

read_db $base_db
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------

# The change file is data: it is read in a safe interpreter, and only
# these lists are taken from it.
set keys   {roles new_nets moves connections reroute}
set reader [interp create -safe]
set known  [$reader eval {info vars}]
set channel [open $change_file]
$reader eval [read $channel]
close $channel
foreach name [$reader eval {info vars}] {
  if {$name ni $known && $name ni $keys} {
    utl::error FLW 151 "$change_file sets $name, which is none of: $keys"
  }
}
foreach key $keys {
  set change($key) {}
  if {[$reader eval [list info exists $key]]} {
    set change($key) [$reader eval [list set $key]]
  }
}
interp delete $reader

foreach key {roles moves connections} {
  if {[llength $change($key)] % 2} {
    utl::error FLW 152 "$key in $change_file is not a list of pairs"
  }
}
if {[llength $change(moves)] + [llength $change(connections)] == 0} {
  utl::error FLW 153 "$change_file moves and connects nothing"
}

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

# Names in the change file are written plain; the database escapes the
# brackets of bus bits and arrays.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 154 "no instance $name"
}

proc find_pin {text} {
  set cut  [string last / $text]
  set inst [find_inst [string range $text 0 [expr {$cut - 1}]]]
  set pin  [$inst findITerm [string range $text [expr {$cut + 1}] end]]
  if {$cut < 1 || $pin eq "NULL"} {
    utl::error FLW 155 "no pin $text"
  }
  return $pin
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 156 "no net $name"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------
# Cells before the change
# ------------------------------------------------------------------

# Every instance by name, master, place, orientation and status, to
# prove that the change adds, moves and removes no cell.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

proc compare_cells {before step} {
  set after [cell_snapshot]
  if {$after eq $before} {
    utl::info FLW 157 "$step: [llength $after] cells, none added, moved or removed"
    return
  }
  set shown 0
  foreach old $before new $after {
    if {$old ne $new && $shown < 10} {
      utl::warn FLW 158 "was {$old}, is {$new}"
      incr shown
    }
  }
  utl::error FLW 159 "$step: the cells differ ([llength $before] before, [llength $after] after)"
}

set cells_before [cell_snapshot]

# Every shape of the supply nets, which the change must leave as it is
proc grid_snapshot {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set grid_before [grid_snapshot]

# ------------------------------------------------------------------
# Spares and their roles
# ------------------------------------------------------------------

# A spare is free while no output drives a load and every signal input
# sits on a net that a spare tie cell drives.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match spare_* [[$other getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

set role_insts {}
foreach {name role} $change(roles) {
  set inst [find_inst $name]
  if {![string match spare_* [$inst getName]]} {
    utl::error FLW 160 "$name is not a spare cell"
  }
  if {![spare_is_free $inst]} {
    utl::error FLW 161 "$name is already in use"
  }
  utl::info FLW 162 "$name ([[$inst getMaster] getName]): $role"
  lappend role_insts $inst
}

# ------------------------------------------------------------------
# Incremental routing opened
# ------------------------------------------------------------------

# Same layers and capacities as the flow's routing stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05

global_route -start_incremental

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# Nets and instances that the edits touch. Their dont_touch flags are
# cleared for the edit, since ODB refuses a connection to a dont_touch
# instance (ODB-0369), and set again afterwards.
set touched_nets  [dict create]
set touched_insts [dict create]
set held_insts    {}
set held_nets     {}

proc touch {iterm} {
  global touched_nets touched_insts held_insts held_nets
  set inst [$iterm getInst]
  dict set touched_insts [$inst getName] $inst
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

proc hold_net {net} {
  global touched_nets held_nets
  dict set touched_nets [$net getName] $net
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

foreach name $change(new_nets) {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 163 "new net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  dict set touched_nets $name $net
  utl::info FLW 164 "net $name created"
}

foreach {from to} $change(moves) {
  set source [find_pin $from]
  set target [find_pin $to]
  set net    [$source getNet]
  if {$net eq "NULL"} {
    utl::error FLW 165 "$from has no net to move"
  }
  touch $source
  touch $target
  $source disconnect
  $target connect $net
  utl::info FLW 166 "[$net getName]: from $from to $to"
}

foreach {pin_text net_name} $change(connections) {
  set pin [find_pin $pin_text]
  set net [find_net $net_name]
  touch $pin
  hold_net $net
  $pin connect $net
  utl::info FLW 167 "$pin_text on $net_name"
}

# The router can stop with DRT-1231 (a pin without an access point) on
# a net that the change does not touch. Such nets are listed under
# reroute, so that they lose their wires too and are routed afresh.
foreach net_name $change(reroute) {
  set net [find_net $net_name]
  if {[$net isSpecial]} {
    utl::error FLW 178 "$net_name is a supply net"
  }
  dict set touched_nets [$net getName] $net
}

# ------------------------------------------------------------------
# Edits checked
# ------------------------------------------------------------------

foreach inst $role_insts {
  if {![dict exists $touched_insts [$inst getName]]} {
    utl::error FLW 168 "spare [$inst getName] has a role but no edit"
  }
}
dict for {name inst} $touched_insts {
  if {[string match spare_* $name] && $inst ni $role_insts} {
    utl::error FLW 169 "spare $name is edited but has no role"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 170 "[pin_name $iterm] is left open"
    }
  }
}

# A net that the change left without pins is removed. Every other
# touched net has one driver, and a new net a load as well.
set emptied {}
dict for {name net} $touched_nets {
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    lappend emptied $name
    continue
  }
  if {$drivers != 1 || ($name in $change(new_nets) && $loads == 0)} {
    utl::error FLW 171 "net $name has $drivers drivers and $loads loads"
  }
}
foreach name $emptied {
  set net [dict get $touched_nets $name]
  dict unset touched_nets $name
  set held_nets [lsearch -all -inline -not -exact $held_nets $net]
  odb::dbNet_destroy $net
  utl::info FLW 172 "net $name has no pins left and is removed"
}

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

compare_cells $cells_before "after the edits"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 173 "[dict size $touched_nets] nets to route again: [dict keys $touched_nets]"

global_route -end_incremental -congestion_report_file $eco_dir/eco_metal_congestion.rpt

set drc_report $eco_dir/eco_metal_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Each marker in the router's report starts with its violation type.
if {![file exists $drc_report]} {
  utl::error FLW 177 "the router wrote no $drc_report"
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  utl::error FLW 174 "$markers routing violations left, see $drc_report"
}

dict for {name net} $touched_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 175 "net $name has no wire after routing"
  }
}

# Diodes are cells, so an antenna violation cannot be repaired here.
set antenna_nets [check_antennas -report_file $eco_dir/eco_metal_antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 176 "$antenna_nets nets over the antenna ratio, see $eco_dir/eco_metal_antenna.rpt"
}

compare_cells $cells_before "after routing"
if {[grid_snapshot] ne $grid_before} {
  utl::error FLW 179 "the supply nets' shapes differ after routing"
}
utl::info FLW 180 "[llength $grid_before] supply shapes unchanged"

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

write_db      $eco_dir/10_final.odb
write_def     $eco_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $eco_dir/final.v

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

set base_gds [file dirname $base_db]/final.gds
if {[info exists ::env(ECO_BASE_GDS)]} {
  set base_gds $::env(ECO_BASE_GDS)
}

set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(PDK)          ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_tech

set gds_files [list \
  $cell_dir/gds/sg13g2_stdcell.gds \
  $io_dir/gds/sg13g2_io.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set kept_box [list \
  [expr {[$core xMax] / double($dbu) - $kept_corner}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu) + $kept_corner}]]

exec klayout -zz \
  -rd def_file=$eco_dir/final.def \
  -rd lef_files=[join $lef_files " "] \
  -rd gds_files=[join $gds_files " "] \
  -rd map_file=$klayout_tech/tech/sg13g2.map \
  -rd design=$design \
  -rd kept_box=$kept_box \
  -rd out_file=$eco_dir/final_streamed.gds \
  -r flow/stream_gds.py >@ stdout 2>@ stderr

set die [$block getDieArea]
exec klayout -n sg13g2 -zz -r $klayout_tech/tech/scripts/sealring.py \
  -rd input=$eco_dir/final_streamed.gds \
  -rd width=[expr {[$die dy] / double($dbu)}] \
  -rd height=[expr {[$die dx] / double($dbu)}] \
  -rd output=$eco_dir/final_sealed.gds >@ stdout 2>@ stderr

# The Activ, GatPoly and TopMetal fill is taken from the released GDS
# as it is, and only the Metal1 to Metal5 fill is made again.
exec klayout -zz \
  -rd in_file=$eco_dir/final_sealed.gds \
  -rd base_file=$base_gds \
  -rd out_file=$eco_dir/final.gds \
  -r flow/eco_metal_fill.py >@ stdout 2>@ stderr

file delete $eco_dir/final_streamed.gds $eco_dir/final_sealed.gds
