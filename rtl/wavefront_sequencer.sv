module wavefront_sequencer #(
  parameter int COLUMNS = 2,
  localparam int CYCLE_BITS = $clog2(256 / COLUMNS)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run_start,
  input  logic [15:0] cfg_col_scale,
  input  logic [18:0] closed_seq,
  input  logic        end_valid,
  input  logic [18:0] end_count,
  input  logic        end_valid_next,
  input  logic [18:0] end_count_next,
  input  logic        window_ready,
  input  logic        knn_ready,
  input  logic        pixel_sent,
  output logic        step_start,
  output logic        in_step,
  output logic [CYCLE_BITS-1:0] step_cycle,
  output logic [3:0]  target_slot,
  output logic [5:0]  target_row,
  output logic        target_first,
  output logic        target_last,
  output logic        target_active,
  output logic        target_closed,
  output logic [7:0]  l1_address,
  output logic        l2_active,
  output logic [1:0]  l2_slot,
  output logic [5:0]  l2_row,
  output logic        l2_first,
  output logic        l2_last,
  output logic        l3_active,
  output logic [1:0]  l3_slot,
  output logic [5:0]  l3_row,
  output logic        l3_first,
  output logic        l3_last,
  output logic        class_active,
  output logic [16:0] class_seq,
  output logic [5:0]  class_row,
  output logic        knn_active,
  output logic [16:0] knn_seq,
  output logic [5:0]  knn_row,
  output logic [15:0] knn_column,
  output logic        issue_valid,
  output logic [5:0]  issue_word,
  output logic [1:0]  issue_layer,
  output logic [3:0]  issue_tap,
  output logic [1:0]  issue_part,
  output logic [4:0]  issue_group,
  output logic        issue_first,
  output logic        issue_last,
  output logic [18:0] freed_seq,
  output logic        be_idle
);

  localparam logic [8:0] LAG_2 = 9'd66;
  localparam logic [8:0] LAG_3 = 9'd132;
  localparam logic [8:0] LAG_CLASS = 9'd133;
  localparam logic [8:0] LAG_KNN = 9'd264;

  // a 3x3 layer takes 9 taps for each group of COLUMNS outputs, the class layer one cycle a group;
  // a weight word holds four outputs, so it serves 4 / COLUMNS groups in turn
  localparam int PAIRS = 8 / COLUMNS;
  localparam int PARTS = 4 / COLUMNS;
  localparam int CLASS_GROUPS = 16 / COLUMNS;
  localparam int STEP = 256 / COLUMNS;

  // a earlier than b; ring control keeps every sequence number in use within 2^18 of its base
  function automatic logic precedes(input logic [18:0] a, input logic [18:0] b);
    return 19'(a - b) >= 19'h40000;
  endfunction

  logic        running;
  logic        busy;
  logic [CYCLE_BITS-1:0] cycle;
  logic [8:0]  lead;
  logic        step_end;
  logic        done;
  logic [15:0] last_column;

  logic [18:0] l1_seq;
  logic [18:0] l1_seq_plus1;
  logic [18:0] l1_seq_plus2;
  logic [5:0]  l1_row;
  logic [15:0] l1_column;
  logic [18:0] l1_revolution;
  logic [18:0] l2_seq;
  logic [15:0] l2_column;
  logic [18:0] l3_seq;
  logic [15:0] l3_column;
  logic [18:0] class_seq_q;
  logic [18:0] knn_seq_q;
  logic [15:0] knn_column_q;

  logic        l1_end;
  logic        l2_end;
  logic        l3_end;
  logic        class_end;
  logic        knn_end;
  logic        done_q;
  logic        end_valid_seen;
  logic [18:0] end_count_seen;
  logic        end_changed;
  logic        drain;
  logic        drain_start;
  logic        restart;
  logic        unit_end_valid;
  logic [18:0] unit_end_count;
  logic        l2_move;
  logic        l3_move;
  logic        knn_move;
  logic [18:0] l2_seq_after;
  logic [18:0] l3_seq_after;
  logic [18:0] class_seq_after;
  logic [18:0] knn_seq_after;
  logic        l1_now;
  logic        l1_active;
  logic        l2_now;
  logic        l3_now;
  logic        class_now;
  logic        knn_now;
  logic        l1_q;
  logic        l2_q;
  logic        l3_q;
  logic        class_q;
  logic        knn_q;

  // the configuration is static while running, so a registered copy near the sequencer serves
  always_ff @(posedge clk) begin
    last_column <= cfg_col_scale - 16'd1;
  end
  assign step_end = busy & (cycle == CYCLE_BITS'(STEP - 1));
  assign in_step = busy | step_start;
  assign step_cycle = cycle;

  // end tests, registered against the sequences each unit holds after the edge; they lag a change of
  // the run's end by one cycle, so no step starts and the run does not stop in that cycle
  assign l2_move = step_end & (lead >= LAG_2) & (l2_row == 6'd63);
  assign l3_move = step_end & (lead >= LAG_3) & (l3_row == 6'd63);
  assign knn_move = step_end & (lead >= LAG_KNN) & (knn_row == 6'd63);
  assign l2_seq_after = l2_move ? l2_seq + 19'd1 : l2_seq;
  assign l3_seq_after = l3_move ? l3_seq + 19'd1 : l3_seq;
  assign class_seq_after = step_end ? l3_seq : class_seq_q;
  assign knn_seq_after = knn_move ? knn_seq_q + 19'd1 : knn_seq_q;

  // a drain ends the units at the start of layer 1's revolution, like the end of a stopped run
  assign unit_end_valid = end_valid | drain;
  assign unit_end_count = drain ? l1_revolution : end_count;
  assign end_changed = (unit_end_valid != end_valid_seen) | (unit_end_count != end_count_seen);

  always_ff @(posedge clk) begin
    if (rst | run_start) begin
      l1_end <= 1'b0;
      l2_end <= 1'b0;
      l3_end <= 1'b0;
      class_end <= 1'b0;
      knn_end <= 1'b0;
      done_q <= 1'b0;
      end_valid_seen <= 1'b0;
      end_count_seen <= 19'd0;
    end else begin
      l1_end <= step_start | (unit_end_valid & ~precedes(l1_seq, unit_end_count));
      l2_end <= unit_end_valid & ~precedes(l2_seq_after, unit_end_count);
      l3_end <= unit_end_valid & ~precedes(l3_seq_after, unit_end_count);
      class_end <= unit_end_valid & ~precedes(class_seq_after, unit_end_count);
      knn_end <= unit_end_valid & ~precedes(knn_seq_after, unit_end_count);
      done_q <= unit_end_valid & (knn_seq_after == unit_end_count);
      end_valid_seen <= unit_end_valid;
      end_count_seen <= unit_end_count;
    end
  end

  // units in the run; layer 1 reads as idle in the cycle after its step starts, while l1_seq moves
  assign l1_now = running & ~l1_end;
  assign l2_now = (lead >= LAG_2) & ~l2_end;
  assign l3_now = (lead >= LAG_3) & ~l3_end;
  assign class_now = (lead >= LAG_CLASS) & ~class_end;
  assign knn_now = (lead >= LAG_KNN) & ~knn_end;

  // layer-1 target of the next step
  assign target_slot = l1_seq[3:0];
  assign target_row = l1_row;
  assign target_first = l1_column == 16'd0;
  assign target_last = l1_column == last_column;
  assign target_active = l1_now;
  assign target_closed = ~precedes(closed_seq, l1_seq_plus1) & (target_last | ~precedes(closed_seq, l1_seq_plus2));

  // the kNN centre passes the last pixel of a stopped run, or of a drain
  assign done = done_q & ~end_changed;

  // Layer 1 waits at the start of a revolution for columns that only the next points close, while the
  // kNN still owes the revolutions before. The units then drain to the revolution start with layer 1
  // idle, and the wavefront restarts there as at a run start, so a revolution leaves without later points.
  assign drain_start = running & ~drain & ~busy & ~step_start & l1_now & ~target_closed & ~window_ready
                       & precedes(knn_seq_q, l1_revolution);
  assign restart = drain & done & ~busy;

  always_ff @(posedge clk) begin
    if (rst | run_start)
      drain <= 1'b0;
    else if (drain_start)
      drain <= 1'b1;
    else if (restart)
      drain <= 1'b0;
  end

  // The step start is a register, decided one cycle ahead from the values that the start's own terms
  // take in the next cycle. The readiness flags only rise between step starts, and the run's end tests
  // are taken from the value that the end register loads, so the start lands exactly where the
  // combinational start would have, and back-to-back steps keep their pace.
  logic start_next;
  logic done_q_next;
  logic end_changed_next;

  assign done_q_next = unit_end_valid & (knn_seq_after == unit_end_count);
  assign end_changed_next = (end_valid_next != end_valid) | (end_count_next != end_count);
  assign start_next = running & ~(done & ~busy) & ~end_changed & ~end_changed_next & ~done_q_next
                      & window_ready & knn_ready & ~step_start & (step_end | ~busy);

  always_ff @(posedge clk) begin
    if (rst | run_start)
      step_start <= 1'b0;
    else
      step_start <= start_next;
  end

  always_ff @(posedge clk) begin
    if (~rst & step_start)
      assert (running & ~busy & ~done & ~end_changed & window_ready & knn_ready)
        else $error("step start without its conditions");
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      busy <= 1'b0;
      cycle <= '0;
    end else if (run_start) begin
      running <= 1'b1;
      busy <= 1'b0;
      cycle <= '0;
    end else begin
      if (done & ~busy & ~drain)
        running <= 1'b0;
      if (step_start)
        busy <= 1'b1;
      else if (step_end)
        busy <= 1'b0;
      if (in_step)
        cycle <= cycle + 1'b1;
    end
  end

  // pixel trackers: layer 1 moves at step start, the others at step end
  always_ff @(posedge clk) begin
    if (rst | run_start) begin
      lead <= 9'd0;
      l1_seq <= 19'd0;
      l1_seq_plus1 <= 19'd1;
      l1_seq_plus2 <= 19'd2;
      l1_row <= 6'd0;
      l1_column <= 16'd0;
      l1_revolution <= 19'd0;
      l2_seq <= 19'd0;
      l2_row <= 6'd0;
      l2_column <= 16'd0;
      l3_seq <= 19'd0;
      l3_row <= 6'd0;
      l3_column <= 16'd0;
      class_seq_q <= 19'd0;
      class_row <= 6'd0;
      knn_seq_q <= 19'd0;
      knn_row <= 6'd0;
      knn_column_q <= 16'd0;
    end else if (restart) begin
      lead <= 9'd0;
      l1_seq <= l1_revolution;
      l1_seq_plus1 <= l1_revolution + 19'd1;
      l1_seq_plus2 <= l1_revolution + 19'd2;
      l1_row <= 6'd0;
      l1_column <= 16'd0;
      l2_seq <= l1_revolution;
      l2_row <= 6'd0;
      l2_column <= 16'd0;
      l3_seq <= l1_revolution;
      l3_row <= 6'd0;
      l3_column <= 16'd0;
      class_seq_q <= l1_revolution;
      class_row <= 6'd0;
    end else begin
      if (step_start) begin
        l1_row <= l1_row + 6'd1;
        if (l1_row == 6'd63) begin
          l1_seq <= l1_seq_plus1;
          l1_seq_plus1 <= l1_seq_plus2;
          l1_seq_plus2 <= l1_seq_plus2 + 19'd1;
          l1_column <= target_last ? 16'd0 : l1_column + 16'd1;
          if (target_last & ~drain)
            l1_revolution <= l1_seq_plus1;
        end
      end
      if (step_end) begin
        if (lead != LAG_KNN)
          lead <= lead + 9'd1;
        if (lead >= LAG_2) begin
          l2_row <= l2_row + 6'd1;
          if (l2_row == 6'd63) begin
            l2_seq <= l2_seq + 19'd1;
            l2_column <= l2_last ? 16'd0 : l2_column + 16'd1;
          end
        end
        if (lead >= LAG_3) begin
          l3_row <= l3_row + 6'd1;
          if (l3_row == 6'd63) begin
            l3_seq <= l3_seq + 19'd1;
            l3_column <= l3_last ? 16'd0 : l3_column + 16'd1;
          end
        end
        class_seq_q <= l3_seq;
        class_row <= l3_row;
        if (lead >= LAG_KNN) begin
          knn_row <= knn_row + 6'd1;
          if (knn_row == 6'd63) begin
            knn_seq_q <= knn_seq_q + 19'd1;
            knn_column_q <= (knn_column_q == last_column) ? 16'd0 : knn_column_q + 16'd1;
          end
        end
      end
    end
  end

  assign l2_slot = l2_seq[1:0];
  assign l2_first = l2_column == 16'd0;
  assign l2_last = l2_column == last_column;
  assign l3_slot = l3_seq[1:0];
  assign l3_first = l3_column == 16'd0;
  assign l3_last = l3_column == last_column;
  assign knn_column = knn_column_q;
  assign class_seq = class_seq_q[16:0];
  assign knn_seq = knn_seq_q[16:0];

  // unit flags of the running step
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_q <= 1'b0;
      l2_q <= 1'b0;
      l3_q <= 1'b0;
      class_q <= 1'b0;
      knn_q <= 1'b0;
    end else if (step_start) begin
      l1_q <= l1_now;
      l2_q <= l2_now;
      l3_q <= l3_now;
      class_q <= class_now;
      knn_q <= knn_now;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start)
      l1_address <= {l1_seq[1:0], l1_row};
  end

  assign l1_active = step_start ? l1_now : l1_q;
  assign l2_active = step_start ? l2_now : l2_q;
  assign l3_active = step_start ? l3_now : l3_q;
  assign class_active = step_start ? class_now : class_q;
  assign knn_active = step_start ? knn_now : knn_q;

  // multiply issue, one group of COLUMNS outputs and one tap a cycle, parked on the first issue between steps
  logic       working;
  logic [1:0] layer;
  logic [3:0] group_in_layer;
  logic [3:0] tap;
  logic [5:0] word;
  logic [1:0] part;
  logic [4:0] group;
  logic       last_group;
  logic       next_word;

  assign last_group = (layer == 2'd3) ? (group_in_layer == 4'(CLASS_GROUPS - 1)) : (group_in_layer == 4'(PAIRS - 1));
  assign next_word = part == 2'(PARTS - 1);

  always_ff @(posedge clk) begin
    if (rst | run_start | step_end | (in_step & working & (layer == 2'd3) & last_group)) begin
      working <= rst | run_start | step_end;
      layer <= 2'd0;
      group_in_layer <= 4'd0;
      tap <= 4'd0;
      word <= 6'd0;
      part <= 2'd0;
      group <= 5'd0;
    end else if (in_step & working) begin
      if ((layer != 2'd3) & (tap != 4'd8)) begin
        tap <= tap + 4'd1;
        word <= word + 6'd1;
      end else begin
        tap <= 4'd0;
        group <= group + 5'd1;
        part <= next_word ? 2'd0 : part + 2'd1;
        if (next_word)
          word <= word + 6'd1;
        else if (layer != 2'd3)
          word <= word - 6'd8;
        group_in_layer <= last_group ? 4'd0 : group_in_layer + 4'd1;
        if (last_group)
          layer <= layer + 2'd1;
      end
    end
  end

  assign issue_layer = layer;
  assign issue_tap = tap;
  assign issue_word = word;
  assign issue_part = part;
  assign issue_group = group;
  assign issue_first = (layer == 2'd3) | (tap == 4'd0);
  assign issue_last = (layer == 2'd3) | (tap == 4'd8);

  always_comb begin
    case (layer)
      2'd0: issue_valid = l1_active;
      2'd1: issue_valid = l2_active;
      2'd2: issue_valid = l3_active;
      default: issue_valid = class_active;
    endcase
    issue_valid = issue_valid & in_step & working;
  end

  // released columns and idle
  logic        free_pending;
  logic        free_seen_busy;
  logic [18:0] free_value;
  logic [24:0] pixel_count;
  logic        last_sent;

  assign last_sent = pixel_sent & end_valid & (pixel_count == {end_count - 19'd1, 6'd63});

  always_ff @(posedge clk) begin
    if (rst | run_start) begin
      free_pending <= 1'b0;
      free_seen_busy <= 1'b0;
      free_value <= 19'd0;
      pixel_count <= 25'd0;
    end else begin
      if (pixel_sent)
        pixel_count <= pixel_count + 25'd1;
      if (step_start & knn_now & (knn_row == 6'd63)) begin
        free_pending <= 1'b1;
        free_seen_busy <= 1'b0;
        free_value <= knn_seq_q - 19'd1;
      end else if (free_pending) begin
        if (~knn_ready)
          free_seen_busy <= 1'b1;
        else if (free_seen_busy)
          free_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_seq <= 19'd0;
      be_idle <= 1'b1;
    end else if (run_start) begin
      freed_seq <= 19'd0;
      be_idle <= 1'b0;
    end else if (last_sent) begin
      freed_seq <= end_count;
      be_idle <= 1'b1;
    end else begin
      if (free_pending & free_seen_busy & knn_ready & precedes(freed_seq, free_value))
        freed_seq <= free_value;
      if (end_valid & (end_count == 19'd0))
        be_idle <= 1'b1;
    end
  end

endmodule
