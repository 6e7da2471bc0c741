# ------------------------------------------------------------------
# synth.tcl    Yosys synthesis to SG13G2 standard cells
# ------------------------------------------------------------------

yosys -import
package require json

# ------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

# DESIGN_FILE names another design file.
set design_file $root/design.json
if {[info exists ::env(DESIGN_FILE)]} {
  set design_file [file join $root $::env(DESIGN_FILE)]
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir $root/build/$top
}
file mkdir $build_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib   $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macro_libs {}
foreach macro [dict get $design macros] {
  lappend macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Kit cells instantiated in the RTL (pads, clock gates, clock muxes,
# memories) stay black boxes and are never remapped.
foreach lib [list $cell_lib $io_lib {*}$macro_libs] {
  read_liberty -lib $lib
}

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

set sources {}
foreach file [dict get $design files] {
  lappend sources [file join $root $file]
}
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

synth -top $top -run :fine
synth -top $top -run fine:check -noabc

# ------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------

# Flops are named while each module still holds its own wires. Named
# after flattening, a flop takes whichever alias of its output sorts
# first, often the input port of a synchronizer.
splitnets
yosys rename -wire t:*DFF*

flatten
delete {t:$scopeinfo}
opt -purge

# ------------------------------------------------------------------
# Flip-flop mapping
# ------------------------------------------------------------------

# Clock gates stay with the RTL's own instances. Buffering is left to
# placement repair, so ABC keeps only its smallest buffer, which it
# needs to build a netlist at all.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

# ------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------

# delay-oriented mapping, without the stock script's buffer step
setundef -zero
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -liberty $cell_lib {*}$dont_use_args -script $abc_script
opt_clean -purge

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ------------------------------------------------------------------
# Cell report
# ------------------------------------------------------------------

set macro_lib_args {}
foreach lib $macro_libs {
  lappend macro_lib_args -liberty $lib
}
tee -q -o $build_dir/1_synth_stat.txt stat -liberty $cell_lib -liberty $io_lib {*}$macro_lib_args

# count and standard-cell area of a selection
proc cell_figures {lib selection} {
  set report [json::json2dict [tee -q -s result.string stat -json -liberty $lib {*}$selection]]
  set module [lindex [dict values [dict get $report modules]] 0]
  return [list [dict get $module num_cells] [dict get $module area]]
}

set standard {t:sg13g2_* t:sg13g2_IOPad* %d}
set logic    [concat $standard {t:sg13g2_buf_* %d t:sg13g2_tie* %d}]
set flops    {t:sg13g2_*df*}
set extras   {t:sg13g2_buf_* t:sg13g2_tie*}

set channel [open $build_dir/1_synth_cells.txt w]
puts $channel [format "%-34s %8s %12s" "Group" "Cells" "Area (um2)"]
foreach {group selection} [list \
    "logic cells, without buffers, ties" $logic \
    "flip-flops"                          $flops \
    "buffers and ties"                    $extras \
    "all standard cells"                  $standard] {
  lassign [cell_figures $cell_lib $selection] count area
  puts $channel [format "%-34s %8d %12.1f" $group $count $area]
}
close $channel
