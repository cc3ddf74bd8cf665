foreach {name value} [list OUT [file dirname $::env(ODB)] PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
    NUM_THREADS 2 LOOP_MODE func] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
set mode $::env(LOOP_MODE)
set margin 0.0
if {[info exists ::env(LOOP_MARGIN_PS)] && $::env(LOOP_MARGIN_PS) ne ""} {
  set margin $::env(LOOP_MARGIN_PS)
}
set report $::env(OUT)/reports/loop_paths.rpt
if {[info exists ::env(LOOP_REPORT)] && $::env(LOOP_REPORT) ne ""} {
  set report $::env(LOOP_REPORT)
}
set shift_record $::env(OUT)/reports/loop_exceptions_shift.rpt
if {$mode ni {func shift}} {
  puts "FAIL loop: LOOP_MODE $mode is neither func nor shift"
  exit 1
}

# the slow corner alone, with the routed parasitics where slack is reported
set ::env(VIEW) slow
source flow/setup.tcl
read_db $::env(ODB)
if {$mode eq "func"} {
  if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    puts "FAIL loop: no SPEF given"
    exit 1
  }
  read_spef -corner slow $::env(SPEF)
}

# the mode as sign-off reads it, without the flow's free scan enable
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# the compare-select registers, matched as in flow/report_loop.tcl
set loop_registers {}
set loop_names {}
foreach register [all_registers -cells] {
  if {[string match *u_zbuf.u_cstage*.* [get_full_name $register]]} {
    lappend loop_registers $register
    dict set loop_names [get_full_name $register] 1
  }
}
if {[llength $loop_registers] == 0} {
  puts "FAIL loop: no compare-select registers found"
  exit 1
}
set loop_clocks {}
foreach pin [get_pins -of_objects $loop_registers -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    foreach clock [get_property $pin clocks] {
      dict set loop_clocks [get_name $clock] 1
    }
  }
}
if {[dict size $loop_clocks] == 0} {
  puts "FAIL loop: no clock reaches the compare-select registers"
  exit 1
}

# exceptions as the constraints resolve them on the netlist, read back from write_sdc with every other command skipped
proc read_exceptions {file} {
  set reader [interp create -safe]
  $reader eval {
    set exceptions {}
    proc unknown {args} {}
    foreach kind {cells pins ports nets clocks} {
      proc get_$kind {args} "set found {}; foreach name \[lindex \$args end\] {lappend found \[list $kind \$name\]}; return \$found"
    }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
      proc $command {args} "lappend ::exceptions \[list $command \$args\]"
    }
  }
  set handle [open $file]
  $reader eval [read $handle]
  close $handle
  set exceptions [$reader eval {set exceptions}]
  interp delete $reader
  return $exceptions
}

proc flatten {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {cells pins ports nets clocks}} {
    return [list $value]
  }
  set found {}
  foreach item $value {
    lappend found {*}[flatten $item]
  }
  return $found
}

proc resolve {objects} {
  set found {}
  foreach object $objects {
    lassign $object kind name
    set items [get_$kind -quiet $name]
    if {[llength $items] == 0} {
      error "$kind $name of an exception is not in the design"
    }
    lappend found {*}$items
  }
  return $found
}

# the loop registers among the objects; an empty side, or a clock of the loop, takes in all of them
proc loop_part {objects} {
  if {[llength $objects] == 0} {
    return $::loop_registers
  }
  set part {}
  foreach object $objects {
    lassign $object kind name
    if {$kind eq "clocks" && [dict exists $::loop_clocks $name]} {
      return $::loop_registers
    }
    if {$kind eq "cells" && [dict exists $::loop_names $name]} {
      lappend part {*}[get_cells $name]
    }
    if {$kind eq "pins" && [dict exists $::loop_names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend part {*}[get_pins $name]
    }
  }
  return $part
}

# an exception covers a loop path when STA finds a path it applies to that starts or ends at a loop register
proc covers_loop {arguments} {
  set from {}
  set to {}
  set throughs {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    switch -- [lindex $arguments $index] {
      -from - -rise_from - -fall_from {
        lappend from {*}[flatten [lindex $arguments [incr index]]]
      }
      -to - -rise_to - -fall_to {
        lappend to {*}[flatten [lindex $arguments [incr index]]]
      }
      -through - -rise_through - -fall_through {
        lappend throughs [flatten [lindex $arguments [incr index]]]
      }
      -comment {
        incr index
      }
    }
  }
  set query [list -unconstrained -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
  foreach through $throughs {
    lappend query -through [resolve $through]
  }
  set launch [loop_part $from]
  if {[llength $launch]} {
    set paths [find_timing_paths -from $launch {*}$query {*}[expr {[llength $to] ? [list -to [resolve $to]] : {}}]]
    if {[llength $paths]} {
      return 1
    }
  }
  set capture [loop_part $to]
  if {[llength $capture]} {
    set paths [find_timing_paths -to $capture {*}$query {*}[expr {[llength $from] ? [list -from [resolve $from]] : {}}]]
    if {[llength $paths]} {
      return 1
    }
  }
  return 0
}

proc describe {arguments} {
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      set objects [flatten [lindex $arguments [incr index]]]
      set first [lindex $objects 0 1]
      if {[llength $objects] == 1} {
        lappend words $word $first
      } else {
        lappend words $word "$first and [expr {[llength $objects] - 1}] more"
      }
    } else {
      lappend words $word
    }
  }
  return [join $words]
}

