module control_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,

  output logic [15:0]  cfg_col_scale,
  output logic [2:0]   cfg_close_dist,
  output logic [15:0]  cfg_knn_cutoff,
  output logic [4:0]   cfg_class_count,
  output logic [383:0] cfg_row_table,
  output logic [879:0] cfg_quant,

  output logic         run_start,
  output logic         run_stop,
  input  logic         ing_accepting,
  input  logic         ing_sync,
  input  logic         ing_clearing,
  input  logic         ing_quiet,
  input  logic         ing_ring_full,
  input  logic         be_idle,
  input  logic         cnt_admitted,
  input  logic         cnt_no_return,
  input  logic         cnt_late,
  input  logic         cnt_revolution,
  input  logic         cnt_pixel,

  output logic         wt_valid,
  output logic         wt_write,
  output logic [8:0]   wt_addr,
  output logic [31:0]  wt_wdata,
  input  logic         wt_done,
  input  logic [31:0]  wt_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RUNNING,
    STOPPING
  } run_state_t;

  run_state_t  run_state;
  logic        idle;
  logic        running;
  logic        stopping;

  logic [31:0] points_admitted;
  logic [31:0] points_no_return;
  logic [31:0] points_late;
  logic [31:0] revolutions;
  logic [31:0] pixels_out;
  logic        late_error;
  logic        ring_error;

  logic        is_control;
  logic        is_status;
  logic        is_col_scale;
  logic        is_close_dist;
  logic        is_knn_cutoff;
  logic        is_class_count;
  logic        is_errors;
  logic        is_counter;
  logic        is_row;
  logic        is_quant;
  logic        is_weight;
  logic        is_config;
  logic        in_range;
  logic        error;
  logic        write;
  logic        config_write;
  logic        scalar_write;
  logic        row_write;
  logic        quant_write;
  logic [31:0] read_value;
  logic [5:0]  quant_index;
  logic [21:0] quant_entry;

  logic        scalar_clk;
  logic        row_clk;
  logic        quant_clk;

  assign idle     = run_state == IDLE;
  assign running  = run_state == RUNNING;
  assign stopping = run_state == STOPPING;

  // decode
  assign is_control     = access_address == 10'h000;
  assign is_status      = access_address == 10'h001;
  assign is_col_scale   = access_address == 10'h002;
  assign is_close_dist  = access_address == 10'h003;
  assign is_knn_cutoff  = access_address == 10'h004;
  assign is_class_count = access_address == 10'h005;
  assign is_errors      = access_address == 10'h006;
  assign is_counter     = (access_address >= 10'h008) & (access_address <= 10'h00C);
  assign is_row         = access_address[9:6] == 4'b0001;
  assign is_quant       = (access_address[9:7] == 3'b001) & (access_address[6:0] < 7'd40);
  assign is_weight      = access_address[9];
  assign is_config      = is_col_scale | is_close_dist | is_knn_cutoff | is_class_count | is_row | is_quant;
  assign quant_index    = access_address[5:0];

  always_comb begin
    in_range = 1'b1;
    if (is_col_scale) begin
      in_range = access_wdata[15:0] != 16'd0;
    end
    if (is_close_dist) begin
      in_range = (access_wdata[2:0] >= 3'd1) & (access_wdata[2:0] <= 3'd4);
    end
    if (is_class_count) begin
      in_range = (access_wdata[4:0] >= 5'd1) & (access_wdata[4:0] <= 5'd16);
    end
  end

  // access rules
  always_comb begin
    error = 1'b0;
    if (access_write) begin
      if (is_control) begin
        error = stopping & access_wdata[0];
      end else if (is_config) begin
        error = ~idle | ~in_range;
      end else if (is_weight) begin
        error = ~idle;
      end else if (~is_errors) begin
        error = 1'b1;
      end
    end else begin
      if (is_weight) begin
        error = ~idle;
      end else if (~(is_control | is_status | is_config | is_errors | is_counter)) begin
        error = 1'b1;
      end
    end
  end

  assign write        = access_valid & access_write & ~error;
  assign config_write = write & is_config;
  assign scalar_write = config_write & (is_col_scale | is_close_dist | is_knn_cutoff | is_class_count);
  assign row_write    = config_write & is_row;
  assign quant_write  = config_write & is_quant;

  // run state
  always_ff @(posedge clk) begin
    if (rst) begin
      run_state <= IDLE;
      run_start <= 1'b0;
      run_stop  <= 1'b0;
    end else begin
      run_start <= 1'b0;
      run_stop  <= 1'b0;
      if (write & is_control & access_wdata[0] & idle) begin
        run_state <= RUNNING;
        run_start <= 1'b1;
      end else if (write & is_control & ~access_wdata[0] & running) begin
        run_state <= STOPPING;
        run_stop  <= 1'b1;
      end else if (stopping & ~ing_accepting & ing_quiet & be_idle) begin
        run_state <= IDLE;
      end
    end
  end

  // configuration, each block on its own gated clock
  clock_gate u_gate_scalars (
    .clk         (clk),
    .enable      (rst | scalar_write),
    .test_enable (scan_en),
    .gclk        (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    if (rst) begin
      cfg_col_scale   <= 16'd2048;
      cfg_close_dist  <= 3'd2;
      cfg_knn_cutoff  <= 16'd512;
      cfg_class_count <= 5'd16;
    end else begin
      if (is_col_scale) begin
        cfg_col_scale <= access_wdata[15:0];
      end
      if (is_close_dist) begin
        cfg_close_dist <= access_wdata[2:0];
      end
      if (is_knn_cutoff) begin
        cfg_knn_cutoff <= access_wdata[15:0];
      end
      if (is_class_count) begin
        cfg_class_count <= access_wdata[4:0];
      end
    end
  end

  clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (rst | row_write),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int b = 0; b < 64; b++) begin
      if (rst) begin
        cfg_row_table[6*b +: 6] <= b[5:0];
      end else if (access_address[5:0] == b[5:0]) begin
        cfg_row_table[6*b +: 6] <= access_wdata[5:0];
      end
    end
  end

  clock_gate u_gate_quant (
    .clk         (clk),
    .enable      (rst | quant_write),
    .test_enable (scan_en),
    .gclk        (quant_clk)
  );

  always_ff @(posedge quant_clk) begin
    for (int c = 0; c < 40; c++) begin
      if (rst) begin
        cfg_quant[22*c +: 22] <= 22'd1;
      end else if (quant_index == c[5:0]) begin
        cfg_quant[22*c +: 22] <= {access_wdata[24], access_wdata[20:16], access_wdata[15:0]};
      end
    end
  end

  // counters and the sticky error
  always_ff @(posedge clk) begin
    if (rst) begin
      points_admitted  <= 32'd0;
      points_no_return <= 32'd0;
      points_late      <= 32'd0;
      revolutions      <= 32'd0;
      pixels_out       <= 32'd0;
      late_error       <= 1'b0;
      ring_error       <= 1'b0;
    end else begin
      points_admitted  <= points_admitted + {31'd0, cnt_admitted};
      points_no_return <= points_no_return + {31'd0, cnt_no_return};
      points_late      <= points_late + {31'd0, cnt_late};
      revolutions      <= revolutions + {31'd0, cnt_revolution};
      pixels_out       <= pixels_out + {31'd0, cnt_pixel};
      if (cnt_late) begin
        late_error <= 1'b1;
      end else if (write & is_errors & access_wdata[0]) begin
        late_error <= 1'b0;
      end
      if (ing_ring_full) begin
        ring_error <= 1'b1;
      end else if (write & is_errors & access_wdata[1]) begin
        ring_error <= 1'b0;
      end
    end
  end

  // read data
  assign quant_entry = cfg_quant[22*quant_index +: 22];

  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      read_value = {31'd0, running};
    end
    if (is_status) begin
      read_value = {27'd0, ing_sync & running, ing_clearing, stopping, running, idle};
    end
    if (is_col_scale) begin
      read_value = {16'd0, cfg_col_scale};
    end
    if (is_close_dist) begin
      read_value = {29'd0, cfg_close_dist};
    end
    if (is_knn_cutoff) begin
      read_value = {16'd0, cfg_knn_cutoff};
    end
    if (is_class_count) begin
      read_value = {27'd0, cfg_class_count};
    end
    if (is_errors) begin
      read_value = {30'd0, ring_error, late_error};
    end
    if (access_address == 10'h008) begin
      read_value = points_admitted;
    end
    if (access_address == 10'h009) begin
      read_value = points_no_return;
    end
    if (access_address == 10'h00A) begin
      read_value = points_late;
    end
    if (access_address == 10'h00B) begin
      read_value = revolutions;
    end
    if (access_address == 10'h00C) begin
      read_value = pixels_out;
    end
    if (is_row) begin
      read_value = {26'd0, cfg_row_table[6*access_address[5:0] +: 6]};
    end
    if (is_quant) begin
      read_value = {7'd0, quant_entry[21], 3'd0, quant_entry[20:16], quant_entry[15:0]};
    end
  end

  // response, and the weight port while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      wt_valid    <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid & is_weight & ~error) begin
        wt_valid <= 1'b1;
      end else if (access_valid) begin
        access_done <= 1'b1;
      end
      if (wt_valid & wt_done) begin
        wt_valid    <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_error <= error;
      access_rdata <= read_value;
      wt_write     <= access_write;
      wt_addr      <= access_address[8:0];
      wt_wdata     <= access_wdata;
    end else if (wt_valid & wt_done) begin
      access_rdata <= wt_rdata;
    end
  end

endmodule
