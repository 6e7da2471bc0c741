# ------------------------------------------------------------------
# eco_metal.tcl    Metal-only change on the released database
# ------------------------------------------------------------------

source flow/config.tcl
set stage_script [info script]

# ------------------------------------------------------------------
# Held-wire route
# ------------------------------------------------------------------

# Every wire of a net as special wires: the path reader gives segments
# and vias, and the patches (RECT) that it skips are read from the raw
# wire, whose RECT opcode (14) holds the corners relative to the last
# point.
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire  [odb::dbSWire_create $net ROUTED]
  set reader [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set step   [odb::dbWirePathShape]
  set shapes  0
  set patched 0
  $reader begin $wire
  while {[$reader getNextPath $path]} {
    set before $shapes
    while {[$reader getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set point [$step cget -point]
        set via   [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    if {$shapes == $before} {
      set patched 1
    }
  }

  if {$patched} {
    set corners {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        lappend corners $layer {*}$point
      }
    }
    set offsets {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 14} {
        lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
    if {[llength $offsets] * 3 != [llength $corners]} {
      utl::error FLW 181 "[$net getName]: [llength $offsets] patches in the wire, [expr {[llength $corners] / 3}] decoded"
    }
    foreach {layer x y} $corners offset $offsets {
      lassign $offset x1 y1 x2 y2
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}] NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  return $shapes
}

# The main session starts this script again with ECO_HELD_DEF set. In
# that scratch session, read from the patched DEF, every net outside the
# list is made special with its wire as special wires, which the router
# keeps as they are, and only the listed nets are routed. It reads the
# DEF because the router is known to crash on nets made special in a
# session read from an .odb.
if {[info exists ::env(ECO_HELD_DEF)]} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(ECO_HELD_DEF)
  set block [ord::get_db_block]
  set out   $::env(ECO_HELD_OUT)

  set routed [dict create]
  set channel [open $::env(ECO_HELD_NETS)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set routed $name 1
    }
  }
  close $channel
  # A held neighbour that the main session released still has its wire
  # in the DEF, and is routed afresh like the touched nets.
  dict for {name value} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 182 "$name is no signal net of $::env(ECO_HELD_DEF)"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set held   0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    incr shapes [hold_wire $net]
    $net setSpecial
    incr held
  }
  utl::info FLW 183 "$held nets held with $shapes special shapes, [dict size $routed] nets to route"

  # Same layers and capacities as the flow's routing stage
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment Metal2 0.40
  set_global_routing_layer_adjustment Metal3 0.20
  set_global_routing_layer_adjustment Metal4 0.10
  set_global_routing_layer_adjustment Metal5 0.05

  global_route -congestion_report_file ${out}_congestion.rpt
  # More access points per pin let the router step around held wires
  # over a pin (8 markers left on release 1.2 with the default, 4 with
  # eight). A marker that a held wire causes stays from the third
  # iteration on, so ten iterations suffice before the main session
  # releases that wire.
  file delete ${out}_drc.rpt
  detailed_route -output_drc ${out}_drc.rpt -verbose 1 \
    -min_access_points 8 -droute_end_iter 10
  write_def ${out}.def
  exit
}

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

# The unchanged base as DEF, for the router check that classifies
# markers between held wires
write_def $eco_dir/eco_metal_base.def

# ------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------

# The change file is data: it is read in a safe interpreter, and only
# these lists are taken from it.
set keys   {roles new_nets moves connections reroute parked}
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

foreach key {roles moves connections parked} {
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

proc lookup_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_net {name} {
  set net [lookup_net $name]
  if {$net eq "NULL"} {
    utl::error FLW 156 "no net $name"
  }
  return $net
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

# Every signal net's wire as its raw opcodes and data, which equal only
# for the same shapes and vias in the same order
proc wire_snapshot {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set text {}
    if {$wire ne "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend text [$wire getOpcode $i] [$wire getData $i]
      }
    }
    dict set wires [$net getName] $text
  }
  return $wires
}

set wires_before [wire_snapshot]
utl::info FLW 184 "[dict size $wires_before] signal nets' wires recorded"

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

# A tie output that a move left open drives a net of its own, since
# sign-off counts a cell with no connected pin as removed. Such a parked
# net has one driver, no load and no wire.
set parked_nets {}
foreach {pin_text net_name} $change(parked) {
  set pin [find_pin $pin_text]
  if {[lookup_net $net_name] ne "NULL"} {
    utl::error FLW 185 "parked net $net_name exists already"
  }
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 186 "$pin_text is on [[$pin getNet] getName], not open"
  }
  if {![$pin isOutputSignal]} {
    utl::error FLW 187 "$pin_text is no output"
  }
  set net [odb::dbNet_create $block $net_name]
  touch $pin
  $pin connect $net
  dict set touched_nets $net_name $net
  lappend parked_nets $net_name
  utl::info FLW 188 "$pin_text parked on $net_name"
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
  if {$name in $parked_nets} {
    if {$drivers != 1 || $loads != 0} {
      utl::error FLW 189 "parked net $name has $drivers drivers and $loads loads"
    }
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
# Held-wire route
# ------------------------------------------------------------------

# Touched nets lose their wires, and those with two pins or more are
# routed afresh. Every other signal net keeps its wire.
set routed_nets [dict create]
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$name ni $parked_nets && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set routed_nets $name $net
  }
}