proc check_exceptions {mode file} {
  write_sdc -no_timestamp $file
  set lines {}
  set covering 0
  set exceptions [read_exceptions $file]
  foreach exception $exceptions {
    lassign $exception command arguments
    if {[covers_loop $arguments]} {
      incr covering
      lappend lines "  covers  $mode: $command [describe $arguments]"
    } else {
      lappend lines "  clear   $mode: $command [describe $arguments]"
    }
  }
  return [list [llength $exceptions] $covering $lines]
}

# the shift mode is checked in a session of its own and read back by the functional one
if {$mode eq "shift"} {
  lassign [check_exceptions shift [file rootname $shift_record].sdc] total covering lines
  set handle [open $shift_record w]
  puts $handle "exceptions of shift on $::env(ODB)"
  puts $handle "$total $covering"
  puts $handle [join $lines \n]
  close $handle
  puts "LOOP shift: $covering of $total exceptions cover loop paths, see $shift_record"
  exit 0
}

set failures {}
lassign [check_exceptions func [file rootname $report]_func.sdc] func_total func_covering exception_lines
set shift_total ""
set shift_covering ""
if {[file exists $shift_record] && [file mtime $shift_record] >= [file mtime $::env(ODB)]} {
  set handle [open $shift_record]
  set record [split [string trimright [read $handle]] \n]
  close $handle
  if {[lindex $record 0] eq "exceptions of shift on $::env(ODB)"} {
    lassign [lindex $record 1] shift_total shift_covering
    lappend exception_lines {*}[lrange $record 2 end]
  }
}
if {$shift_total eq ""} {
  lappend failures "no shift-mode exception check of this database in $shift_record (LOOP_MODE=shift)"
}
foreach {name count} [list func $func_covering shift $shift_covering] {
  if {$count ne "" && $count > 0} {
    lappend failures "exceptions of $name cover loop paths ($count)"
  }
}

# worst path to every endpoint of a loop register, and from a loop register to every endpoint
proc path_rows {paths} {
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}
set into [path_rows [find_timing_paths -path_delay max -to $loop_registers -group_path_count 100000 \
  -endpoint_path_count 1]]
set out_of [path_rows [find_timing_paths -path_delay max -from $loop_registers -group_path_count 100000 \
  -endpoint_path_count 1]]
if {[llength $into] == 0 || [llength $out_of] == 0} {
  puts "FAIL loop: [llength $into] paths into and [llength $out_of] out of the compare-select registers"
  exit 1
}
set loop_worst [lindex [lsort -real [list [lindex $into 0 0] [lindex $out_of 0 0]]] 0]
set below 0
foreach row [concat $into $out_of] {
  if {[lindex $row 0] < $margin} {
    incr below
  }
}
if {$below > 0} {
  lappend failures [format "worst slack %.1f ps below %.1f ps on %d paths" $loop_worst $margin $below]
}

# an exception on a loop register would drop its paths from the report, so each must end a constrained path
set unconstrained 0
foreach register $loop_registers {
  set pins [get_pins -of_objects $register -filter "direction == input"]
  if {[llength [find_timing_paths -path_delay max -to $pins]] == 0} {
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained compare-select registers end no constrained path"
}

set handle [open $report w]
puts $handle "Generated by scripts/check_loop.tcl (make check-loop). Do not edit."
puts $handle [format "Compare-select loop paths of %s (%s), parasitics %s, at SS in mode func, margin %.1f ps." \
  [file tail $::env(ODB)] [clock format [file mtime $::env(ODB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1] \
  [file tail $::env(SPEF)] $margin]
puts $handle ""
puts $handle "Summary"
puts $handle [format "  %-44s %d" "compare-select registers" [llength $loop_registers]]
puts $handle [format "  %-44s %d, worst slack %.1f ps" "paths into the registers" [llength $into] [lindex $into 0 0]]
puts $handle [format "  %-44s %d, worst slack %.1f ps" "paths out of the registers" [llength $out_of] [lindex $out_of 0 0]]
puts $handle [format "  %-44s %d" "paths below the margin" $below]
puts $handle [format "  %-44s %d" "registers that end no constrained path" $unconstrained]
puts $handle [format "  %-44s %s of %s" "exceptions of func covering loop paths" $func_covering $func_total]
puts $handle [format "  %-44s %s of %s" "exceptions of shift covering loop paths" \
  [expr {$shift_total eq "" ? "unchecked" : $shift_covering}] [expr {$shift_total eq "" ? "-" : $shift_total}]]
puts $handle "  verdict: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
  puts $handle "  FAIL $failure"
}
puts $handle ""
puts $handle "Exceptions of both modes"
puts $handle [join $exception_lines \n]
foreach {title rows} [list "Paths into the compare-select registers, the worst to each endpoint" $into \
    "Paths out of the compare-select registers, the worst to each endpoint" $out_of] {
  puts $handle ""
  puts $handle $title
  puts $handle [format "  %9s  %-64s  %s" "slack ps" "startpoint" "endpoint"]
  foreach row $rows {
    puts $handle [format "  %9.1f  %-64s  %s" {*}$row]
  }
}
close $handle

foreach failure $failures {
  puts "FAIL loop: $failure, see $report"
}
if {[llength $failures]} {
  exit 1
}
puts [format "LOOP PASS: %d registers, %d paths, worst slack %.1f ps, no exception of func or shift on a loop path, see %s" \
  [llength $loop_registers] [expr {[llength $into] + [llength $out_of]}] $loop_worst $report]
