# ------------------------------------------------------------------
# spare_clock.tcl    Clock of the rehearsal's spare flop, and its skew
# ------------------------------------------------------------------

# Usage: SPARE_CLOCK_DB=build/eco_metal/10_final.odb
#        SPARE_CLOCK_SPEF_DIR=build/signoff/eco/parasitics
#        openroad -exit eco/spare_clock.tcl
# For each corner, in a session of its own with sign-off's SPEF, prints
# the net and buffers that clock the spare flop, its clock arrival
# against the registers it exchanges data with, and the worst setup and
# hold path into and out of it with both clock network delays, in the
# functional mode. Ends with SPARE CLOCK PASS, or FAIL on anything that
# cannot be read.

source flow/config.tcl


array set signoff_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

proc finish {verdict} {
  puts $verdict
  exit [expr {[string match "* PASS" $verdict] ? 0 : 1}]
}

foreach name {SPARE_CLOCK_DB SPARE_CLOCK_SPEF_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name is not set or names nothing"
    finish "SPARE CLOCK FAIL"
  }
}

if {![info exists ::env(SPARE_CLOCK_CORNER)]} {
  set failed 0
  foreach corner $view_corners {
    set ::env(SPARE_CLOCK_CORNER) $corner
    catch {exec openroad -no_init -no_splash -threads $thread_count -exit [info script] 2>@1} output
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|SPARE|corner|  )} $line]} {
        puts $line
      }
    }
    if {![regexp -line "^SPARE CLOCK $corner PASS\$" $output]} {
      set failed 1
    }
  }
  finish [expr {$failed ? "SPARE CLOCK FAIL" : "SPARE CLOCK PASS"}]
}

set corner $::env(SPARE_CLOCK_CORNER)
set_thread_count $thread_count
define_corners $corner
foreach lib $liberty_files($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(SPARE_CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set spef $::env(SPARE_CLOCK_SPEF_DIR)/$signoff_corner($corner).spef
if {![file exists $spef]} {
  puts "FAIL  $spef is missing"
  finish "SPARE CLOCK $corner FAIL"
}
read_spef -corner $corner $spef

# The spare flop that the change put on the clock: the one spare flop
# whose clock pin no longer sits on its group's tie cell.
set block [ord::get_db_block]
set taken {}
foreach candidate [$block getInsts] {
  if {![regexp {^spare_.*_flop_[0-9]+$} [$candidate getName]]} {
    continue
  }
  set net [[$candidate findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    lappend taken $candidate
  }
}
if {[llength $taken] != 1} {
  puts "FAIL  [llength $taken] spare flops on a clock, not 1"
  finish "SPARE CLOCK $corner FAIL"
}
set inst [lindex $taken 0]
set flop [$inst getName]
set clock_net [[$inst findITerm CLK] getNet]
set buffers {}
set net $clock_net
while {$net ne "NULL"} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set cell [$driver getInst]
  lappend buffers "[$cell getName] ([[$cell getMaster] getName])"
  set input [$cell findITerm A]
  if {$input eq "NULL"} {
    break
  }
  set net [$input getNet]
}
puts "corner $corner: $flop/CLK on [$clock_net getName], [llength $buffers] cells back to [lindex $buffers end]"
puts "  leaf driver [lindex $buffers 0], [expr {[llength [$clock_net getITerms]] - 1}] clock pins on the leaf"

proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

# Clock arrival at a clock pin, from the worst path that starts there:
# its launch clock network delay.
proc clock_arrival {pin min_max} {
  set text [report_text -from [get_pins $pin] -path_delay $min_max -format full -digits 4]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $text -> value]} {
    return ""
  }
  return $value
}

# Worst path to or from the flop, with both clock network delays.
proc path_line {label args} {
  set text [report_text {*}$args -format full -digits 4]
  set delays [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $text]
  if {[llength $delays] != 4 || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts "FAIL  $label: no path read"
    return 0
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  set launch  [lindex $delays 1]
  set capture [lindex $delays 3]
  puts [format "  %-12s %-44s -> %-44s launch %.4f capture %.4f skew %+.4f slack %+.4f" \
    $label $start $end $launch $capture [expr {$capture - $launch}] $slack]
  return 1
}

set ok 1
set spare_max [clock_arrival $flop/CLK max]
if {$spare_max eq ""} {
  puts "FAIL  no clock arrival at $flop/CLK"
  finish "SPARE CLOCK $corner FAIL"
}
puts [format "  clock arrival at %s/CLK: %.4f ns" $flop $spare_max]
foreach partner {
  {u_core.u_reg_file.int_enable[4]$_DFFE_PN0P_}
  {u_core.u_reg_file.irq$_DFF_PN0_}
  {u_core.u_reg_file.bus_rdata[12]$_DFFE_PN0P_}
  {u_core.u_spi_target.bus_wdata[12]$_DFFE_PN0P_}
  {u_core.u_spi_target.bus_write$_DFF_PN0_}
} {
  set value [clock_arrival $partner/CLK max]
  if {$value eq ""} {
    puts "FAIL  no clock arrival at $partner/CLK"
    set ok 0
    continue
  }
  puts [format "  clock arrival at %-48s %.4f ns, spare flop minus it %+.4f ns" $partner/CLK $value [expr {$spare_max - $value}]]
}

set ok [expr {[path_line "setup in"  -to   [get_pins $flop/D] -path_delay max] && $ok}]
set ok [expr {[path_line "hold in"   -to   [get_pins $flop/D] -path_delay min] && $ok}]
set ok [expr {[path_line "setup out" -from [get_pins $flop/CLK] -path_delay max] && $ok}]
set ok [expr {[path_line "hold out"  -from [get_pins $flop/CLK] -path_delay min] && $ok}]
finish [expr {$ok ? "SPARE CLOCK $corner PASS" : "SPARE CLOCK $corner FAIL"}]
