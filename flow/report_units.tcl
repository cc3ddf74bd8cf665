# worst setup path at the slow corner for each unit, named by the first two levels of the instance path
set units {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set unit [join [lrange [split $name .] 0 1] .]
  if {[llength [split $name .]] < 3} {
    set unit top
  }
  dict lappend units $unit $register
}
set handle [open $out/reports/${stage}_units.rpt w]
puts $handle [format "%-28s %6s %9s  %s" unit flops slack_ps startpoint]
dict for {unit registers} $units {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $registers -sort_by_slack] 0]
  if {$path eq ""} {
    puts $handle [format "%-28s %6d %9s" $unit [llength $registers] -]
    continue
  }
  puts $handle [format "%-28s %6d %9.1f  %s" $unit [llength $registers] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $handle
