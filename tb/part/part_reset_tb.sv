// =============================================================================
// part_reset_tb.sv
// Reset release at the partition's own ports
// =============================================================================

module part_reset_tb;

  import phlox_pkg::*;

  // ===========================================================================
  // Limits
  // ===========================================================================

  localparam real RESET_NS = 160.0;
  localparam real RING_NS  = 40.0;
  localparam int  ROUNDS   = 24;
  localparam int  WATCHDOG = 100000;

  // ===========================================================================
  // Clocks, resets and bookkeeping
  // ===========================================================================

  real         period_ns  = 8.68;
  int          seed       = 1;
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode  = 1'b0;
  logic [31:0] cycle      = '0;
  int          errors     = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0d: %s", cycle, text);
  endfunction

  // Edges of the reset synchronizers (spec.rst sections 4.2 and 4.3)
  function automatic int sync_edges();
    return test_mode ? 0 : 2;
  endfunction

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   bin_ready;
  logic                   rec_valid;
  logic [REC_W-1:0]       rec_data;
  logic [7:0]             ring_in_data  = '0;
  logic                   ring_in_frame = 1'b0;
  logic [7:0]             ring_out_data;
  logic                   ring_out_frame;
  logic [PART_CHAINS-1:0] scan_out;

  phlox_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .bin_valid      (1'b0),
    .bin_ready      (bin_ready),
    .bin_i          ('0),
    .bin_q          ('0),
    .bin_user       ('0),
    .bin_index      ('0),
    .bin_start      (1'b0),
    .bin_end        (1'b0),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .rec_data       (rec_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Edge counts since each release
  // ===========================================================================

  // The bench releases a reset between a falling and the next rising edge,
  // so the release never shares a time step with an edge that it counts.
  int   core_edges   = 0;
  int   ring_edges   = 0;
  logic core_known   = 1'b0;
  logic ring_known   = 1'b0;
  logic ready_seen   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_known = 1'b1;
      core_edges = 0;
    end else if (core_edges < 8) begin
      core_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_known = 1'b1;
      ring_edges = 0;
    end else if (ring_edges < 16) begin
      ring_edges++;
    end
  end

  // ===========================================================================
  // Port rules
  // ===========================================================================

  // bin_ready leaves a flip-flop under the synchronized core reset
  // (interface.rst sections 1.1 and 3), so it can load 1 on the first edge
  // after the synchronizer's last one at the earliest.
  always @(negedge clk) begin
    if (core_known && bin_ready && (!rst_n || core_edges <= sync_edges())) begin
      fail($sformatf("bin_ready high %0d clk edges after the core reset release (test_mode %b), low expected through edge %0d",
                     core_edges, test_mode, sync_edges()));
    end
    if (rst_n && bin_ready) ready_seen = 1'b1;
  end

  // The node waits for a frame gap after its reset (spec.rst section 5.1), so
  // the first byte that it can take is on the second edge after the
  // synchronizer's last one.
  always @(negedge ring_clk) begin
    if (ring_known && ring_out_frame && (!ring_rst_n || ring_edges <= sync_edges() + 1)) begin
      fail($sformatf("ring_out_frame high %0d ring_clk edges after the ring reset release (test_mode %b), low expected through edge %0d",
                     ring_edges, test_mode, sync_edges() + 1));
    end
  end

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  task automatic core_reset();
    @(negedge clk);
    #($urandom_range(999, 0) * 1ps);
    rst_n      = 1'b0;
    ready_seen = 1'b0;
    #1ps;
    if (bin_ready) fail("bin_ready still high 1 ps after the core reset pin fell");
    #(RESET_NS * 1ns);
    @(negedge clk);
    #($urandom_range(3000, 1) * 1ps);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    if (!ready_seen) fail($sformatf("bin_ready never rose after the core reset release (test_mode %b)", test_mode));
  endtask

  // A frame for a later node is offered with its header on the given ring
  // edge after the release. On the first edge after the synchronizer's last
  // one the node has not yet seen a gap and drops the frame whole. From the
  // second on it forwards it one cycle later with the hop count lowered.
  task automatic ring_reset(input int header_edge);
    logic [7:0] frame [7];
    logic       passes;
    int         offset;

    frame  = '{{CMD_FETCH, 1'b0, 2'b00, 3'd2}, 8'h00, 8'hA5, 8'h5A, 8'h3C, 8'hC3, ST_NONE};
    passes = header_edge >= sync_edges() + 2;

    @(negedge ring_clk);
    #($urandom_range(999, 0) * 1ps);
    ring_rst_n = 1'b0;
    #(RESET_NS * 1ns);

    // Falling edge j comes after rising edge j of the release, and its
    // inputs are taken on edge j+1
    @(negedge ring_clk);
    for (int j = 0; j <= header_edge + 8; j++) begin
      if (j > 0) begin
        @(negedge ring_clk);
        offset = j - header_edge;
        if (ring_out_frame != (passes && offset >= 0 && offset < 7)) begin
          fail($sformatf("ring_out_frame %b at ring edge %0d after the release, header offered on edge %0d (test_mode %b)",
                         ring_out_frame, j, header_edge, test_mode));
        end else if (ring_out_frame) begin
          if (ring_out_data != (offset == 0 ? frame[0] - 8'd1 : frame[offset])) begin
            fail($sformatf("byte %0d forwarded as %02x after a ring reset", offset, ring_out_data));
          end
        end
      end
      offset        = j + 1 - header_edge;
      ring_in_frame = offset >= 0 && offset < 7;
      ring_in_data  = ring_in_frame ? frame[offset] : 8'h00;
      if (j == 0) begin
        #($urandom_range(19000, 1) * 1ps);
        ring_rst_n = 1'b1;
      end
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (cycle > WATCHDOG) begin
        fail($sformatf("watchdog: no end after %0d cycles", WATCHDOG));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    end
  end

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("partition reset release, seed %0d, clk period %0.3f ns", seed, period_ns);

    fork
      forever #(period_ns / 2.0 * 1ns) clk = ~clk;
      begin
        #($urandom_range(39999, 0) * 1ps);
        forever #(RING_NS / 2.0 * 1ns) ring_clk = ~ring_clk;
      end
    join_none

    // Power-on reset, both pins low from time zero
    #(RESET_NS * 1ns);
    @(negedge clk);
    #($urandom_range(3000, 1) * 1ps);
    rst_n = 1'b1;
    ring_reset(4);

    // Each mode with the header on the first and second edge after the node
    // leaves reset
    for (int round = 0; round < ROUNDS; round++) begin
      test_mode = round[1];
      repeat (4) @(negedge ring_clk);
      core_reset();
      ring_reset(sync_edges() + 1 + round % 2);
    end
    test_mode = 1'b0;

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
