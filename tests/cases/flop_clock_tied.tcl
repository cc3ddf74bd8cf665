# a functional flop clocked from the tie net of spare cluster 0
set block [ord::get_db_block]
set tie_net [$block findNet spare_c00_lo]
$tie_net setDoNotTouch 0
set clock_pin [[$block findInst {u_backend.multiply_first$_DFF_P_}] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $tie_net
puts "case: u_backend.multiply_first\$_DFF_P_/CLK on spare_c00_lo"
