# pt_tvalid's setup to core_clk for rising data, set far from any value the model gives
/pin("pt_tvalid")/,/timing_type : setup_rising/{
  /timing_type : setup_rising/{
    n
    n
    s/values("[^"]*")/values("500.00000")/
  }
}
