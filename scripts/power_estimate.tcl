# ------------------------------------------------------------------
# power_estimate.tcl    Virus power estimate on a flow database
# ------------------------------------------------------------------

# Environment: POWER_DB (database), POWER_ACTIVITY (a sign-off run's
# activity/activity.tcl), POWER_PARASITICS (placement, global_route or
# a SPEF file). The estimate uses the typical corner, as sign-off does.

source flow/config.tcl
set_thread_count 4

foreach name {POWER_DB POWER_ACTIVITY POWER_PARASITICS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 140 "$name is not set"
  }
}
foreach lib $liberty_files(typ) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Layer and wire figures at the typical scale
foreach layer [array names layer_rc] {
  lassign $layer_rc($layer) resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach via [array names via_rc] {
  set_layer_rc -via $via -resistance $via_rc($via)
}
lassign $layer_rc($wire_rc_layer) resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
lassign $layer_rc($clock_rc_layer) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

set parasitics $::env(POWER_PARASITICS)
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}

# Activity of the virus workload, by pin name
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Cells that the stage added since the run carry no activity of their
# own and get the propagated one. Most pins must match by name, or the
# activity belongs to another netlist.
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
utl::info FLW 141 "$annotated of $pins pins annotated from the run's activity"
if {$annotated < 0.5 * $pins} {
  utl::error FLW 142 "fewer than half the pins match the activity of $::env(POWER_ACTIVITY)"
}

report_power