write_def $eco_dir/eco_metal_patched.def

# Scratch session of this script on a DEF, with the listed nets routed
# and every other net held
proc route_held {def_file net_list out} {
  set ::env(ECO_HELD_DEF)  $def_file
  set ::env(ECO_HELD_NETS) $net_list
  set ::env(ECO_HELD_OUT)  $out
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    -log $out.log $::stage_script >@ stdout 2>@ stderr
  unset ::env(ECO_HELD_DEF) ::env(ECO_HELD_NETS) ::env(ECO_HELD_OUT)
  foreach file [list $out.def ${out}_drc.rpt] {
    if {![file exists $file]} {
      utl::error FLW 177 "the held-wire route wrote no $file"
    }
  }
}

# Each marker of the router's report as {type layer box sources}
proc read_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set starts {}
  foreach item [regexp -all -inline -indices -line {^\s*violation type:.*$} $text] {
    lappend starts [lindex $item 0]
  }
  if {[llength $starts] == 0} {
    if {[string trim $text] ne ""} {
      utl::error FLW 200 "$report holds no marker that can be read"
    }
    return {}
  }
  lappend starts [string length $text]
  set markers {}
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set item [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
    if {![regexp {violation type:\s*([^\n]*)} $item -> type] ||
        ![regexp {srcs:\s*([^\n]*)} $item -> sources] ||
        ![regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)} $item -> x1 y1 x2 y2 layer]} {
      utl::error FLW 201 "$report: marker not understood: [string trim $item]"
    }
    lappend markers [list [string trim $type] $layer [list $x1 $y1 $x2 $y2] [string trim $sources]]
  }
  return $markers
}

# Held wires can cover a pin that the change newly connects, which the
# router cannot reach then. A held net that a marker on a routed net
# names is released, loses its wire and is routed with the touched nets
# in the next round, for at most three rounds.
set routed_list $eco_dir/eco_metal_routed_nets.txt
set released_nets {}
for {set round 1} {1} {incr round} {
  set channel [open $routed_list w]
  foreach name [dict keys $routed_nets] {
    puts $channel $name
  }
  close $channel
  utl::info FLW 173 "round $round: [dict size $routed_nets] nets to route: [dict keys $routed_nets]"

  set route_out $eco_dir/eco_metal_route_$round
  route_held $eco_dir/eco_metal_patched.def $routed_list $route_out

  set touched_markers {}
  set held_markers    {}
  set neighbours      [dict create]
  foreach marker [read_markers ${route_out}_drc.rpt] {
    set names {}
    # The sources are split on spaces and not read as a list, which
    # would drop the backslashes of escaped bus names (run ct-4's
    # rehearsal classed a short on id_version_value\[0\] as between held
    # wires).
    foreach source [split [lindex $marker 3] " "] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend names $name
      }
    }
    set on_routed 0
    foreach name $names {
      if {[dict exists $routed_nets $name]} {
        set on_routed 1
      }
    }
    if {!$on_routed} {
      lappend held_markers $marker
      continue
    }
    lappend touched_markers $marker
    foreach name $names {
      set net [$block findNet $name]
      if {![dict exists $routed_nets $name] && $net ne "NULL" && ![$net isSpecial]} {
        dict set neighbours $name $net
      }
    }
  }
  if {[llength $touched_markers] == 0 || $round == 3 || [dict size $neighbours] == 0} {
    break
  }
  utl::warn FLW 209 "round $round: [llength $touched_markers] markers on routed nets, held neighbours released: [dict keys $neighbours]"
  dict for {name net} $neighbours {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed_nets $name $net
    lappend released_nets $name
  }
}

# A marker between held wires only must also be found by the same
# router check on the unchanged base, or the change added it. The router
# stops without a net to route (DRT-0626), so that check routes the
# routed nets that the base has.
set base_markers {}
if {[llength $held_markers] > 0} {
  set base_list $eco_dir/eco_metal_base_nets.txt
  set channel [open $base_list w]
  foreach name [dict keys $routed_nets] {
    if {[dict exists $wires_before $name]} {
      puts $channel $name
    }
  }
  close $channel
  route_held $eco_dir/eco_metal_base.def $base_list $eco_dir/eco_metal_base_route
  set base_markers [read_markers $eco_dir/eco_metal_base_route_drc.rpt]
}

