module ring_control (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] cfg_col_scale,
  input  logic [2:0]  cfg_close_dist,
  input  logic        run_start,
  input  logic        run_stop,

  output logic        take,
  input  logic        port_handshake,
  input  logic        port_last,
  output logic        port_discard,
  output logic        port_final,

  input  logic        p2_valid,
  input  logic [15:0] p2_column,
  input  logic        p2_no_return,
  input  logic        p2_last,
  input  logic        p2_discard,
  input  logic        p2_final,
  output logic        p2_advance,
  output logic        p3_valid,
  output logic        issue,
  output logic [3:0]  issue_slot,
  output logic [3:0]  reserve,

  output logic [3:0]  clear_request,
  output logic [6:0]  clear_address,
  input  logic        clear_grant,

  input  logic        pipe_busy,

  output logic        ing_accepting,
  output logic        ing_sync,
  output logic        ing_clearing,
  output logic        ing_quiet,
  output logic        ing_ring_full,
  output logic        cnt_admitted,
  output logic        cnt_no_return,
  output logic        cnt_late,
  output logic        cnt_revolution,

  output logic [18:0] closed_seq,
  input  logic [18:0] freed_seq,
  output logic        end_valid,
  output logic [18:0] end_count
);

  logic        port_run;
  logic        port_sync;
  logic        stop_pending;
  logic        port_run_next;

  logic [18:0] rev_start;
  logic [18:0] rev_next;
  logic [15:0] max_column;
  logic [15:0] open_column;
  logic signed [19:0] limit;
  logic signed [19:0] limit_up;
  logic signed [19:0] limit_back;
  logic signed [19:0] limit_back_up;
  logic [18:0] base;
  logic        clear_pending;
  logic        limit_step;
  logic [4:0]  slot_word;
  logic [6:0]  reset_word;

  logic [15:0] p3_column;
  logic [3:0]  p3_slot;
  logic        p3_hold;
  logic        p3_no_return;
  logic        p3_last;
  logic        p3_discard;
  logic        p3_final;

  logic        normal;
  logic        late;
  logic        beyond;
  logic        far;
  logic        far_wait;
  logic        closes;
  logic        leave;
  logic        revolution_end;
  logic        wrap;
  logic        advance_open;
  logic [15:0] close_floor;
  logic [3:0]  slot_entry;
  logic        hold_entry;
  logic        hold_stay;
  logic        hold_next;
  logic [3:0]  slot_next;

  logic        slot_clear;
  logic        slot_done;
  logic        reset_done;

  logic [18:0] open_seq;
  logic [18:0] open_delay [0:4];
  logic [18:0] ring_top;
  logic        open_behind;

  // port side: run, synchronising and the last point of a stopped run
  assign port_discard  = port_sync;
  assign port_final    = (stop_pending | run_stop) & port_last;
  assign port_run_next = run_start | (port_run & ~(port_handshake & port_final));

  always_ff @(posedge clk) begin
    if (rst) begin
      port_run     <= 1'b0;
      port_sync    <= 1'b0;
      stop_pending <= 1'b0;
      take         <= 1'b0;
    end else begin
      port_run <= port_run_next;
      take     <= port_run_next & ~(ing_clearing & ~reset_done);
      if (run_start) begin
        port_sync    <= 1'b1;
        stop_pending <= 1'b0;
      end else begin
        if (port_handshake & port_last) begin
          port_sync <= 1'b0;
        end
        if (run_stop) begin
          stop_pending <= 1'b1;
        end
      end
    end
  end

  // P3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
    end else if (p2_advance) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_advance) begin
      p3_column    <= p2_column;
      p3_no_return <= p2_no_return;
      p3_last      <= p2_last;
      p3_discard   <= p2_discard;
      p3_final     <= p2_final;
    end
  end

  // window decision at P3
  assign close_floor    = {13'd0, cfg_close_dist - 3'd1};
  assign normal         = p3_valid & ~p3_discard;
  assign late           = p3_column < open_column;
  // a revolution's last point waits while the next revolution would start 2^17 or more columns past base, so every
  // sequence number in use stays within 2^18 of base and its order is the sign of a 19-bit difference
  assign far            = |19'((rev_next - base) >> 17);
  assign far_wait       = normal & p3_last & far;
  assign beyond         = ($signed({4'b0000, p3_column}) >= limit) | far_wait;
  assign closes         = normal & ~p3_no_return & ~late;
  assign issue          = p3_hold & ~late & ~beyond;
  assign leave          = (p3_valid & ~closes & ~far_wait) | issue;
  assign advance_open   = p3_column > max_column;
  assign revolution_end = normal & p3_last;
  assign wrap           = leave & revolution_end;
  assign issue_slot     = p3_slot;
  assign p2_advance     = ~p3_valid | leave;

  // a point with a return held at P3 waits past the limit, or for its read port in the cycle after the limit steps
  assign ing_ring_full = closes & ~leave;

  // read port hold for next cycle's point, so rd_ready comes from a register
  assign slot_entry = (wrap ? rev_next[3:0] : rev_start[3:0]) + p2_column[3:0];
  assign hold_entry = p2_valid & ~p2_discard & ~p2_no_return;
  assign hold_stay  = ~beyond | (limit_step & ({4'b0000, p3_column} == limit));
  assign hold_next  = p2_advance ? hold_entry : hold_stay;
  assign slot_next  = p2_advance ? slot_entry : p3_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_hold <= 1'b0;
      reserve <= 4'd0;
    end else begin
      p3_hold <= hold_next;
      reserve <= hold_next ? 4'b0001 << slot_next[1:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    p3_slot <= slot_next;
  end

  // slot clear engine and the clear after reset
  assign slot_clear    = ~ing_clearing & clear_pending;
  assign clear_request = ing_clearing ? 4'b1111 : (slot_clear ? (4'b0001 << base[1:0]) : 4'b0000);
  assign clear_address = ing_clearing ? reset_word : {base[3:2], slot_word};
  assign slot_done     = slot_clear & clear_grant & (slot_word == 5'd31);
  assign reset_done    = clear_grant & (reset_word == 7'd127);
  assign limit_up      = limit + 20'sd1;
  assign limit_back    = limit - $signed({4'b0000, cfg_col_scale});
  assign limit_back_up = limit_back + 20'sd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_clearing <= 1'b1;
      reset_word   <= 7'd0;
    end else if (ing_clearing & clear_grant) begin
      reset_word <= reset_word + 7'd1;
      if (reset_done) begin
        ing_clearing <= 1'b0;
      end
    end
  end

  // ring pointers, relative to the start of the revolution where they are compared
  always_ff @(posedge clk) begin
    if (rst | run_start) begin
      rev_start     <= 19'd0;
      rev_next      <= {3'b000, cfg_col_scale};
      max_column    <= close_floor;
      open_column   <= 16'd0;
      limit         <= 20'sd16;
      base          <= 19'd0;
      slot_word     <= 5'd0;
      clear_pending <= 1'b0;
      limit_step    <= 1'b0;
    end else begin
      if (slot_clear & clear_grant) begin
        slot_word <= slot_word + 5'd1;
      end
      if (slot_done) begin
        base <= base + 19'd1;
      end

      // the next slot and the limit follow a finished slot one cycle late to keep the clear
      // grant off the pointer paths. freed_seq only grows, so comparing it a cycle early
      // can only delay a clear
      clear_pending <= ~slot_done & (base != freed_seq);
      limit_step    <= slot_done;

      if (wrap) begin
        rev_start   <= rev_next;
        rev_next    <= rev_next + {3'b000, cfg_col_scale};
        max_column  <= close_floor;
        open_column <= 16'd0;
        limit       <= limit_step ? limit_back_up : limit_back;
      end else begin
        if (closes & advance_open) begin
          max_column  <= p3_column;
          open_column <= p3_column - close_floor;
        end
        if (limit_step) begin
          limit <= limit_up;
        end
      end
    end
  end

  // run state seen by control and the back end
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_accepting <= 1'b0;
      ing_sync      <= 1'b0;
      end_valid     <= 1'b0;
      end_count     <= 19'd0;
    end else if (run_start) begin
      ing_accepting <= 1'b1;
      ing_sync      <= 1'b1;
      end_valid     <= 1'b0;
      end_count     <= 19'd0;
    end else if (leave) begin
      if (p3_discard & p3_last) begin
        ing_sync <= 1'b0;
      end
      if (p3_final) begin
        ing_accepting <= 1'b0;
        end_valid     <= 1'b1;
        end_count     <= revolution_end ? rev_next : rev_start;
      end
    end
  end

  // counter pulses and quiet
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_admitted   <= 1'b0;
      cnt_no_return  <= 1'b0;
      cnt_late       <= 1'b0;
      cnt_revolution <= 1'b0;
      ing_quiet      <= 1'b0;
    end else begin
      cnt_admitted   <= issue;
      cnt_no_return  <= normal & p3_no_return;
      cnt_late       <= normal & ~p3_no_return & late;
      cnt_revolution <= wrap;
      ing_quiet      <= ~pipe_busy & (base == freed_seq) & ~ing_clearing;
    end
  end

  // closed pointer: open delayed six cycles so every admitted write has landed, and never past
  // base + 16, because open runs ahead of the ring after a jump or a pt_tlast
  assign open_seq = rev_start + {3'b000, open_column};
  assign ring_top = base + 19'd16;
  assign open_behind = 1'((open_delay[4] - ring_top) >> 18);

  always_ff @(posedge clk) begin
    if (rst | run_start) begin
      for (int i = 0; i < 5; i++) begin
        open_delay[i] <= 19'd0;
      end
      closed_seq <= 19'd0;
    end else begin
      open_delay[0] <= open_seq;
      for (int i = 1; i < 5; i++) begin
        open_delay[i] <= open_delay[i-1];
      end
      closed_seq <= open_behind ? open_delay[4] : ring_top;
    end
  end

endmodule
