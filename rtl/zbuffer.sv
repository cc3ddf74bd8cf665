module zbuffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue,
  input  logic [1:0]   issue_bank,
  input  logic [6:0]   issue_word,
  input  logic         issue_half,
  input  logic [31:0]  issue_pixel,
  input  logic [3:0]   reserve,

  input  logic [3:0]   rd_valid,
  input  logic [27:0]  rd_word,
  output logic [3:0]   rd_ready,
  output logic [255:0] rd_data,

  input  logic [3:0]   clear_request,
  input  logic [6:0]   clear_address,
  output logic         clear_grant,

  output logic         busy
);

  logic        r_valid;
  logic [1:0]  r_bank;
  logic [6:0]  r_word;
  logic        r_half;
  logic [31:0] r_pixel;
  logic        d_valid;
  logic [1:0]  d_bank;
  logic [6:0]  d_word;
  logic        d_half;
  logic [31:0] d_pixel;

  logic        c_valid;
  logic [1:0]  c_bank;
  logic        write_valid;
  logic [6:0]  write_word;
  logic        write_half;
  logic [63:0] write_data;
  logic        c_busy;

  logic [3:0]  read_enable;
  logic [6:0]  read_address [0:3];
  logic [3:0]  ingest_write;
  logic [3:0]  clear_write;
  logic [3:0]  write_enable;
  logic [6:0]  write_address [0:3];
  logic [63:0] bank_write_data [0:3];
  logic [1:0]  bank_write_half [0:3];
  logic [3:0]  c_target;

  // R: the bank held for the point at P3 reads its word even when the point is dropped,
  // so no port select waits for the window decision
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_ready[b]     = ~reserve[b];
      read_enable[b]  = reserve[b] | rd_valid[b];
      read_address[b] = reserve[b] ? issue_word : rd_word[7*b +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      r_valid <= issue;
      d_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_bank  <= issue_bank;
    r_word  <= issue_word;
    r_half  <= issue_half;
    r_pixel <= issue_pixel;
    d_bank  <= r_bank;
    d_word  <= r_word;
    d_half  <= r_half;
    d_pixel <= r_pixel;
  end

  compare_select u_cstage (
    .clk         (clk),
    .rst         (rst),
    .d_valid     (d_valid),
    .d_bank      (d_bank),
    .d_word      (d_word),
    .d_half      (d_half),
    .d_pixel     (d_pixel),
    .bank_data   (rd_data),
    .c_valid     (c_valid),
    .c_bank      (c_bank),
    .write_valid (write_valid),
    .write_word  (write_word),
    .write_half  (write_half),
    .write_data  (write_data),
    .busy        (c_busy)
  );

  // W: the point at C owns its bank's write port, the clear waits
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      c_target[b]        = c_valid & (c_bank == b[1:0]);
      ingest_write[b]    = write_valid & (c_bank == b[1:0]);
      clear_write[b]     = clear_grant & clear_request[b];
      write_enable[b]    = ingest_write[b] | clear_write[b];
      write_address[b]   = clear_write[b] ? clear_address : write_word;
      bank_write_data[b] = clear_write[b] ? 64'd0 : write_data;
      bank_write_half[b] = clear_write[b] ? 2'b11 : {write_half, ~write_half};
    end
  end

  assign clear_grant = (clear_request != 4'd0) & ((clear_request & c_target) == 4'd0);

  ring_bank u_bank0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (rd_data[63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (bank_write_data[0]),
    .write_half    (bank_write_half[0])
  );

  ring_bank u_bank1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (rd_data[127:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (bank_write_data[1]),
    .write_half    (bank_write_half[1])
  );

  ring_bank u_bank2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (rd_data[191:128]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (bank_write_data[2]),
    .write_half    (bank_write_half[2])
  );

  ring_bank u_bank3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (rd_data[255:192]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (bank_write_data[3]),
    .write_half    (bank_write_half[3])
  );

  assign busy = r_valid | d_valid | c_busy;

endmodule
