# ------------------------------------------------------------------
# path_classes.tcl    Setup endpoints sorted into path classes
# ------------------------------------------------------------------

source flow/config.tcl

set database    $::env(PATHS_DB)
set spef_file   $::env(PATHS_SPEF)
set mode        $::env(PATHS_MODE)
set out_dir     $::env(PATHS_OUT)
set slack_limit 0.10
if {[info exists ::env(PATHS_LIMIT)]} {
  set slack_limit $::env(PATHS_LIMIT)
}
file mkdir $out_dir

# ------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------

# Sign-off reads the flow platform's copy of the cell Liberty, an
# earlier revision than the kit's that reads the slow corner about
# 0.13 ns faster on the longest paths, so the classes use it too.
set platform_cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lreplace $liberty_files(slow) 0 0 $platform_cells] {
  read_liberty $lib
}
read_db $database
read_spef $spef_file

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source constraints/$mode.sdc

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# The first rule whose startpoint and endpoint patterns both match
# names the class. Asynchronous checks and bounded crossings come
# first, since their groups and not their units decide them.
set class_rules {
  recovery        {*}                              {*}
  crossing        {*}                              {*}
  sram_read       {*u_macro/*}                     {*}
  bist_compare    {*}                              {*u_collar.fail*}
  bist_control    {*u_mbist_ctrl.* *u_collar.*}    {*}
  delay_line      {*u_delay_line.*}                {*u_tap_bank.*}
  adder_tree      {*u_tap_bank.*}                  {*u_tap_bank.*}
  accumulate      {*}                              {*u_coherent_acc.* *u_noncoherent_acc.*}
  peak_sort       {*}                              {*u_peak_sort.*}
  register_access {*u_spi_target.bus_* *u_reg_file.*} {*}
  sequencer       {*u_pass_sequencer.*}            {*}
  replay_nco      {*u_replay.* *u_carrier_nco.*}   {*u_replay.* *u_carrier_nco.* *u_tap_bank.* *u_delay_line.*}
  code_replica    {*u_gold_code.*}                 {*}
  other           {*}                              {*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_class {group start end} {
  if {$group eq "recovery"} {
    return recovery
  }
  if {$group eq "path_delay"} {
    return crossing
  }
  foreach {class starts ends} $::class_rules {
    if {$class in {recovery crossing}} {
      continue
    }
    if {[matches $start $starts] && [matches $end $ends]} {
      return $class
    }
  }
  return other
}

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

set path_ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_limit]

set endpoints [open $out_dir/${mode}_endpoints.tsv w]
puts $endpoints "class\tslack_ns\tcheck\tstartpoint\tendpoint"
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] * 1e9}]
  set group [$path_end check_role]
  if {[$path_end is_path_delay]} {
    set group path_delay
  }
  set start [get_full_name [sta::get_property $path_end startpoint]]
  set end   [get_full_name [sta::get_property $path_end endpoint]]
  set class [path_class $group $start $end]
  puts $endpoints [format "%s\t%.3f\t%s\t%s\t%s" $class $slack $group $start $end]
  foreach key [list $class all] {
    if {![info exists under($key)]} {
      set under($key) 0
      set failing($key) 0
      set worst($key) $slack
      set worst_start($key) $start
      set worst_end($key) $end
    }
    incr under($key)
    if {$slack < 0.0} {
      incr failing($key)
    }
    if {$slack < $worst($key)} {
      set worst($key) $slack
      set worst_start($key) $start
      set worst_end($key) $end
    }
  }
}
close $endpoints

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set period [get_property [get_clocks clk] period]
set summary [open $out_dir/${mode}_classes.txt w]
puts $summary [format "mode %s, clk %.4f ns, slow corner, endpoints under %.2f ns of setup slack" \
  $mode $period $slack_limit]
puts $summary [format "%-16s %8s %8s %9s  %s" class failing under worst_ns "worst path"]
foreach {class starts ends} $class_rules {
  if {![info exists under($class)]} {
    continue
  }
  puts $summary [format "%-16s %8d %8d %9.3f  %s -> %s" $class $failing($class) $under($class) \
    $worst($class) $worst_start($class) $worst_end($class)]
}
if {[info exists under(all)]} {
  puts $summary [format "%-16s %8d %8d %9.3f" all $failing(all) $under(all) $worst(all)]
} else {
  puts $summary [format "%-16s %8d %8d %9s" all 0 0 -]
}
puts $summary [format "worst slack %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

foreach class [lsort -unique [lmap {class starts ends} $class_rules {set class}]] {
  if {[info exists under($class)]} {
    set target $worst_end($class)
    if {[string first / $target] >= 0} {
      set target [get_pins $target]
    } else {
      set target [get_ports $target]
    }
    report_checks -path_delay max -to $target -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 >> $out_dir/${mode}_worst.rpt
  }
}