set base_count [dict create]
foreach marker $base_markers {
  dict incr base_count [lrange $marker 0 2]
}
set added_markers {}
set channel [open $eco_dir/eco_metal_markers.rpt w]
puts $channel "class\ttype\tlayer\tbox\tsources"
foreach marker $touched_markers {
  puts $channel "routed net\t[join $marker \t]"
}
foreach marker $held_markers {
  set key [lrange $marker 0 2]
  if {[dict exists $base_count $key] && [dict get $base_count $key] > 0} {
    dict incr base_count $key -1
    puts $channel "held, in base\t[join $marker \t]"
  } else {
    lappend added_markers $marker
    puts $channel "held, added\t[join $marker \t]"
  }
}
close $channel
utl::info FLW 202 "router markers: [llength $touched_markers] on routed nets, [llength $held_markers] between held wires ([llength $base_markers] on the unchanged base, [llength $added_markers] added)"
if {[llength $touched_markers] > 0} {
  utl::error FLW 174 "[llength $touched_markers] router markers on routed nets, see $eco_dir/eco_metal_markers.rpt"
}
if {[llength $added_markers] > 0} {
  utl::error FLW 203 "[llength $added_markers] router markers between held wires that the base lacks, see $eco_dir/eco_metal_markers.rpt"
}
utl::info FLW 210 "[dict size $routed_nets] nets routed ([llength $released_nets] held neighbours released: $released_nets), listed in $routed_list"

# ------------------------------------------------------------------
# Routed wires spliced in
# ------------------------------------------------------------------

# The NETS statements of the named nets in a DEF, as text
proc read_def_nets {def_file names} {
  set statements [dict create]
  foreach name $names {
    dict set statements $name ""
  }
  set channel [open $def_file]
  set in_nets 0
  set current ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[dict exists $statements $name] ? $name : ""}]
    }
    if {$current ne ""} {
      dict append statements $current " $line"
    }
  }
  close $channel
  return $statements
}

# The routing of one DEF net statement written into the net's new wire
# as read_def would encode it
proc encode_routing {net statement} {
  set tech    [ord::get_db_tech]
  set block   [ord::get_db_block]
  set rule    [$net getNonDefaultRule]
  set tokens  [regexp -all -inline {\S+} $statement]
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set type  ""
  set state none
  set paths 0
  set i 0
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    incr i
    if {$type eq ""} {
      if {$token eq "+" && [lindex $tokens $i] in {ROUTED FIXED COVER NOSHIELD}} {
        set type  [lindex $tokens $i]
        set state layer
        incr i
      }
      continue
    }
    if {$token in {+ ;}} {
      set type ""
      continue
    }
    switch -- $token {
      NEW {
        set state layer
      }
      TAPER {
        set taper 1
      }
      ( {
        set values {}
        while {[set token [lindex $tokens $i]] ne ")"} {
          lappend values $token
          incr i
        }
        incr i
        lassign $values x y extension
        if {$x eq "*"} {set x $last_x}
        if {$y eq "*"} {set y $last_y}
        if {$state eq "start"} {
          if {$rule ne "NULL" && !$taper} {
            $encoder newPath $layer $type [$rule getLayerRule $layer]
          } else {
            $encoder newPath $layer $type
          }
          incr paths
          set state path
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension 0
        }
        set last_x $x
        set last_y $y
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 4}]] x1 y1 x2 y2
        incr i 6
        $encoder addRect $x1 $y1 $x2 $y2
      }
      default {
        if {$state eq "layer"} {
          set layer [$tech findLayer $token]
          if {$layer eq "NULL"} {
            utl::error FLW 204 "[$net getName]: no layer $token"
          }
          set taper 0
          set state start
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          utl::error FLW 205 "[$net getName]: $token in its routing is not understood"
        }
      }
    }
  }
  $encoder end
  return $paths
}

set statements [read_def_nets $route_out.def [dict keys $routed_nets]]
dict for {name net} $routed_nets {
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 206 "net $name has a wire before the splice"
  }
  if {[encode_routing $net [dict get $statements $name]] == 0} {
    utl::error FLW 175 "net $name has no wire after routing"
  }
}

# ------------------------------------------------------------------
# Held wires checked
# ------------------------------------------------------------------

set wires_after [wire_snapshot]
set changed {}
set kept    0
dict for {name text} $wires_before {
  if {[dict exists $touched_nets $name] || $name in $released_nets} {
    continue
  }
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $text} {
    lappend changed $name
  } else {
    incr kept
  }
}
dict for {name text} $wires_after {
  if {![dict exists $wires_before $name] && ![dict exists $touched_nets $name]} {
    lappend changed $name
  }
}
foreach name $parked_nets {
  if {[dict get $wires_after $name] ne ""} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  utl::error FLW 207 "[llength $changed] nets outside the routed ones have other wires: [lrange $changed 0 19]"
}
utl::info FLW 208 "$kept held signal nets keep their wires exactly"

foreach file [glob -nocomplain $eco_dir/eco_metal_*.def] {
  file delete $file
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
  -rd masks_file=$eco_dir/eco_metal_masks.tsv \
  -r flow/eco_metal_fill.py >@ stdout 2>@ stderr

file delete $eco_dir/final_streamed.gds $eco_dir/final_sealed.gds
