# the restitch of the tree stage on a database with a functional flop clocked from a spare tie net
source flow/setup.tcl
source flow/scan.tcl
read_db $::env(ODB)
source tests/cases/flop_clock_tied.tcl
scan_restitch
puts "scan_restitch finished"
