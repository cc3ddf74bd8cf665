module knn_select (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [15:0]           cutoff,
  input  logic [4:0][4:0][15:0] depths,
  input  logic [4:0][4:0]       present,
  output logic                  done,
  output logic [4:0]            voter_valid,
  output logic [4:0][2:0]       voter_row,
  output logic [4:0][2:0]       voter_column
);

  // scan in row-major order, which is the tie order
  logic       scanning;
  logic [2:0] scan_row;
  logic [2:0] scan_column;
  logic       issue;

  // row first, then column, because icarus takes a signal index in the last select only
  logic [4:0]       scan_present;
  logic [4:0][15:0] scan_depths;

  assign scan_present = present[scan_row];
  assign scan_depths = depths[scan_row];
  assign issue = scanning & present[2][2] & scan_present[scan_column];

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      scan_row <= 3'd0;
      scan_column <= 3'd0;
    end else if (start) begin
      scanning <= 1'b1;
      scan_row <= 3'd0;
      scan_column <= 3'd0;
    end else if (issue) begin
      if (scan_column == 3'd4) begin
        scan_column <= 3'd0;
        scan_row <= scan_row + 3'd1;
        if (scan_row == 3'd4) begin
          scanning <= 1'b0;
        end
      end else begin
        scan_column <= scan_column + 3'd1;
      end
    end
  end

  // candidate depth
  logic        candidate_valid;
  logic        candidate_centre;
  logic [15:0] candidate_depth;
  logic [2:0]  candidate_row;
  logic [2:0]  candidate_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    candidate_centre <= (scan_row == 3'd2) & (scan_column == 3'd2);
    candidate_depth <= scan_depths[scan_column];
    candidate_row <= scan_row;
    candidate_column <= scan_column;
  end

  // distance to the centre
  logic [16:0] above;
  logic [15:0] below;
  logic        eligible;
  logic [15:0] distance;
  logic [2:0]  distance_row;
  logic [2:0]  distance_column;

  assign above = {1'b0, candidate_depth} - {1'b0, depths[2][2]};
  assign below = depths[2][2] - candidate_depth;

  // the cutoff test compares the depth with the bounds dc - cutoff and dc + cutoff,
  // to keep a second compare out of the insertion cycle
  logic [16:0] upper_bound;
  logic [16:0] lower_bound;
  logic        inside_cutoff;

  always_ff @(posedge clk) begin
    upper_bound <= {1'b0, depths[2][2]} + {1'b0, cutoff};
    lower_bound <= {1'b0, depths[2][2]} - {1'b0, cutoff};
  end

  assign inside_cutoff = ({1'b0, candidate_depth} <= upper_bound) & (lower_bound[16] | (candidate_depth >= lower_bound[15:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= 1'b0;
    end else begin
      eligible <= candidate_valid & ~candidate_centre & (candidate_depth != 16'd0) & inside_cutoff;
    end
  end

  always_ff @(posedge clk) begin
    distance <= above[16] ? below : above[15:0];
    distance_row <= candidate_row;
    distance_column <= candidate_column;
  end

  // insertion into the sorted list of five
  logic [4:0][15:0] voter_distance;
  logic [4:0]       nearer;

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      nearer[e] = eligible & (~voter_valid[e] | (distance < voter_distance[e]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      voter_valid <= '0;
    end else if (start) begin
      voter_valid <= '0;
    end else begin
      voter_valid[0] <= voter_valid[0] | nearer[0];
      for (int e = 1; e < 5; e++) begin
        voter_valid[e] <= nearer[e-1] ? voter_valid[e-1] : voter_valid[e] | nearer[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nearer[0]) begin
      voter_distance[0] <= distance;
      voter_row[0] <= distance_row;
      voter_column[0] <= distance_column;
    end
    for (int e = 1; e < 5; e++) begin
      if (nearer[e-1]) begin
        voter_distance[e] <= voter_distance[e-1];
        voter_row[e] <= voter_row[e-1];
        voter_column[e] <= voter_column[e-1];
      end else if (nearer[e]) begin
        voter_distance[e] <= distance;
        voter_row[e] <= distance_row;
        voter_column[e] <= distance_column;
      end
    end
  end

  // done once the last candidate has been placed
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else begin
      done <= ~scanning & ~candidate_valid & ~eligible;
    end
  end

endmodule
