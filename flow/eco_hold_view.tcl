# ------------------------------------------------------------------
# eco_hold_view.tcl    Hold and setup of one mode at one corner
# ------------------------------------------------------------------

# A read-only session for eco_hold.tcl. It loads one corner alone, as
# sign-off does: with several corners in one session a clock behind a
# test mux gets the slow corner's latency at the fast one too.
#
# ECO_DB      the routed database
# ECO_STAGE   the prefix of its SPEF files (ECO_STAGE_CORNER.spef)
# HOLD_MODE   one of the modes of flow/config.tcl
# HOLD_CORNER one of the flow's corners
# HOLD_BOUND  hold endpoints under this slack (ns) are listed
#
# It writes ECO_STAGE_hold_MODE_CORNER.tsv:
#   worst   hold|setup  slack
#   short   pin         hold slack      (every endpoint under HOLD_BOUND)
#   setup   pin         setup slack     (register data and scan pins, and
#                                        the memories' inputs)

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
set_thread_count 2

set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set bound  $::env(HOLD_BOUND)
set stage  $::env(ECO_STAGE)
if {$mode ni $modes || $corner ni $corners} {
  utl::error FLW 230 "no mode $mode or corner $corner in flow/config.tcl"
}

set corners [list $corner]
eco_load $::env(ECO_DB) [list constraints/$mode.sdc]
read_spef -corner $corner $build_dir/${stage}_$corner.spef

set out [open $build_dir/${stage}_hold_${mode}_$corner.tsv w]
foreach {kind delay} {hold min setup max} {
  # one path for each path group
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 232 "$mode at $corner: no $kind path"
  }
  puts $out "worst\t$kind\t[format %.4f $worst]"
}

set short 0
foreach path [find_timing_paths -path_delay min -slack_max $bound -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  puts $out "short\t[get_full_name $pin]\t[format %.4f [get_property $path slack]]"
  incr short
}

set pins [get_pins -hierarchical {*/D */SCD */SCE}]
foreach master $sram_masters {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 1e6} {
    puts $out "setup\t[get_full_name $pin]\t[format %.4f $slack]"
  }
}
close $out
utl::info FLW 231 "$mode at $corner: $short hold endpoints under $bound ns"
