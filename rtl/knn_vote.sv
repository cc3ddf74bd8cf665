module knn_vote (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            centre_empty,
  input  logic [3:0]      centre_label,
  input  logic [4:0]      voter_valid,
  input  logic [4:0][3:0] voter_label,
  output logic            done,
  output logic [3:0]      refined_label
);

  // votes for the label of each voter
  logic [4:0][2:0] votes;

  always_comb begin
    for (int v = 0; v < 5; v++) begin
      votes[v] = 3'd0;
      for (int w = 0; w < 5; w++) begin
        if (voter_valid[v] && voter_valid[w] && voter_label[w] == voter_label[v]) begin
          votes[v] = votes[v] + 3'd1;
        end
      end
    end
  end

  logic            count_valid;
  logic            count_keep;
  logic [3:0]      count_centre;
  logic [4:0][2:0] count_votes;
  logic [4:0][3:0] count_label;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    count_keep <= centre_empty;
    count_centre <= centre_label;
    count_votes <= votes;
    count_label <= voter_label;
  end

  // most votes
  logic [2:0] most;

  always_comb begin
    most = 3'd0;
    for (int v = 0; v < 5; v++) begin
      if (count_votes[v] > most) begin
        most = count_votes[v];
      end
    end
  end

  logic            peak_valid;
  logic            peak_keep;
  logic [3:0]      peak_centre;
  logic [2:0]      peak_most;
  logic [4:0][2:0] peak_votes;
  logic [4:0][3:0] peak_label;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    peak_keep <= count_keep | (most == 3'd0);
    peak_centre <= count_centre;
    peak_most <= most;
    peak_votes <= count_votes;
    peak_label <= count_label;
  end

  // a single label holds the most votes when exactly that many voters are at the peak
  logic [4:0] at_peak;
  logic [2:0] peak_voters;
  logic [3:0] winner;

  always_comb begin
    peak_voters = 3'd0;
    winner = peak_centre;
    for (int v = 4; v >= 0; v--) begin
      at_peak[v] = peak_votes[v] == peak_most;
      if (at_peak[v]) begin
        winner = peak_label[v];
      end
    end
    for (int v = 0; v < 5; v++) begin
      peak_voters = peak_voters + 3'(at_peak[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= peak_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      if (peak_keep || peak_voters != peak_most) begin
        refined_label <= peak_centre;
      end else begin
        refined_label <= winner;
      end
    end
  end

endmodule
