`timescale 1ns/1ps

// First fabric reset after power-up, from a chosen start of the fabric domain's registers: the subordinate's
// state, its two response registers, the reset synchroniser's two flops and the fabric half of the bridge.
// Every other register starts random from the run's seed. Both resets are low from power-up for 40 ns, core_rst_n
// rises first and fab_rst_n eight fab_clk cycles later, and no transfer is issued during the reset.
//   +bus=alone   the block alone on the bus, the manager parked on it with IDLE throughout: ahb_hreadyout high
//                and ahb_hresp low in every cycle from the second edge after the first one that sees the
//                reset to the end, and before that only an ERROR pair
//   +bus=shared  another subordinate on the bus, the manager parked IDLE elsewhere, then a read of CLOSE_DIST
//                taken at the third fab_clk edge after fab_rst_n rises: served with OKAY, reads 2
// Plusargs: +state=N (0-7) the subordinate's state register, +sync=N (0-3) the synchroniser's flops
// (bit 0 the first, 1 released), +seed=N for the other fabric registers.
module ahb_powerup_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam real FAB_PERIOD = 2.5;
  localparam int RESET_EDGES = 16;
  localparam int RELEASE_LAG = 8;
  localparam int AFTER_EDGES = 40;

  reg         core_clk;
  reg         core_rst_n;
  reg         fab_clk;
  reg         fab_rst_n;
  reg         ahb_hsel;
  reg  [11:0] ahb_haddr;
  reg  [1:0]  ahb_htrans;
  reg         ahb_hwrite;
  reg  [2:0]  ahb_hsize;
  reg  [31:0] ahb_hwdata;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        pt_tready;
  wire        px_tvalid;
  wire [63:0] px_tdata;
  wire        px_tlast;
  wire [7:0]  scan_out;

  algoma_rip dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .pt_tvalid     (1'b0),
    .pt_tready     (pt_tready),
    .pt_tdata      (64'h0),
    .pt_tlast      (1'b0),
    .px_tvalid     (px_tvalid),
    .px_tready     (1'b1),
    .px_tdata      (px_tdata),
    .px_tlast      (px_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // alone, the bus's ready is the block's; shared, the other subordinate answers when the data phase is not ours
  reg shared;
  reg ours;
  assign ahb_hready = (shared && !ours) ? 1'b1 : ahb_hreadyout;

  integer failures;
  integer edge_count;
  integer rise_edge;
  integer seen_edge;
  integer free_edge;
  integer start_state;
  integer start_sync;
  integer seed;
  integer start_seed;
  integer taken_edge;
  integer end_edge;
  integer phase;
  integer early_edge;
  reg     read_error;
  reg [31:0] read_data;
  string  bus;

  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 0;
    #0.37;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  task automatic fail(input string text);
    begin
      failures = failures + 1;
      if (failures <= 10)
        $display("POWERUP FAIL %0s, %0s, state %0d, sync %0d, seed %0d, edge %0d: %0s", bus, "first reset",
                 start_state, start_sync, start_seed, edge_count, text);
    end
  endtask

  // the power-up values, set before the first clock edge; the RTL's assertions judge the design only once
  // the core reset has acted on the random start
  initial begin
    $assertoff;
    #0.01;
    dut.u_fab_rst.stage1_n = start_sync[0];
    dut.u_fab_rst.stage2_n = start_sync[1];
    dut.u_control.u_ahb.state = start_state[2:0];
    dut.u_control.u_ahb.hreadyout_reg = $random(seed);
    dut.u_control.u_ahb.hresp_reg = $random(seed);
    dut.u_control.u_bridge_fabric.state = $random(seed);
    dut.u_control.u_bridge_fabric.req = $random(seed);
    dut.u_control.u_bridge_fabric.req_tag = $random(seed);
    dut.u_control.u_bridge_fabric.u_sync_ack.stage1 = $random(seed);
    dut.u_control.u_bridge_fabric.u_sync_ack.stage2 = $random(seed);
    dut.u_control.u_bridge_fabric.u_sync_tag.stage1 = $random(seed);
    dut.u_control.u_bridge_fabric.u_sync_tag.stage2 = $random(seed);
    dut.u_control.u_bridge_fabric.u_sync_core_rst.stage1 = $random(seed);
    dut.u_control.u_bridge_fabric.u_sync_core_rst.stage2 = $random(seed);
  end

  // fabric edges; the block's registered outputs are read in the cycle after each edge
  always @(posedge fab_clk) begin
    edge_count = edge_count + 1;
    if (ours && ahb_hready && edge_count > taken_edge) begin
      ours <= 0;
      end_edge = edge_count;
      read_error = ahb_hresp;
      read_data = ahb_hrdata;
    end
    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      ours <= 1;
      taken_edge = edge_count;
    end
  end

  // alone: before the first edge that sees the reset the outputs are not yet defined; in the two cycles after it
  // only OKAY or a well-formed ERROR pair; from the second edge after it, zero-wait OKAY to the end
  always @(negedge fab_clk) begin
    if (!shared && edge_count >= seen_edge) begin
      if (edge_count >= free_edge) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b with the manager parked IDLE", ahb_hreadyout, ahb_hresp));
      end else if (edge_count == seen_edge) begin
        if ({ahb_hreadyout, ahb_hresp} === 2'b01) phase = 1;
        else if ({ahb_hreadyout, ahb_hresp} === 2'b11) phase = 2;
        else if ({ahb_hreadyout, ahb_hresp} !== 2'b10)
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b at the first edge that sees the reset", ahb_hreadyout,
                         ahb_hresp));
      end else begin
        if (phase == 1 && {ahb_hreadyout, ahb_hresp} !== 2'b11)
          fail($sformatf("ERROR first cycle followed by ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
        if (phase != 1 && {ahb_hreadyout, ahb_hresp} !== 2'b10)
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b in the second cycle of the reset", ahb_hreadyout,
                         ahb_hresp));
      end
      // the figure the power-up start is judged by: OKAY in every cycle from the third edge
      if (edge_count >= 3 && {ahb_hreadyout, ahb_hresp} !== 2'b10 && early_edge < 0) early_edge = edge_count;
    end
  end

  initial begin
    if (!$value$plusargs("state=%d", start_state)) start_state = 0;
    if (!$value$plusargs("sync=%d", start_sync)) start_sync = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bus=%s", bus)) bus = "alone";
    shared = bus == "shared";
    start_seed = seed;
    // the first edge that sees the reset: the synchroniser's second flop at 0 is seen at once
    seen_edge = start_sync[1] == 1'b0 ? 1 : (start_sync[0] == 1'b0 ? 2 : 3);
    free_edge = seen_edge + 2;
    ours = 0;
    failures = 0;
    edge_count = 0;
    phase = 0;
    early_edge = -1;
    taken_edge = 1 << 30;
    end_edge = -1;
    read_error = 1'bx;
    read_data = 32'hx;
    ahb_hsel = !shared;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    core_rst_n = 0;
    fab_rst_n = 0;

    // both resets low from power-up for 40 ns, fab_rst_n released eight fabric cycles after core_rst_n
    #40.0;
    core_rst_n = 1;
    $asserton;
    while (edge_count < RESET_EDGES + RELEASE_LAG) @(negedge fab_clk);
    fab_rst_n = 1;
    rise_edge = edge_count;

    // shared: a read of CLOSE_DIST presented so that its address phase is taken at the third edge after the rise
    if (shared) begin
      while (edge_count < rise_edge + 2) @(negedge fab_clk);
      ahb_hsel = 1;
      ahb_haddr = 12'h00C;
      ahb_htrans = 2'b10;
      @(negedge fab_clk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
    end
    while (edge_count < rise_edge + AFTER_EDGES) @(negedge fab_clk);

    if (shared) begin
      if (taken_edge != rise_edge + 3)
        fail($sformatf("read of CLOSE_DIST taken %0d edges after the rise, expected 3", taken_edge - rise_edge));
      else if (end_edge < 0)
        fail("read of CLOSE_DIST never completed");
      else if (read_error !== 1'b0)
        fail($sformatf("read of CLOSE_DIST ended with hresp %b, %0d edges after it was taken", read_error,
                       end_edge - taken_edge));
      else if (read_data !== 32'd2)
        fail($sformatf("read of CLOSE_DIST gave 0x%08h, expected 0x00000002", read_data));
      else
        $display("POWERUP read of CLOSE_DIST: OKAY, 0x%08h, %0d edges", read_data, end_edge - taken_edge);
    end

    if (early_edge >= 0)
      $display("POWERUP NOTE %0s state %0d sync %0d: not OKAY at edge %0d, before the subordinate was idle", bus,
               start_state, start_sync, early_edge);
    if (failures == 0) $display("POWERUP PASS %0s state %0d sync %0d seed %0d", bus, start_state, start_sync, start_seed);
    else $display("POWERUP FAIL %0d samples", failures);
    $finish;
  end

endmodule
