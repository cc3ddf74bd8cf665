source flow/setup.tcl
source scripts/spare_cells.tcl
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
apply_dont_use $dont_use_patterns
set_parasitics_model
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

# constraints as sign-off reads them, with scan held by case analysis
with_output_to_variable sdc_report {
  read_sdc $::env(CHECK_SDC)
}
puts $sdc_report
set unmatched [regexp -all -line {^.*(not found|no valid objects|matches nothing).*$} $sdc_report]
if {$unmatched} {
  fail "$unmatched constraints in $::env(CHECK_SDC) match nothing"
}

# unused spares are left out of the unclocked pins and unconstrained endpoints by name, since their clock and
# inputs stay on a tie net until an ECO uses them. Every other line of the report, read or not, fails the check.
proc spare_lines_removed {report} {
  set groups {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[string match "Warning: *" $line] || ![string is space [string index $line 0]] || ![llength $groups]} {
      lappend groups [list $line {}]
    } else {
      lset groups end 1 [concat [lindex $groups end 1] [list [string trim $line]]]
    }
  }
  set kept {}
  set removed 0
  foreach group $groups {
    lassign $group heading items
    if {[regexp {^Warning: There (is|are) \d+ (unclocked register/latch pins?|unconstrained endpoints?)\.$} $heading]} {
      set left {}
      foreach item $items {
        set inst [$::block findInst [string range $item 0 [expr {[string last / $item] - 1}]]]
        if {$inst ne "NULL" && [spare_unused $inst]} {
          incr removed
        } else {
          lappend left $item
        }
      }
      if {![llength $left]} continue
      set items $left
      regsub {\d+} $heading [llength $items] heading
    }
    lappend kept $heading {*}[lmap item $items {string cat "  " $item}]
  }
  puts "check_setup: $removed pins of unused spares left out"
  return [join $kept \n]
}
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_report [spare_lines_removed $setup_report]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup on $::env(CHECK_SDC)"
}
with_output_to_variable unconstrained {
  report_checks -unconstrained -path_delay max -format end -group_path_count 10
}
if {[regexp {\(unconstrained\)|unclocked} $unconstrained]} {
  puts $unconstrained
  fail "unconstrained paths on $::env(CHECK_SDC)"
}

# macros inside the die, on the grid, apart from each other and unrotated
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on its net, and each grid in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins are not on a supply net"
}
# before legalisation only the fixed cells, macros and taps, can touch the rails
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $message
    fail "power grid of $net"
  }
}

if {$failures} {
  puts "FAIL $failures flow checks on $::env(ODB)"
  exit 1
}
puts "PASS flow checks on $::env(ODB) with $::env(CHECK_SDC)"
