# every path into and out of the compare-select registers at the slow corner, the worst one per endpoint
set loop_registers {}
foreach register [all_registers -cells] {
  if {[string match *u_zbuf.u_cstage*.* [get_full_name $register]]} {
    lappend loop_registers $register
  }
}
set loop_file $out/reports/${stage}_loop.rpt
set handle [open $loop_file w]
puts $handle "compare-select registers: [llength $loop_registers]"
close $handle
report_checks -path_delay max -corner slow -to $loop_registers -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 1 >> $loop_file
report_checks -path_delay max -corner slow -from $loop_registers -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 1 >> $loop_file
report_checks -path_delay max -corner slow -from $loop_registers -to $loop_registers \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $loop_file
set loop_worst [lindex [lsort -real [concat \
  [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $loop_registers -sort_by_slack] 0] slack] \
  [get_property [lindex [find_timing_paths -path_delay max -corner slow -from $loop_registers -sort_by_slack] 0] slack]]] 0]
utl::info FLW 40 [format "loop: %d registers, worst slack %.1f ps, see %s" [llength $loop_registers] $loop_worst $loop_file]
