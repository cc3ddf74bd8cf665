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
  input  logic [16:0] p2_column_late,
  input  logic        p2_no_return,
  input  logic        p2_last,
  input  logic        p2_discard,
  input  logic        p2_final,
  output logic        p2_advance,
  output logic        issue,
  output logic [3:0]  issue_slot,

  output logic [3:0]  clear_request,
  output logic [6:0]  clear_address,
  input  logic        clear_grant,

  input  logic        pipe_busy,

  output logic        ing_accepting,
  output logic        ing_sync,
  output logic        ing_clearing,
  output logic        ing_quiet,
  output logic        cnt_admitted,
  output logic        cnt_no_return,
  output logic        cnt_late,
  output logic        cnt_revolution,

  output logic [16:0] closed_seq,
  input  logic [16:0] freed_seq,
  output logic        end_valid,
  output logic [16:0] end_count
);

  logic        port_run;
  logic        port_sync;
  logic        stop_pending;
  logic        port_run_next;

  logic [16:0] rev_start;
  logic [15:0] max_column;
  logic signed [17:0] limit;
  logic [16:0] base;
  logic [4:0]  slot_word;
  logic [6:0]  reset_word;

  logic        normal;
  logic        late;
  logic        stall;
  logic        leave;
  logic        revolution_end;
  logic        advance_open;
  logic [15:0] close_floor;

  logic        slot_clear;
  logic        slot_done;
  logic        reset_done;
  logic signed [17:0] limit_step;

  logic [16:0] open_delay [0:5];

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

  // window decision at P2
  assign close_floor    = {13'd0, cfg_close_dist - 3'd1};
  assign normal         = p2_valid & ~p2_discard;
  assign late           = p2_column_late < {1'b0, max_column};
  assign stall          = normal & ~p2_no_return & ~late & ($signed({2'b00, p2_column}) >= limit);
  assign leave          = p2_valid & ~stall;
  assign issue          = normal & ~p2_no_return & ~late & ~stall;
  assign advance_open   = p2_column > max_column;
  assign revolution_end = normal & p2_last;
  assign issue_slot     = rev_start[3:0] + p2_column[3:0];
  assign p2_advance     = leave;

  // slot clear engine and the clear after reset
  assign slot_clear    = ~ing_clearing & (base != freed_seq);
  assign clear_request = ing_clearing ? 4'b1111 : (slot_clear ? (4'b0001 << base[1:0]) : 4'b0000);
  assign clear_address = ing_clearing ? reset_word : {base[3:2], slot_word};
  assign slot_done     = slot_clear & clear_grant & (slot_word == 5'd31);
  assign reset_done    = clear_grant & (reset_word == 7'd127);
  assign limit_step    = slot_done ? 18'sd1 : 18'sd0;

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
      rev_start  <= 17'd0;
      max_column <= close_floor;
      limit      <= 18'sd16;
      base       <= 17'd0;
      slot_word  <= 5'd0;
    end else begin
      if (slot_clear & clear_grant) begin
        slot_word <= slot_word + 5'd1;
      end
      if (slot_done) begin
        base <= base + 17'd1;
      end

      if (leave & revolution_end) begin
        rev_start  <= rev_start + {1'b0, cfg_col_scale};
        max_column <= close_floor;
        limit      <= limit + limit_step - $signed({2'b00, cfg_col_scale});
      end else begin
        if (issue & advance_open) begin
          max_column <= p2_column;
        end
        limit <= limit + limit_step;
      end
    end
  end

  // run state seen by control and the back end
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_accepting <= 1'b0;
      ing_sync      <= 1'b0;
      end_valid     <= 1'b0;
      end_count     <= 17'd0;
    end else if (run_start) begin
      ing_accepting <= 1'b1;
      ing_sync      <= 1'b1;
      end_valid     <= 1'b0;
      end_count     <= 17'd0;
    end else if (leave) begin
      if (p2_discard & p2_last) begin
        ing_sync <= 1'b0;
      end
      if (p2_final) begin
        ing_accepting <= 1'b0;
        end_valid     <= 1'b1;
        end_count     <= revolution_end ? rev_start + {1'b0, cfg_col_scale} : rev_start;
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
      cnt_no_return  <= normal & p2_no_return;
      cnt_late       <= normal & ~p2_no_return & late;
      cnt_revolution <= leave & revolution_end;
      ing_quiet      <= ~pipe_busy & (base == freed_seq) & ~ing_clearing;
    end
  end

  // closed pointer, open delayed six cycles so every admitted write has landed
  always_ff @(posedge clk) begin
    if (rst | run_start) begin
      for (int i = 0; i < 6; i++) begin
        open_delay[i] <= 17'd0;
      end
    end else begin
      open_delay[0] <= rev_start + {1'b0, max_column} - {1'b0, close_floor};
      for (int i = 1; i < 6; i++) begin
        open_delay[i] <= open_delay[i-1];
      end
    end
  end

  assign closed_seq = open_delay[5];

endmodule
