# functions that the ECO taps, over nets of the base's synthesised netlist
p2_advance = {u_ingest.p2_advance}
reset = {core_rst}
valid = {u_control.access_valid}
valid_write = {u_control.access_valid} & {u_control.access_write}
wdata_1 = {u_control.access_wdata[1]}
address_0 = {u_control.access_address[0]}
address_21 = {u_control.access_address[2]} & {u_control.access_address[1]}
address_high = ~{u_control.access_address[9]} & ~{u_control.access_address[8]} & ~{u_control.access_address[7]} & ~{u_control.access_address[6]} & ~{u_control.access_address[5]} & ~{u_control.access_address[4]} & ~{u_control.access_address[3]}
