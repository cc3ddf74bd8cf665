module knn_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         run_start,
  input  logic [15:0]  cfg_col_scale,
  input  logic [15:0]  cfg_knn_cutoff,

  input  logic         label_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  label_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   label_row,
  input  logic [3:0]   label_value,

  input  logic         step_start,
  input  logic         step_active,
  input  logic [16:0]  step_seq,
  input  logic [5:0]   step_row,
  input  logic [15:0]  step_column,
  output logic         knn_ready,

  output logic [3:0]   rd_request,
  output logic [27:0]  rd_word,
  input  logic [3:0]   rd_grant,
  input  logic [255:0] rd_data,

  output logic         px_tvalid,
  input  logic         px_tready,
  output logic [63:0]  px_tdata,
  output logic         px_tlast
);

  logic [15:0] col_scale_q;
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SELECT,
    STATE_LABELS,
    STATE_VOTE,
    STATE_PUSH
  } state_t;

  state_t state;

  logic                  centre_begin;
  logic                  window_start;
  logic                  window_valid;
  logic                  slide;
  logic [5:0]            step_cycle;
  logic [16:0]           centre_seq;
  logic [5:0]            centre_row;
  logic [15:0]           centre_column;
  logic [4:0]            column_inside;
  logic                  centre_last;
  logic [4:0][4:0][15:0] depths;
  logic [4:0][4:0]       present;
  logic                  select_done;
  logic [4:0]            voter_valid;
  logic [4:0][2:0]       voter_row;
  logic [4:0][2:0]       voter_column;
  logic [2:0]            label_index;
  logic [2:0]            read_slot;
  logic [5:0]            read_row;
  logic [3:0]            read_label;
  logic [3:0]            centre_label;
  logic [4:0][3:0]       voter_label;
  logic                  vote_start;
  logic                  vote_done;
  logic [3:0]            refined_label;
  logic                  push_ready;

  assign centre_begin = step_start & step_active;
  assign knn_ready = state == STATE_IDLE;

  // centre capture
  always_ff @(posedge clk) begin
    if (centre_begin) begin
      slide <= window_valid & ~run_start & (step_seq == centre_seq) & ({1'b0, step_row} == {1'b0, centre_row} + 7'd1);
      centre_seq <= step_seq;
      centre_row <= step_row;
      centre_column <= step_column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_start <= 1'b0;
      step_cycle <= 6'd0;
    end else begin
      window_start <= centre_begin;
      if (centre_begin) begin
        window_valid <= 1'b1;
      end else if (run_start) begin
        window_valid <= 1'b0;
      end
      if (centre_begin) begin
        step_cycle <= 6'd1;
      end else if (step_cycle != 6'd63) begin
        step_cycle <= step_cycle + 6'd1;
      end
    end
  end

  // local copy of the static column count, to keep the configuration register's wire out of the border compares
  always_ff @(posedge clk) begin
    col_scale_q <= cfg_col_scale;
  end

  // image borders of the window columns
  always_comb begin
    column_inside[0] = centre_column >= 16'd2;
    column_inside[1] = centre_column != 16'd0;
    column_inside[2] = 1'b1;
    column_inside[3] = {1'b0, centre_column} + 17'd1 < {1'b0, col_scale_q};
    column_inside[4] = {1'b0, centre_column} + 17'd2 < {1'b0, col_scale_q};
    centre_last = (centre_row == 6'd63) & ({1'b0, centre_column} + 17'd1 == {1'b0, col_scale_q});
  end

  depth_window u_depth (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (window_start),
    .slide         (slide),
    .centre_slot   (centre_seq[3:0]),
    .centre_row    (centre_row),
    .column_inside (column_inside),
    .rd_request    (rd_request),
    .rd_word       (rd_word),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .depths        (depths),
    .present       (present)
  );

  knn_select u_select (
    .clk          (clk),
    .rst          (rst),
    .start        (window_start),
    .cutoff       (cfg_knn_cutoff),
    .depths       (depths),
    .present      (present),
    .done         (select_done),
    .voter_valid  (voter_valid),
    .voter_row    (voter_row),
    .voter_column (voter_column)
  );

  label_window u_labels (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .label_valid (label_valid),
    .label_slot  (label_seq[2:0]),
    .label_row   (label_row),
    .label_value (label_value),
    .read_slot   (read_slot),
    .read_row    (read_row),
    .read_label  (read_label)
  );

  // label reads, centre first and then the voters in rank order
  logic [2:0] next_index;
  logic [2:0] next_row;
  logic [2:0] next_column;

  always_comb begin
    next_index = state == STATE_LABELS ? label_index + 3'd1 : 3'd0;
    next_row = 3'd2;
    next_column = 3'd2;
    for (int v = 0; v < 5; v++) begin
      if (next_index == 3'(v + 1)) begin
        next_row = voter_row[v];
        next_column = voter_column[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    label_index <= next_index;
    read_slot <= centre_seq[2:0] + 3'd6 + next_column;
    read_row <= centre_row + 6'd62 + 6'(next_row);
    if (state == STATE_LABELS) begin
      if (label_index == 3'd2) begin
        centre_label <= read_label;
      end
      for (int v = 0; v < 5; v++) begin
        if (label_index == 3'(v + 3)) begin
          voter_label[v] <= read_label;
        end
      end
    end
  end

  // step sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      vote_start <= 1'b0;
    end else begin
      vote_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (centre_begin) begin
            state <= STATE_SELECT;
          end
        end
        STATE_SELECT: begin
          // a label written in cycle 31 is stored at the end of cycle 32, so reads start at cycle 33
          if (select_done && step_cycle[5]) begin
            state <= STATE_LABELS;
          end
        end
        STATE_LABELS: begin
          if (label_index == 3'd7) begin
            state <= STATE_VOTE;
            vote_start <= 1'b1;
          end
        end
        STATE_VOTE: begin
          if (vote_done) begin
            state <= STATE_PUSH;
          end
        end
        default: begin
          if (push_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // a label written while the window's labels are read lies beyond the window's last pixel
  logic [22:0] label_after_window;

  assign label_after_window = {label_seq, label_row} - ({centre_seq, centre_row} + 23'd130);

  always_ff @(posedge clk) begin
    if (~rst & label_valid & (state == STATE_LABELS))
      assert ((label_after_window != 23'd0) & ~label_after_window[22]) else $error("label written inside the window during its reads");
  end

  knn_vote u_vote (
    .clk           (clk),
    .rst           (rst),
    .start         (vote_start),
    .centre_empty  (depths[2][2] == 16'd0),
    .centre_label  (centre_label),
    .voter_valid   (voter_valid),
    .voter_label   (voter_label),
    .done          (vote_done),
    .refined_label (refined_label)
  );

  pixel_output u_output (
    .clk           (clk),
    .rst           (rst),
    .push_valid    (state == STATE_PUSH),
    .push_ready    (push_ready),
    .depth         (depths[2][2]),
    .refined_label (refined_label),
    .network_label (centre_label),
    .row           (centre_row),
    .column        (centre_column),
    .last          (centre_last),
    .px_tvalid     (px_tvalid),
    .px_tready     (px_tready),
    .px_tdata      (px_tdata),
    .px_tlast      (px_tlast)
  );

endmodule
