# a multicycle path from the compare-select bank registers, which the loop check must refuse
set_multicycle_path 2 -setup -from [get_cells u_ingest.u_zbuf.u_cstage.c_bank*]
