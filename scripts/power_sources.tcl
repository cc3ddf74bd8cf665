read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bump array: one bump every 21.6 um along the block, supplies alternating, in two rows 43.6 um apart
# about the die's middle
set bump_pitch 21.6
set first_bump 10.8
set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set rows [list [expr {$middle - 21.8}] [expr {$middle + 21.8}]]
set pad 14.0
set point 1.6

proc fail {message} {
  puts stderr "power_sources: $message"
  exit 1
}

# M9 straps of each supply, as x ranges in um
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set straps($name) [lsort -unique $straps($name)]
  if {![llength $straps($name)]} {
    fail "no M9 straps on $name"
  }
}

# points along each strap that lies wholly under a pad
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach name {VDD VSS} {
  set points($name) {}
}
set index 0
for {set x $first_bump} {$x + $pad / 2 <= $width} {set x [expr {$x + $bump_pitch}]} {
  set name [lindex {VDD VSS} [expr {$index % 2}]]
  incr index
  set under 0
  foreach strap $straps($name) {
    lassign $strap x0 x1
    if {$x0 < $x - $pad / 2 || $x1 > $x + $pad / 2} continue
    incr under
    set centre [expr {($x0 + $x1) / 2}]
    set count [expr {int($pad / $point)}]
    foreach row $rows {
      for {set step 0} {$step < $count} {incr step} {
        set y [expr {$row - $count * $point / 2 + $point * ($step + 0.5)}]
        lappend points($name) [format {["M9", %.2f, %.2f]} $centre $y]
      }
    }
  }
  if {!$under} {
    fail "no $name strap under the bump at x = $x"
  }
}

set handle [open $::env(SOURCES) w]
foreach name {VDD VSS} {
  puts $handle "sources.$name = \[[join $points($name) {, }]\]"
}
close $handle
