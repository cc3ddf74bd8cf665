module depth_window (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  slide,
  input  logic [3:0]            centre_slot,
  input  logic [5:0]            centre_row,
  input  logic [4:0]            column_inside,
  output logic [3:0]            rd_request,
  output logic [27:0]           rd_word,
  input  logic [3:0]            rd_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]          rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0][4:0][15:0] depths,
  output logic [4:0][4:0]       present
);

  // window geometry
  logic [4:0][1:0] column_bank;
  logic [4:0][1:0] column_word;
  logic [29:0]     window_row;
  logic [4:0]      row_inside;
  logic [24:0]     fetch;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [3:0] slot;
      slot = centre_slot + 4'd14 + 4'(j);
      column_bank[j] = slot[1:0];
      column_word[j] = slot[3:2];
    end
    for (int i = 0; i < 5; i++) begin
      window_row[6*i +: 6] = centre_row + 6'd62 + 6'(i);
    end
    row_inside[0] = centre_row >= 6'd2;
    row_inside[1] = centre_row != 6'd0;
    row_inside[2] = 1'b1;
    row_inside[3] = centre_row != 6'd63;
    row_inside[4] = centre_row <= 6'd61;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        fetch[5*i + j] = column_inside[j] & row_inside[i] & (~slide | (i == 4));
      end
    end
  end

  // bank of each window column, registered off the request path, so centre_slot
  // must settle one cycle before start
  // Column j sits in bank column_bank[0] + j (mod 4), so only the bank of column 0
  // is registered, one-hot, and the bank of each column is a wire from it. Twenty
  // registers of four distinct values without reset were merged in synthesis, and
  // the equivalence of the request logic then rested on proving the copies equal.
  logic [3:0]  bank_columns;
  logic [19:0] column_in_bank;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_columns[b] <= column_bank[0] == 2'(b);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 5; j++) begin
        column_in_bank[5*b + j] = bank_columns[(b - j) & 3];
      end
    end
  end

  // read requests, one queue per bank
  logic [24:0]     pending;
  logic [3:0][2:0] request_row;
  logic [3:0][2:0] request_column;
  logic [3:0]      request_half;
  logic [3:0]      bank_load;
  logic [3:0]      bank_found;
  logic [3:0][2:0] found_row;
  logic [3:0][2:0] found_column;
  logic [24:0]     taken;

  always_comb begin
    taken = '0;
    for (int b = 0; b < 4; b++) begin
      bank_load[b] = ~rd_request[b] | rd_grant[b];
      bank_found[b] = 1'b0;
      found_row[b] = 3'd0;
      found_column[b] = 3'd0;
      for (int i = 4; i >= 0; i--) begin
        for (int j = 4; j >= 0; j--) begin
          if (pending[5*i + j] && column_in_bank[5*b + j]) begin
            bank_found[b] = 1'b1;
            found_row[b] = 3'(i);
            found_column[b] = 3'(j);
          end
        end
      end
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          if (bank_load[b] && bank_found[b] && found_row[b] == 3'(i) && found_column[b] == 3'(j)) begin
            taken[5*i + j] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      rd_request <= '0;
    end else begin
      if (start) begin
        pending <= fetch;
      end else begin
        pending <= pending & ~taken;
      end
      for (int b = 0; b < 4; b++) begin
        if (bank_load[b]) begin
          rd_request[b] <= bank_found[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_load[b]) begin
        request_row[b] <= found_row[b];
        request_column[b] <= found_column[b];
        request_half[b] <= window_row[6*found_row[b]];
        rd_word[7*b +: 7] <= {column_word[found_column[b]], window_row[6*found_row[b] + 1 +: 5]};
      end
    end
  end

  // reads in flight, data three cycles after the grant
  logic [11:0] flight_valid;
  logic [35:0] flight_row;
  logic [35:0] flight_column;
  logic [11:0] flight_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        flight_valid[3*b +: 3] <= {flight_valid[3*b +: 2], rd_request[b] & rd_grant[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      flight_row[9*b +: 9] <= {flight_row[9*b +: 6], request_row[b]};
      flight_column[9*b +: 9] <= {flight_column[9*b +: 6], request_column[b]};
      flight_half[3*b +: 3] <= {flight_half[3*b +: 2], request_half[b]};
    end
  end

  // returned depths by window column
  logic [4:0]       column_hit;
  logic [4:0][2:0]  column_row;
  logic [4:0][15:0] column_depth;
  logic [24:0]      write;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [1:0] bank;
      bank = column_bank[j];
      column_hit[j] = flight_valid[3*bank + 2] & (flight_column[9*bank + 6 +: 3] == 3'(j));
      column_row[j] = flight_row[9*bank + 6 +: 3];
      column_depth[j] = rd_data[64*bank + 32*flight_half[3*bank + 2] +: 16];
    end
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        write[5*i + j] = column_hit[j] & (column_row[j] == 3'(i));
      end
    end
  end

  // window registers
  logic         window_clk;
  logic [399:0] window_depths;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | (|write)),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (start) begin
          if (slide && i < 4) begin
            window_depths[16*(5*i + j) +: 16] <= window_depths[16*(5*i + j + 5) +: 16];
          end else begin
            window_depths[16*(5*i + j) +: 16] <= 16'd0;
          end
        end else if (write[5*i + j]) begin
          window_depths[16*(5*i + j) +: 16] <= column_depth[j];
        end
      end
    end
  end

  assign depths = window_depths;

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
    end else if (start) begin
      present <= ~fetch;
    end else begin
      present <= present | write;
    end
  end

endmodule
