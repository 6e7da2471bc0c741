# ------------------------------------------------------------------
# sort_timing_model.tcl    Timing groups of a model in fixed order
# ------------------------------------------------------------------

# Usage: tclsh flow/sort_timing_model.tcl [-check] MODEL SORTED
#
# With -check, SORTED is only compared with MODEL and nothing is written.

proc fail {message} {
  puts "FAIL: $message"
  if {[info exists ::written_path]} {
    file delete $::written_path
  }
  exit 1
}

# One item per line or group, a group as {group HEADER CHILDREN CLOSE}.
# Braces are counted per line, which holds for the model writer's layout
# of one header or one closing brace a line.
proc parse_items {lines index_name {opened 0}} {
  upvar $index_name index
  set items {}
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index
    if {[regexp {"[^"]*[\{\}][^"]*"} $line]} {
      fail "brace inside a quoted string at line $index"
    }
    set opens  [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$opens == 1 && $closes == 0 && [regexp {\{\s*$} $line]} {
      set children [parse_items $lines index $index]
      lappend items [list group $line $children [lindex $lines [expr {$index - 1}]]]
    } elseif {$opens == 0 && $closes == 1 && [regexp {^\s*\}\s*$} $line]} {
      if {$opened == 0} {
        fail "closing brace without a group at line $index"
      }
      return $items
    } elseif {$opens == 0 && $closes == 0} {
      lappend items [list line $line]
    } else {
      fail "line $index holds more than one brace: $line"
    }
  }
  if {$opened > 0} {
    fail "group opened at line $opened is not closed"
  }
  return $items
}

proc read_model {path} {
  if {[catch {open $path r} channel]} {
    fail "cannot read $path"
  }
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set index 0
  list $lines [parse_items $lines index]
}

proc is_timing {item} {
  expr {[lindex $item 0] eq "group" && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} [lindex $item 1]]}
}

proc flatten {items} {
  set lines {}
  foreach item $items {
    if {[lindex $item 0] eq "line"} {
      lappend lines [lindex $item 1]
    } else {
      lassign $item kind header children close
      lappend lines $header {*}[flatten $children] $close
    }
  }
  return $lines
}

# related pin, timing type, sense, then the whole group
proc timing_key {item} {
  set related ""
  set type    ""
  set sense   ""
  foreach child [lindex $item 2] {
    if {[lindex $child 0] ne "line"} {
      continue
    }
    set line [lindex $child 1]
    regexp {^\s*related_pin\s*:\s*"?([^";]*)"?\s*;} $line -> related
    regexp {^\s*timing_type\s*:\s*([^;\s]+)\s*;} $line -> type
    regexp {^\s*timing_sense\s*:\s*([^;\s]+)\s*;} $line -> sense
  }
  join [list $related $type $sense {*}[flatten [list $item]]] "\t"
}

# Timing groups take the places that timing groups held, in key order.
proc sort_items {items} {
  set timings {}
  foreach item $items {
    if {[is_timing $item]} {
      lappend timings [list [timing_key $item] $item]
    }
  }
  set timings [lsort -index 0 $timings]
  set sorted {}
  set next 0
  foreach item $items {
    if {[is_timing $item]} {
      lappend sorted [lindex $timings $next 1]
      incr next
    } elseif {[lindex $item 0] eq "group"} {
      lassign $item kind header children close
      lappend sorted [list group $header [sort_items $children] $close]
    } else {
      lappend sorted $item
    }
  }
  return $sorted
}

# Per group path: the lines and groups other than timing in their order,
# and the timing groups as a sorted list.
proc content {items path result_name} {
  upvar $result_name result
  set others  {}
  set timings {}
  foreach item $items {
    if {[is_timing $item]} {
      lappend timings [join [flatten [list $item]] "\n"]
    } elseif {[lindex $item 0] eq "group"} {
      lappend others [lindex $item 1]
      regsub {\s*\{\s*$} [string trim [lindex $item 1]] {} name
      content [lindex $item 2] "$path/$name" result
    } else {
      lappend others [lindex $item 1]
    }
  }
  if {[info exists result($path)]} {
    fail "two groups share the path $path"
  }
  set result($path) [list $others [lsort $timings]]
}

# ------------------------------------------------------------------
# Sort
# ------------------------------------------------------------------

set check_only [expr {[lindex $argv 0] eq "-check"}]
if {$check_only} {
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
  fail "usage: tclsh flow/sort_timing_model.tcl \[-check\] MODEL SORTED"
}
lassign $argv model_path sorted_path

lassign [read_model $model_path] model_lines model_items

if {!$check_only} {
  set written_path $sorted_path
  set channel [open $sorted_path w]
  puts $channel [join [flatten [sort_items $model_items]] "\n"]
  close $channel
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

lassign [read_model $sorted_path] sorted_lines sorted_items

# same lines
if {[lsort $model_lines] ne [lsort $sorted_lines]} {
  fail "$sorted_path does not hold the same lines as $model_path"
}

# same groups under the same pins
content $model_items  "" model_content
content $sorted_items "" sorted_content
if {[lsort [array names model_content]] ne [lsort [array names sorted_content]]} {
  fail "$sorted_path does not hold the same groups as $model_path"
}
foreach path [lsort [array names model_content]] {
  lassign $model_content($path)  model_others  model_timings
  lassign $sorted_content($path) sorted_others sorted_timings
  if {$model_others ne $sorted_others} {
    fail "$sorted_path differs from $model_path outside the timing groups in $path"
  }
  if {$model_timings ne $sorted_timings} {
    fail "$sorted_path does not hold the timing groups of $model_path in $path"
  }
}

# key order
if {[flatten [sort_items $sorted_items]] ne $sorted_lines} {
  fail "$sorted_path is not in key order"
}

set groups 0
foreach path [array names sorted_content] {
  incr groups [llength [lindex $sorted_content($path) 1]]
}
if {$check_only} {
  puts "$groups timing groups of $sorted_path match $model_path"
} else {
  puts "sorted $groups timing groups of $model_path into $sorted_path"
}
