# ------------------------------------------------------------------
# shift_power.tcl    Typical power of the scan shift activity
# ------------------------------------------------------------------

# Usage: openroad -exit scripts/shift_power.tcl, run by
# scripts/shift_power.sh, which sets the SHIFT_POWER_* variables.

proc finish {verdict} {
  puts $verdict
  exit [expr {[string match "* PASS*" $verdict] ? 0 : 1}]
}

proc result {passed item detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

set failures 0
foreach name {DATABASE SPEF VCD SCOPE WINDOW_NS SHIFTS FLOPS VIRUS_MW VIRUS_RUN} {
  if {![info exists ::env(SHIFT_POWER_$name)] || $::env(SHIFT_POWER_$name) eq ""} {
    result 0 setting "SHIFT_POWER_$name is not set"
    finish "SHIFT POWER FAIL"
  }
  set setting($name) $::env(SHIFT_POWER_$name)
}
foreach name {DATABASE SPEF VCD FLOPS} {
  if {![file exists $setting($name)]} {
    result 0 [string tolower $name] "$setting($name) is missing"
    finish "SHIFT POWER FAIL"
  }
}

# ------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------

# the typical corner of sign-off's power check
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

set_thread_count 4
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $setting(DATABASE)
read_spef $setting(SPEF)

# Only unloaded drivers (ports, tie cells, clock load cells) may lack
# parasitics. The spare cells' outputs are open by design and are not
# counted, so that their 504 pins do not use up the allowance.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  result 0 parasitics "report_parasitic_annotation gave no counts: $annotation"
  finish "SHIFT POWER FAIL"
}
set spare_drivers [regexp -all -line {^\s*spare_\S+/\S+\s*$} $annotation]
set unannotated [expr {$unannotated - $spare_drivers}]
set net_count [llength [get_nets *]]
result [expr {$unannotated <= 0.01 * $net_count && $partial == 0}] parasitics \
  [format "%d drivers without parasitics and %d partly annotated, of %d nets" \
     $unannotated $partial $net_count]

# Loads and input edges as in every mode. read_vcd needs a clock, which
# is removed as soon as the activity is read, so that the power is
# found from the simulated activity of every pin alone, as in sign-off's
# power check.
source constraints/pads.sdc
create_clock -name clk -period 40.0 [get_ports clk]

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

read_vcd -scope $setting(SCOPE) $setting(VCD)
delete_clock [get_clocks clk]

set window_s [expr {$setting(WINDOW_NS) * 1e-9}]

proc toggles {pin} {
  global window_s
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    return -1
  }
  return [expr {$density * $window_s}]
}

# At least 95% of the signal pins of cells with a Liberty model must
# take their activity from the simulation, the share that sign-off asks
# of its workload.
set pins      0
set annotated 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
result [expr {$share >= 95.0}] annotated \
  [format "%.2f%% of %d pins from the simulation, %d without (at least 95%%)" \
     $share $pins [expr {$pins - $annotated}]]

set clock_toggles [toggles [get_ports clk]]
set clock_period  [expr {$clock_toggles > 0 ? 2.0 * $setting(WINDOW_NS) / $clock_toggles : 0.0}]
result [expr {abs($clock_period - 40.0) <= 0.4}] clock_period \
  [format "clk at %.3f ns in the activity (40 ns, within 1%%)" $clock_period]

# A random shift toggles each scan flop about once every two shifts.
# A quarter is the floor, so a chain that holds still or was left out
# of the dump fails.
set floor    [expr {$setting(SHIFTS) / 4.0}]
set flops    0
set missing  {}
set still    {}
set lowest   -1
set sum      0.0
set flop_file [open $setting(FLOPS)]
foreach name [split [string trim [read $flop_file]] \n] {
  incr flops
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]/Q]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set count [toggles $pin]
  if {$count < $floor} {
    lappend still [list $name $count]
  }
  if {$lowest < 0 || $count < $lowest} {
    set lowest $count
  }
  set sum [expr {$sum + max($count, 0)}]
}
close $flop_file
result [expr {$flops > 0 && [llength $missing] == 0}] scan_flops \
  [format "%d flops of the chain order, %d not in the database%s" $flops [llength $missing] \
     [expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]]
result [expr {$flops > 0 && [llength $still] == 0 && [llength $missing] == 0}] scan_toggles \
  [format "Q toggles per flop: lowest %.0f, mean %.1f over %d shifts (at least %.0f each)%s" \
     $lowest [expr {$flops ? $sum / $flops : 0}] $setting(SHIFTS) $floor \
     [expr {[llength $still] ? ", [llength $still] flops below, first [lindex $still 0]" : ""}]]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

report_power -digits 4

set power [sta::design_power [sta::cmd_scene]]
set groups {Total 0 Sequential 4 Combinational 8 Macro 16 Pad 20}
foreach {group offset} $groups {
  lassign [lrange $power $offset [expr {$offset + 3}]] internal switching leakage total
  set milliwatts($group) [expr {$total * 1e3}]
  puts [format "GROUP %-14s %9.3f mW  internal %8.3f  switching %8.3f  leakage %8.4f" \
          $group $milliwatts($group) [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
          [expr {$leakage * 1e3}]]
}

# The clock network is found once the power is known, with the clock
# put back, and lies within the groups above.
set instance_mw [dict create]
foreach inst [get_cells *] {
  dict set instance_mw $inst [expr {1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
create_clock -name clk -period 40.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [$pin instance] 1
  }
}
set clock_mw 0.0
foreach inst [dict keys $clock_cells] {
  set clock_mw [expr {$clock_mw + [dict get $instance_mw $inst]}]
}
puts [format "GROUP %-14s %9.3f mW  %d cells, within the groups above" clock_network $clock_mw \
        [dict size $clock_cells]]
set core_mw [expr {$milliwatts(Total) - $milliwatts(Pad)}]
puts [format "RAIL  %-14s %9.3f mW  %.2f mA at 1.20 V, cells and macros" VDD $core_mw [expr {$core_mw / 1.2}]]
puts [format "RAIL  %-14s %9.3f mW  pad cells, as their Liberty gives it" pads $milliwatts(Pad)]

set shift_mw $milliwatts(Total)
set virus_mw $setting(VIRUS_MW)
result [expr {$shift_mw > 0 && $shift_mw < $virus_mw}] shift_power \
  [format "%.2f mW in shift at 25 MHz against the virus power of %.2f mW (%s), %.1f%%" \
     $shift_mw $virus_mw $setting(VIRUS_RUN) [expr {100.0 * $shift_mw / $virus_mw}]]

if {$failures} {
  finish "SHIFT POWER FAIL ($failures items)"
}
finish [format "SHIFT POWER PASS (%.2f mW against %.2f mW)" $shift_mw $virus_mw]
