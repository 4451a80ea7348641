// =============================================================================
// phlox_tb.sv
// Self-checking top-level testbench of phlox_top
// =============================================================================

module phlox_tb;

  import phlox_pkg::*;

  // ===========================================================================
  // Limits
  // ===========================================================================

  localparam int    OPS            = 4096;
  localparam int    DWELL_CYCLES   = 2048;
  localparam int    LATENCY_LIMIT  = 40;
  localparam int    INIT_CYCLES    = 256;
  localparam int    READY_CYCLES   = 300;
  localparam int    DRAIN_CYCLES   = 40000;
  localparam int    WATCHDOG       = 2000000;
  localparam real   RESET_NS       = 160.0;
  localparam real   RING_NS        = 40.0;

  localparam logic [31:0] TOP_ID_VALUE  = {16'h0001, 8'(LAGS), 8'h54};
  localparam logic [31:0] PART_ID_VALUE = {16'h0001, 8'(LAGS), 8'h50};

  // Register addresses
  localparam logic [7:0] A_ID           = 8'h00;
  localparam logic [7:0] A_DWELL_LEN    = 8'h01;
  localparam logic [7:0] A_ACTIVE_USERS = 8'h02;
  localparam logic [7:0] A_BURST_ERRORS = 8'h03;
  localparam logic [7:0] A_LOOP_KP      = 8'h10;
  localparam logic [7:0] A_LOOP_KI      = 8'h11;
  localparam logic [7:0] A_ESTIMATE     = 8'h20;

  // Script operations
  localparam int OP_END        = 0;
  localparam int OP_RUN        = 1;
  localparam int OP_WRITE      = 2;
  localparam int OP_READ       = 3;
  localparam int OP_WRITE_AT   = 4;
  localparam int OP_CORR       = 5;
  localparam int OP_PAUSE      = 6;
  localparam int OP_CORE_RESET = 7;
  localparam int OP_WAIT       = 8;
  localparam int OP_SHARES     = 9;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real         period_ns  = 8.68;
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode  = 1'b0;
  logic [31:0] cycle      = '0;
  logic        armed      = 1'b0;
  int          errors     = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        bin_valid [4];
  logic        bin_ready [4];
  logic [7:0]  bin_i     [4];
  logic [7:0]  bin_q     [4];
  logic [5:0]  bin_user  [4];
  logic [4:0]  bin_index [4];
  logic        bin_start [4];
  logic        bin_end   [4];

  logic        corr_valid;
  logic        corr_ready;
  logic [15:0] corr_offset;
  logic [7:0]  corr_user;

  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  logic [TOP_CHAINS-1:0] scan_out;

  phlox_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .bin0_valid     (bin_valid[0]),
    .bin0_ready     (bin_ready[0]),
    .bin0_i         (bin_i[0]),
    .bin0_q         (bin_q[0]),
    .bin0_user      (bin_user[0]),
    .bin0_index     (bin_index[0]),
    .bin0_start     (bin_start[0]),
    .bin0_end       (bin_end[0]),
    .bin1_valid     (bin_valid[1]),
    .bin1_ready     (bin_ready[1]),
    .bin1_i         (bin_i[1]),
    .bin1_q         (bin_q[1]),
    .bin1_user      (bin_user[1]),
    .bin1_index     (bin_index[1]),
    .bin1_start     (bin_start[1]),
    .bin1_end       (bin_end[1]),
    .bin2_valid     (bin_valid[2]),
    .bin2_ready     (bin_ready[2]),
    .bin2_i         (bin_i[2]),
    .bin2_q         (bin_q[2]),
    .bin2_user      (bin_user[2]),
    .bin2_index     (bin_index[2]),
    .bin2_start     (bin_start[2]),
    .bin2_end       (bin_end[2]),
    .bin3_valid     (bin_valid[3]),
    .bin3_ready     (bin_ready[3]),
    .bin3_i         (bin_i[3]),
    .bin3_q         (bin_q[3]),
    .bin3_user      (bin_user[3]),
    .bin3_index     (bin_index[3]),
    .bin3_start     (bin_start[3]),
    .bin3_end       (bin_end[3]),
    .corr_valid     (corr_valid),
    .corr_ready     (corr_ready),
    .corr_offset    (corr_offset),
    .corr_user      (corr_user),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench units
  // ===========================================================================

  bin_source u_src0 (
    .clk       (clk),
    .cycle     (cycle),
    .bin_valid (bin_valid[0]),
    .bin_ready (bin_ready[0]),
    .bin_i     (bin_i[0]),
    .bin_q     (bin_q[0]),
    .bin_user  (bin_user[0]),
    .bin_index (bin_index[0]),
    .bin_start (bin_start[0]),
    .bin_end   (bin_end[0])
  );

  bin_source u_src1 (
    .clk       (clk),
    .cycle     (cycle),
    .bin_valid (bin_valid[1]),
    .bin_ready (bin_ready[1]),
    .bin_i     (bin_i[1]),
    .bin_q     (bin_q[1]),
    .bin_user  (bin_user[1]),
    .bin_index (bin_index[1]),
    .bin_start (bin_start[1]),
    .bin_end   (bin_end[1])
  );

  bin_source u_src2 (
    .clk       (clk),
    .cycle     (cycle),
    .bin_valid (bin_valid[2]),
    .bin_ready (bin_ready[2]),
    .bin_i     (bin_i[2]),
    .bin_q     (bin_q[2]),
    .bin_user  (bin_user[2]),
    .bin_index (bin_index[2]),
    .bin_start (bin_start[2]),
    .bin_end   (bin_end[2])
  );

  bin_source u_src3 (
    .clk       (clk),
    .cycle     (cycle),
    .bin_valid (bin_valid[3]),
    .bin_ready (bin_ready[3]),
    .bin_i     (bin_i[3]),
    .bin_q     (bin_q[3]),
    .bin_user  (bin_user[3]),
    .bin_index (bin_index[3]),
    .bin_start (bin_start[3]),
    .bin_end   (bin_end[3])
  );

  logic [31:0] end_cycle [4];
  logic        quiet = 1'b1;

  assign end_cycle[0] = u_src0.end_cycle;
  assign end_cycle[1] = u_src1.end_cycle;
  assign end_cycle[2] = u_src2.end_cycle;
  assign end_cycle[3] = u_src3.end_cycle;

  corr_checker u_check (
    .clk         (clk),
    .cycle       (cycle),
    .armed       (armed),
    .quiet       (quiet),
    .core_reset  (!rst_n),
    .end_cycle   (end_cycle),
    .corr_valid  (corr_valid),
    .corr_ready  (corr_ready),
    .corr_offset (corr_offset),
    .corr_user   (corr_user)
  );

  ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .armed      (armed),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame)
  );

  // ===========================================================================
  // Reset behaviour at the ports
  // ===========================================================================

  // No bin is taken while the core is in reset or in the loop-state
  // initialization after it, and corr_valid stays low from the reset until
  // a bin has been taken after it.
  logic        core_down     = 1'b1;
  logic [31:0] release_cycle = '0;
  logic        ready_seen [4] = '{default: 1'b0};

  always @(negedge rst_n) begin
    core_down = 1'b1;
    quiet     = 1'b1;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      core_down = 1'b1;
      quiet     = 1'b1;
    end else if (core_down) begin
      core_down     = 1'b0;
      release_cycle = cycle;
      ready_seen    = '{default: 1'b0};
    end

    for (int g = 0; g < 4; g++) begin
      if (armed && bin_ready[g] && (!rst_n || core_down || cycle - release_cycle < INIT_CYCLES)) begin
        fail($sformatf("bin%0d_ready high %0d cycles after the core reset", g, cycle - release_cycle));
      end
      if (rst_n && !core_down && bin_ready[g]) ready_seen[g] = 1'b1;
      if (armed && rst_n && !core_down && cycle - release_cycle == READY_CYCLES && !ready_seen[g]) begin
        fail($sformatf("bin%0d_ready still low %0d cycles after the core reset", g, READY_CYCLES));
      end
      if (rst_n && !core_down && bin_valid[g] && bin_ready[g]) quiet = 1'b0;
    end
  end

  // A node in ring reset drives an idle ring
  always @(negedge ring_clk) begin
    if (armed && !ring_rst_n && (ring_out_frame || ring_out_data != '0)) begin
      fail("ring_out not idle during the ring reset");
    end
  end

  // ===========================================================================
  // Reset drivers
  // ===========================================================================

  // Kind: bit 0 core reset, bit 1 ring reset
  task automatic assert_reset(input int kind);
    if (kind[0]) begin
      rst_n = 1'b0;
      u_src0.abort = 1'b1;
      u_src1.abort = 1'b1;
      u_src2.abort = 1'b1;
      u_src3.abort = 1'b1;
    end
    if (kind[1]) ring_rst_n = 1'b0;
  endtask

  task automatic release_reset(input int kind);
    if (kind[0]) rst_n = 1'b1;
    if (kind[1]) ring_rst_n = 1'b1;
  endtask

  // Minimum length, at a random point of the clock cycles
  task automatic pulse_reset(input int kind);
    #($urandom_range(999, 0) * 1ps);
    assert_reset(kind);
    #(RESET_NS * 1ns);
    release_reset(kind);
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (waited < 2 * READY_CYCLES) begin
      @(negedge clk);
      waited++;
      if (rst_n && !core_down && bin_ready[0] && bin_ready[1] && bin_ready[2] && bin_ready[3]) break;
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Segments
  // ===========================================================================

  int   sources_active = 0;
  int   marked_active  = 0;
  logic started [256] = '{default: 1'b0};

  task automatic start_segment(input int segment);
    if (sources_active != 0) fail($sformatf("segment %0d started while %0d sources still run", segment, sources_active));
    started[segment] = 1'b1;
    sources_active   = 4;
    fork
      begin u_src0.run(segment); sources_active--; end
      begin u_src1.run(segment); sources_active--; end
      begin u_src2.run(segment); sources_active--; end
      begin u_src3.run(segment); sources_active--; end
    join_none
  endtask

  task automatic wait_sources();
    while (sources_active > 0 || marked_active > 0) @(negedge clk);
  endtask

  task automatic wait_drained(input int segment);
    int waited = 0;
    while (!u_check.drained(segment) && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!u_check.drained(segment)) begin
      fail($sformatf("segment %0d: corrections missing after %0d cycles (taken %0d %0d %0d %0d of %0d %0d %0d %0d)",
                     segment, DRAIN_CYCLES,
                     u_check.taken[0], u_check.taken[1], u_check.taken[2], u_check.taken[3],
                     u_check.segment_end(0, segment), u_check.segment_end(1, segment),
                     u_check.segment_end(2, segment), u_check.segment_end(3, segment)));
      u_check.flush(segment);
    end
  endtask

  // Round robin: with the output held back and every group at full load,
  // each group has at least an eighth of the first half of the corrections
  task automatic check_shares();
    int half;
    int share [4];

    half  = u_check.order.size() / 2;
    share = '{default: 0};
    for (int n = 0; n < half; n++) share[u_check.order[n]]++;
    $display("shares: %0d %0d %0d %0d of the first %0d corrections", share[0], share[1], share[2], share[3], half);
    if (half < 64) fail($sformatf("shares: %0d corrections recorded, at least 128 needed", 2 * half));
    for (int g = 0; g < 4; g++) begin
      if (8 * share[g] < half) fail($sformatf("group %0d has %0d of the first %0d corrections", g, share[g], half));
    end
    u_check.order.delete();
  endtask

  // ===========================================================================
  // Script
  // ===========================================================================

  // Bits 3:0 operation, 15:8 segment, mark, mode or label, 18:16 hop,
  // 39:32 address, 47:40 expected status, 79:48 data, 111:80 expected
  // data, 127:112 parameter
  logic [127:0] ops [OPS];
  int           op_count = 0;
  int           op_next  = 0;
  logic [127:0] marked [$];
  logic [31:0]  last_read_value    = '0;
  logic [31:0]  last_read_argument = '0;

  task automatic load_ops(input string path);
    foreach (ops[n]) ops[n] = '1;
    $readmemh(path, ops);
    op_count = 0;
    while (op_count < OPS && ops[op_count] != '1) op_count++;
    if (op_count == 0) fail($sformatf("no script in %s", path));
  endtask

  task automatic marked_write(input logic [127:0] op);
    int mark = int'(op[15:8]);
    while (u_src0.mark != 8'(mark) && u_src1.mark != 8'(mark) &&
           u_src2.mark != 8'(mark) && u_src3.mark != 8'(mark)) @(negedge clk);
    u_ring.write(int'(op[18:16]), op[39:32], op[79:48], op[47:40], $sformatf("write at mark %0d", mark));
    marked_active--;
  endtask

  task automatic run_segment(input int segment);
    logic [127:0] op;

    if (!started[segment]) start_segment(segment);
    while (marked.size() > 0) begin
      op = marked.pop_front();
      marked_active++;
      fork
        automatic logic [127:0] job = op;
        marked_write(job);
      join_none
    end
    wait_sources();
    wait_drained(segment);
  endtask

  // Runs the script up to the next pause, whose label it returns, or to its
  // end (label -1)
  task automatic run_script(output int label);
    logic [127:0] op;

    label = -1;
    while (op_next < op_count) begin
      op = ops[op_next];
      op_next++;
      case (int'(op[3:0]))
        OP_END: begin
          op_next = op_count;
          return;
        end
        OP_RUN: run_segment(int'(op[15:8]));
        OP_WRITE: u_ring.write(int'(op[18:16]), op[39:32], op[79:48], op[47:40], $sformatf("script line %0d", op_next));
        OP_READ: begin
          u_ring.read(int'(op[18:16]), op[39:32], op[79:48], op[47:40], op[111:80], $sformatf("script line %0d", op_next));
          last_read_value    = op[111:80];
          last_read_argument = op[79:48];
        end
        OP_WRITE_AT: marked.push_back(op);
        OP_CORR: begin
          u_check.mode  = int'(op[15:8]);
          u_check.param = int'(op[127:112]);
        end
        OP_PAUSE: begin
          label = int'(op[15:8]);
          return;
        end
        OP_CORE_RESET: begin
          pulse_reset(1);
          wait_core_ready();
        end
        OP_WAIT: repeat (int'(op[127:112])) @(negedge clk);
        OP_SHARES: check_shares();
        default: fail($sformatf("script line %0d: unknown operation %0d", op_next, op[3:0]));
      endcase
    end
  endtask

  task automatic expect_pause(input int expected);
    int label;
    run_script(label);
    if (label != expected) fail($sformatf("script paused at %0d, expected pause %0d", label, expected));
  endtask

  task automatic finish_script();
    int label;
    run_script(label);
    if (label != -1) fail($sformatf("script paused at %0d, expected its end", label));
  endtask

  // ===========================================================================
  // Ring helpers with the reply register tracked
  // ===========================================================================

  // What a FETCH may return after a READ that a reset may have aborted:
  // NO_DATA, or OK with the value read, never an older reply.
  task automatic fetch_after(input int node, input logic [31:0] value, input logic no_data_only,
                             input string what);
    logic [7:0]  status;
    logic [31:0] reply;

    u_ring.fetch_reply(node, status, reply);
    if (status == ST_NO_DATA) return;
    if (status == ST_OK && !no_data_only && reply == value) return;
    fail($sformatf("%s: FETCH node %0d gave %02x data %08x, expected 05%s",
                   what, node, status, reply,
                   no_data_only ? "" : $sformatf(" or 01 data %08x", value)));
  endtask

  // READ with retries while the node is busy or its core is leaving reset
  task automatic read_value(input int node, input logic [7:0] addr, input logic [31:0] argument,
                            output logic [31:0] value, input string what);
    logic [7:0]  status;
    logic [31:0] reply;

    value = 'x;
    for (int attempt = 0; attempt < 24; attempt++) begin
      u_ring.transact(node, CMD_READ, addr, argument, status, reply);
      if (status == ST_OK) break;
      repeat (4) @(negedge ring_clk);
    end
    if (status != ST_OK) begin
      fail($sformatf("%s: READ node %0d addr %02x never answered OK (last %02x)", what, node, addr, status));
      return;
    end
    u_ring.fetch_reply(node, status, value);
    if (status != ST_OK) fail($sformatf("%s: FETCH node %0d after a READ gave %02x", what, node, status));
  endtask

  task automatic write_value(input int node, input logic [7:0] addr, input logic [31:0] value,
                             input string what);
    logic [7:0]  status;
    logic [31:0] reply;

    for (int attempt = 0; attempt < 24; attempt++) begin
      u_ring.transact(node, CMD_WRITE, addr, value, status, reply);
      if (status == ST_OK) break;
      repeat (4) @(negedge ring_clk);
    end
    if (status != ST_OK) fail($sformatf("%s: WRITE node %0d addr %02x never answered OK (last %02x)", what, node, addr, status));
    repeat (12) @(negedge ring_clk);
  endtask

  task automatic expect_value(input int node, input logic [7:0] addr, input logic [31:0] expected,
                              input string what);
    logic [31:0] value;
    read_value(node, addr, 32'd0, value, what);
    if (value !== expected) fail($sformatf("%s: node %0d addr %02x reads %08x, expected %08x", what, node, addr, value, expected));
  endtask

  task automatic expect_frame(input int hop, input logic [1:0] command, input logic [7:0] addr,
                              input logic [31:0] data, input logic [7:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] reply;
    u_ring.transact(hop, command, addr, data, status, reply);
    if (status != expected) begin
      fail($sformatf("%s: command %0d hop %0d addr %02x data %08x answered %02x, expected %02x",
                     what, command, hop, addr, data, status, expected));
    end
  endtask

  task automatic expect_fetch(input int node, input logic [7:0] expected, input logic [31:0] value,
                              input string what);
    logic [7:0]  status;
    logic [31:0] reply;
    u_ring.fetch_reply(node, status, reply);
    if (status != expected || (expected == ST_OK && reply != value)) begin
      fail($sformatf("%s: FETCH node %0d gave %02x data %08x, expected %02x data %08x",
                     what, node, status, reply, expected, expected == ST_OK ? value : 32'd0));
    end
  endtask

  // Frames that no node serves come back whole; check_frame compares them
  task automatic expect_unchanged(input logic [7:0] header, input logic [7:0] addr, input logic [31:0] data,
                                  input string what);
    int id;
    int length;
    u_ring.send(header, addr, data, 7, 1, id);
    u_ring.wait_back(id, length);
    if (length != 7) fail($sformatf("%s: header %02x came back with %0d bytes", what, header, length));
  endtask

  function automatic logic [7:0] config_addr(input int node);
    return (node == 0) ? A_LOOP_KP : A_ACTIVE_USERS;
  endfunction

  function automatic logic [31:0] config_default(input int node);
    return (node == 0) ? 32'h0000_0100 : 32'd64;
  endfunction

  function automatic logic [31:0] id_value(input int node);
    return (node == 0) ? TOP_ID_VALUE : PART_ID_VALUE;
  endfunction

  // A value of the node's test register other than old
  function automatic logic [31:0] other_value(input int node, input logic [31:0] old);
    logic [31:0] value;
    do begin
      value = (node == 0) ? 32'($urandom_range(16'hFFFF, 0)) : 32'($urandom_range(64, 0));
    end while (value == old);
    return value;
  endfunction

  // ===========================================================================
  // Run: ring
  // ===========================================================================

  task automatic ring_checks();
    logic [7:0]  status;
    logic [7:0]  second;
    logic [31:0] reply;
    logic [31:0] value;
    logic [31:0] known [5];
    int          first_id;
    int          second_id;
    int          length;
    int          busy_pairs = 0;
    int          fetch_answers = 0;

    // Reply register empty after the ring reset
    for (int node = 0; node <= 4; node++) expect_fetch(node, ST_NO_DATA, 0, "FETCH after ring reset");

    // Identification
    for (int node = 0; node <= 4; node++) begin
      u_ring.read(node, A_ID, $urandom(), ST_OK, id_value(node), "ID");
      expect_fetch(node, ST_OK, id_value(node), "second FETCH of ID");
    end

    // Unknown command, unknown address, read-only registers: nothing started
    for (int node = 0; node <= 4; node++) begin
      expect_frame(node, 2'd3, A_ID, 32'h0, ST_BAD, "command 3");
    end
    for (int node = 0; node <= 4; node++) begin
      logic [7:0] unknown [5];
      if (node == 0) unknown = '{8'h01, 8'h02, 8'h03, 8'h12, 8'hFF};
      else           unknown = '{8'h04, 8'h10, 8'h11, 8'h20, 8'hFF};
      foreach (unknown[n]) begin
        expect_frame(node, CMD_READ, unknown[n], 32'h0, ST_BAD, "READ of an unknown address");
        expect_frame(node, CMD_WRITE, unknown[n], 32'h1, ST_BAD, "WRITE of an unknown address");
      end
      expect_frame(node, CMD_WRITE, A_ID, 32'h0, ST_BAD, "WRITE of ID");
      if (node == 0) expect_frame(node, CMD_WRITE, A_ESTIMATE, 32'h0, ST_BAD, "WRITE of ESTIMATE");
      else           expect_frame(node, CMD_WRITE, A_BURST_ERRORS, 32'h0, ST_BAD, "WRITE of BURST_ERRORS");
      expect_fetch(node, ST_OK, id_value(node), "FETCH after BAD frames");
    end

    // Values outside the range
    for (int node = 1; node <= 4; node++) begin
      logic [31:0] lengths [8];
      logic [31:0] users [3];
      lengths = '{32'd0, 32'd1, 32'd3, 32'd31, 32'd33, 32'd34, 32'd64, 32'h8000_0020};
      users   = '{32'd65, 32'd256, 32'h8000_0000};
      foreach (lengths[n]) expect_frame(node, CMD_WRITE, A_DWELL_LEN, lengths[n], ST_BAD, "DWELL_LEN out of range");
      foreach (users[n]) expect_frame(node, CMD_WRITE, A_ACTIVE_USERS, users[n], ST_BAD, "ACTIVE_USERS out of range");
      expect_value(node, A_DWELL_LEN, 32'd32, "DWELL_LEN after BAD writes");
      expect_value(node, A_ACTIVE_USERS, 32'd64, "ACTIVE_USERS after BAD writes");
    end
    expect_frame(0, CMD_WRITE, A_LOOP_KP, 32'h0001_0000, ST_BAD, "LOOP_KP bits 31:16");
    expect_frame(0, CMD_WRITE, A_LOOP_KI, 32'hFFFF_0010, ST_BAD, "LOOP_KI bits 31:16");
    expect_value(0, A_LOOP_KP, 32'h0100, "LOOP_KP reset value");
    expect_value(0, A_LOOP_KI, 32'h0010, "LOOP_KI reset value");

    // Writes and readback at every node
    for (int node = 1; node <= 4; node++) begin
      u_ring.write(node, A_DWELL_LEN, 32'd2, ST_OK, "DWELL_LEN 2");
      expect_value(node, A_DWELL_LEN, 32'd2, "DWELL_LEN 2");
      u_ring.write(node, A_DWELL_LEN, 32'd30, ST_OK, "DWELL_LEN 30");
      expect_value(node, A_DWELL_LEN, 32'd30, "DWELL_LEN 30");
      u_ring.write(node, A_ACTIVE_USERS, 32'd0, ST_OK, "ACTIVE_USERS 0");
      expect_value(node, A_ACTIVE_USERS, 32'd0, "ACTIVE_USERS 0");
      u_ring.write(node, A_ACTIVE_USERS, 32'd63, ST_OK, "ACTIVE_USERS 63");
      expect_value(node, A_ACTIVE_USERS, 32'd63, "ACTIVE_USERS 63");
    end
    u_ring.write(0, A_LOOP_KP, 32'hFFFF, ST_OK, "LOOP_KP FFFF");
    u_ring.write(0, A_LOOP_KI, 32'h0000, ST_OK, "LOOP_KI 0");
    expect_value(0, A_LOOP_KP, 32'hFFFF, "LOOP_KP FFFF");
    expect_value(0, A_LOOP_KI, 32'h0000, "LOOP_KI 0");
    for (int node = 1; node <= 4; node++) begin
      expect_value(node, A_DWELL_LEN, 32'd30, "DWELL_LEN kept at its own node");
      expect_value(node, A_BURST_ERRORS, 32'd0, "BURST_ERRORS reset value");
    end
    for (int node = 0; node <= 4; node++) known[node] = (node == 0) ? 32'hFFFF : 32'd63;

    // Frames past the last node come back unserved, frames already served
    // pass unchanged, and neither has an effect
    for (int hop = 5; hop <= 7; hop++) begin
      expect_unchanged({CMD_WRITE, 1'b0, 2'b00, 3'(hop)}, A_ACTIVE_USERS, 32'd7, "WRITE past the last node");
      expect_unchanged({CMD_READ, 1'b0, 2'b00, 3'(hop)}, A_ID, 32'd0, "READ past the last node");
      expect_unchanged({CMD_FETCH, 1'b0, 2'b00, 3'(hop)}, 8'h00, 32'h1234_5678, "FETCH past the last node");
    end
    for (int hop = 0; hop <= 4; hop++) begin
      expect_unchanged({CMD_WRITE, 1'b1, 2'b00, 3'(hop)}, config_addr(hop), 32'd5, "WRITE with the served flag set");
      expect_unchanged({CMD_READ, 1'b1, 2'b00, 3'(hop)}, A_ID, 32'd0, "READ with the served flag set");
    end
    for (int node = 0; node <= 4; node++) expect_value(node, config_addr(node), known[node], "after unserved frames");

    // Cut frames have no effect
    for (int cut = 1; cut <= 6; cut++) begin
      for (int node = 0; node <= 4; node++) begin
        u_ring.send({CMD_WRITE, 1'b0, 2'b00, 3'(node)}, config_addr(node), 32'd9, cut, 1, first_id);
        u_ring.wait_back(first_id, length);
        if (length != cut) fail($sformatf("frame cut to %0d bytes came back with %0d", cut, length));
      end
    end
    repeat (12) @(negedge ring_clk);
    for (int node = 0; node <= 4; node++) expect_value(node, config_addr(node), known[node], "after cut frames");

    // Long frames: a WRITE is served from its first seven bytes, and the
    // bytes after them pass every node unchanged
    for (int node = 0; node <= 4; node++) begin
      value = other_value(node, known[node]);
      u_ring.send({CMD_WRITE, 1'b0, 2'b00, 3'(node)}, config_addr(node), value, u_ring.LONGEST, 1, first_id);
      u_ring.wait_back(first_id, length);
      status = u_ring.back_bytes[first_id][6];
      if (length != u_ring.LONGEST) fail($sformatf("frame of %0d bytes came back with %0d", u_ring.LONGEST, length));
      else if (status != ST_OK) fail($sformatf("WRITE in a frame of %0d bytes at node %0d answered %02x", length, node, status));
      else known[node] = value;
    end
    repeat (12) @(negedge ring_clk);
    for (int node = 0; node <= 4; node++) expect_value(node, config_addr(node), known[node], "after long frames");

    // READ cut before its status byte leaves the reply as it was
    u_ring.read(2, A_ID, 32'd0, ST_OK, PART_ID_VALUE, "ID before a cut READ");
    u_ring.send({CMD_READ, 1'b0, 2'b00, 3'd2}, A_DWELL_LEN, 32'd0, 6, 1, first_id);
    u_ring.wait_back(first_id, length);
    repeat (16) @(negedge ring_clk);
    expect_fetch(2, ST_OK, PART_ID_VALUE, "FETCH after a cut READ");

    // Back-to-back writes: the second is BUSY with no effect, or OK with
    // its effect
    for (int round = 0; round < 10; round++) begin
      int node = round % 5;
      logic [31:0] first_value  = other_value(node, known[node]);
      logic [31:0] second_value = other_value(node, first_value);
      u_ring.lock();
      u_ring.send({CMD_WRITE, 1'b0, 2'b00, 3'(node)}, config_addr(node), first_value, 7, 1, first_id);
      u_ring.send({CMD_WRITE, 1'b0, 2'b00, 3'(node)}, config_addr(node), second_value, 7, 1, second_id);
      u_ring.wait_back(first_id, length);
      u_ring.wait_back(second_id, length);
      u_ring.unlock();
      status = u_ring.back_bytes[first_id][6];
      second = u_ring.back_bytes[second_id][6];
      if (status != ST_OK) fail($sformatf("first of two back-to-back writes answered %02x", status));
      if (second == ST_BUSY) busy_pairs++;
      else if (second != ST_OK) fail($sformatf("second of two back-to-back writes answered %02x", second));
      repeat (12) @(negedge ring_clk);
      known[node] = (second == ST_OK) ? second_value : first_value;
      expect_value(node, config_addr(node), known[node], "after back-to-back writes");
    end

    // READ and FETCH back to back: BUSY, or the new value, never the old one
    for (int node = 0; node <= 4; node++) begin
      u_ring.read(node, A_ID, 32'd0, ST_OK, id_value(node), "ID before READ and FETCH");
      u_ring.lock();
      u_ring.send({CMD_READ, 1'b0, 2'b00, 3'(node)}, config_addr(node), 32'd0, 7, 1, first_id);
      u_ring.send({CMD_FETCH, 1'b0, 2'b00, 3'(node)}, 8'h00, 32'd0, 7, 1, second_id);
      u_ring.wait_back(first_id, length);
      u_ring.wait_back(second_id, length);
      u_ring.unlock();
      second = u_ring.back_bytes[second_id][6];
      value  = u_ring.data_of(second_id);
      if (second == ST_BUSY) u_ring.busy_seen++;
      else if (!(second == ST_OK && value == known[node])) begin
        fail($sformatf("FETCH right after READ at node %0d gave %02x data %08x", node, second, value));
      end
      expect_fetch(node, ST_OK, known[node], "FETCH after the READ closed");
    end

    // READ, FETCH and WRITE in quick succession, the FETCH one ring cycle
    // later each round: the READ is answered OK, the FETCH BUSY or with the
    // value read, and a WRITE answered OK takes effect. A FETCH whose header
    // reaches the node within five ring cycles of the READ's status byte
    // (delay 4 or less) must be BUSY, since the handshake needs two ring-side
    // synchronizations in turn before the transfer can close.
    for (int node = 0; node <= 4; node++) begin
      for (int delay = 1; delay <= 12; delay++) begin
        int          third_id;
        logic [7:0]  third;
        logic [31:0] next_value = other_value(node, known[node]);
        u_ring.lock();
        u_ring.send({CMD_READ, 1'b0, 2'b00, 3'(node)}, config_addr(node), 32'd0, 7, delay, first_id);
        u_ring.send({CMD_FETCH, 1'b0, 2'b00, 3'(node)}, 8'h00, 32'd0, 7, 1, second_id);
        u_ring.send({CMD_WRITE, 1'b0, 2'b00, 3'(node)}, config_addr(node), next_value, 7, 1, third_id);
        u_ring.wait_back(first_id, length);
        u_ring.wait_back(second_id, length);
        u_ring.wait_back(third_id, length);
        u_ring.unlock();
        status = u_ring.back_bytes[first_id][6];
        second = u_ring.back_bytes[second_id][6];
        third  = u_ring.back_bytes[third_id][6];
        value  = u_ring.data_of(second_id);
        if (status != ST_OK) fail($sformatf("READ at node %0d after a quiet ring answered %02x", node, status));
        if (second != ST_BUSY && !(second == ST_OK && value == known[node])) begin
          fail($sformatf("FETCH %0d ring cycles after READ at node %0d gave %02x data %08x, expected 02 or 01 data %08x",
                         delay, node, second, value, known[node]));
        end
        if (delay <= 4 && second != ST_BUSY) begin
          fail($sformatf("FETCH %0d ring cycles after READ at node %0d gave %02x before the transfer could close",
                         delay, node, second));
        end
        if (second == ST_OK) fetch_answers++;
        if (third == ST_OK) known[node] = next_value;
        else if (third != ST_BUSY) fail($sformatf("WRITE after READ and FETCH at node %0d answered %02x", node, third));
        repeat (16) @(negedge ring_clk);
        expect_value(node, config_addr(node), known[node], "after READ, FETCH and WRITE");
      end
    end

    // Defaults back for the script
    for (int node = 1; node <= 4; node++) begin
      u_ring.write(node, A_DWELL_LEN, 32'd32, ST_OK, "DWELL_LEN back to 32");
      u_ring.write(node, A_ACTIVE_USERS, 32'd64, ST_OK, "ACTIVE_USERS back to 64");
    end
    u_ring.write(0, A_LOOP_KP, 32'h0100, ST_OK, "LOOP_KP back to its reset value");
    u_ring.write(0, A_LOOP_KI, 32'h0010, ST_OK, "LOOP_KI back to its reset value");
    $display("ring: %0d of 10 back-to-back second writes answered BUSY, %0d of 60 FETCHes after a READ answered OK, %0d BUSY retries",
             busy_pairs, fetch_answers, u_ring.busy_seen);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  string test    = "workload";
  string variant = "core";
  string folder;
  int    seed    = 1;

  task automatic run_workload();
    int worst = 0;
    int dwells;
    finish_script();

    for (int g = 0; g < 4; g++) begin
      logic [31:0] starts [$];
      case (g)
        0: starts = u_src0.dwell_cycles;
        1: starts = u_src1.dwell_cycles;
        2: starts = u_src2.dwell_cycles;
        default: starts = u_src3.dwell_cycles;
      endcase
      dwells = starts.size();
      if (dwells < 3) fail($sformatf("group %0d: %0d dwells measured, at least 3 needed", g, dwells));
      for (int n = 1; n < dwells; n++) begin
        if (int'(starts[n] - starts[n - 1]) > worst) worst = int'(starts[n] - starts[n - 1]);
      end
    end
    $display("FIGURE dwell_cycles %0d", worst);
    $display("FIGURE cycles %0d", cycle);
    if (worst > DWELL_CYCLES) fail($sformatf("dwell takes %0d cycles at full load, limit %0d", worst, DWELL_CYCLES));
  endtask

  task automatic run_latency();
    finish_script();
    $display("FIGURE correction_latency_cycles %0d", u_check.latency_max);
    if (u_check.latency_max < 0) fail("no correction latency measured");
    if (u_check.latency_max > LATENCY_LIMIT) begin
      fail($sformatf("correction latency %0d cycles, limit %0d", u_check.latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic run_ring();
    expect_pause(1);
    ring_checks();
    finish_script();
  endtask

  task automatic run_plain();
    finish_script();
  endtask

  // After a core reset, a write is performed only when it was answered OK,
  // since one that met the reset is done completely or not at all
  task automatic expect_write_outcome(input int node, input logic [31:0] value, input logic [7:0] status,
                                      input string what);
    logic [31:0] reply;
    read_value(node, config_addr(node), 32'd0, reply, what);
    if (reply != config_default(node) && !(status == ST_OK && reply == value)) begin
      fail($sformatf("%s: node %0d reads %08x after status %02x, expected %08x%s", what, node, reply, status,
                     config_default(node), status == ST_OK ? $sformatf(" or %08x", value) : ""));
    end
  endtask

  // A READ is sent and the reset is asserted while the frame is still on the
  // ring, behind the master, so that the next frame can start on the first
  // ring cycle after the release. With a core reset the segment running is
  // cut and the next one is offered on the first cycle after the release.
  task automatic reset_behind_frame(input int kind, input int segment, output logic [7:0] status);
    logic [31:0] reply;
    int          id;
    int          length;

    u_ring.send({CMD_READ, 1'b0, 2'b00, 3'($urandom_range(4, 0))}, A_ID, 32'd0, 7, 0, id);
    repeat ($urandom_range(3, 0)) @(negedge ring_clk);
    pulse_reset(kind);
    if (kind[0]) begin
      u_check.flush(segment - 1);
      start_segment(segment);
    end
    u_ring.transact(1, CMD_READ, A_DWELL_LEN, 32'd0, status, reply);
    u_ring.wait_back(id, length);
    if (kind[0]) wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Resets: core reset alone
  // ---------------------------------------------------------------------------

  task automatic resets_core();
    logic [31:0] value;
    int          node;
    int          id;
    int          length;
    logic [7:0]  status;
    logic [31:0] reply;

    // Mid-traffic and mid-frame, bins and a frame on the first cycle after
    expect_pause(1);
    start_segment(0);
    repeat ($urandom_range(2500, 1200)) @(negedge clk);
    reset_behind_frame(1, 1, status);
    if (!(status inside {ST_OK, ST_CORE_RESET})) fail($sformatf("READ on the first ring cycle after a core reset answered %02x", status));
    if (status == ST_OK) fetch_after(1, 32'd32, 1'b0, "READ on the first ring cycle after a core reset");
    expect_pause(2);

    // Long core reset: READ and WRITE answered CORE_RESET, FETCH still served
    u_ring.read(1, A_ID, 32'd0, ST_OK, PART_ID_VALUE, "ID before a long core reset");
    u_ring.read(0, A_LOOP_KI, 32'd0, ST_OK, 32'h0010, "LOOP_KI before a long core reset");
    assert_reset(1);
    repeat (6) @(negedge ring_clk);
    for (int n = 0; n <= 4; n++) expect_frame(n, CMD_WRITE, config_addr(n), 32'd12, ST_CORE_RESET, "WRITE during a core reset");
    for (int n = 0; n <= 4; n++) expect_frame(n, CMD_READ, A_ID, 32'd0, ST_CORE_RESET, "READ during a core reset");
    expect_fetch(1, ST_OK, PART_ID_VALUE, "FETCH during a core reset");
    expect_fetch(0, ST_OK, 32'h0010, "FETCH during a core reset");
    release_reset(1);
    wait_core_ready();
    for (int n = 0; n <= 4; n++) expect_value(n, config_addr(n), config_default(n), "after WRITEs answered CORE_RESET");

    // Minimum-length core resets against writes in flight
    for (int round = 0; round < 10; round++) begin
      node  = round % 5;
      value = other_value(node, config_default(node));
      fork
        u_ring.transact(node, CMD_WRITE, config_addr(node), value, status, reply);
        begin
          repeat ($urandom_range(14, 0)) @(negedge ring_clk);
          pulse_reset(1);
        end
      join
      if (!(status inside {ST_OK, ST_CORE_RESET, ST_BUSY})) fail($sformatf("WRITE around a core reset answered %02x", status));
      wait_core_ready();
      expect_write_outcome(node, value, status, "write around a core reset");
    end

    // A WRITE on the first ring cycle after the reset takes effect exactly
    // when it is answered OK
    for (int n = 0; n <= 4; n++) begin
      value = other_value(n, config_default(n));
      pulse_reset(1);
      u_ring.transact(n, CMD_WRITE, config_addr(n), value, status, reply);
      if (!(status inside {ST_OK, ST_CORE_RESET})) fail($sformatf("WRITE on the first ring cycle after a core reset answered %02x", status));
      wait_core_ready();
      repeat (12) @(negedge ring_clk);
      expect_value(n, config_addr(n), (status == ST_OK) ? value : config_default(n), "WRITE on the first ring cycle after a core reset");
    end

    // Back to reset values, with bins on the first cycle after
    pulse_reset(1);
    start_segment(2);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: ring reset alone
  // ---------------------------------------------------------------------------

  task automatic check_release_frame(input int id, input int length, input int release_edge, input string what);
    int distance = int'(u_ring.sent_edge[id]) - release_edge;
    if (length != 0 && length != 7) fail($sformatf("%s: %0d bytes came back across a ring reset release", what, length));
    if (distance <= 1 && length != 0) fail($sformatf("%s: header %0d edges after the ring reset release was served", what, distance));
    if (distance >= 3 && length != 7) fail($sformatf("%s: header %0d edges after the ring reset release was dropped", what, distance));
  endtask

  task automatic resets_ring();
    logic [31:0] known [5];
    logic [31:0] value;
    logic [7:0]  status;
    logic [31:0] reply;
    int          node;
    int          first_id;
    int          second_id;
    int          length;
    int          offset;
    int          release_edge;

    // In traffic, which must go on untouched
    expect_pause(1);
    start_segment(0);
    for (int round = 0; round < 4; round++) begin
      repeat ($urandom_range(700, 200)) @(negedge clk);
      node = $urandom_range(4, 0);
      u_ring.read(node, A_ID, 32'd0, ST_OK, id_value(node), "ID in traffic");
      reset_behind_frame(2, -1, status);
      if (status != ST_NONE) fail($sformatf("frame on the first ring cycle after a ring reset came back with status %02x", status));
      repeat (4) @(negedge ring_clk);
      expect_fetch(node, ST_NO_DATA, 0, "FETCH after a ring reset");
      u_ring.write(0, A_LOOP_KP, 32'h0100, ST_OK, "LOOP_KP rewritten in traffic");
      expect_fetch(0, ST_NO_DATA, 0, "FETCH after a WRITE that followed a ring reset");
      u_ring.read(node, A_ID, 32'd0, ST_OK, id_value(node), "ID after a ring reset");
    end
    expect_pause(2);

    // Released in mid-frame. A frame whose header reaches the top node
    // within two edges of the release is dropped whole, one three or more
    // edges after it is served. The payload bytes look like WRITE headers
    // to hop 1.
    for (int node = 0; node <= 4; node++) known[node] = config_default(node);
    for (int round = 0; round < 14; round++) begin
      offset = round - 5;
      assert_reset(2);
      repeat (4) @(negedge ring_clk);
      fork
        begin
          if (offset < 0) repeat (-offset) @(negedge ring_clk);
          u_ring.send({CMD_WRITE, 1'b0, 2'b00, 3'd0}, A_LOOP_KP, 32'h0000_4141, 7, 1, first_id);
          u_ring.send({CMD_READ, 1'b0, 2'b00, 3'd1}, A_ID, 32'h4141_4141, 7, 1, second_id);
        end
        begin
          if (offset > 0) repeat (offset) @(negedge ring_clk);
          #($urandom_range(int'(RING_NS * 1000.0) - 1, 0) * 1ps);
          release_reset(2);
          release_edge = int'(u_ring.edge_count);
        end
      join
      u_ring.wait_back(first_id, length);
      check_release_frame(first_id, length, release_edge, "first frame");
      if (length == 7 && u_ring.back_bytes[first_id][6] == ST_OK) known[0] = 32'h4141;
      u_ring.wait_back(second_id, length);
      check_release_frame(second_id, length, release_edge, "second frame");
      if (length == 7 && u_ring.back_bytes[second_id][6] != ST_OK) fail("READ after a ring reset release not answered OK");
      repeat (12) @(negedge ring_clk);
      expect_value(0, A_LOOP_KP, known[0], "after a frame through a node leaving ring reset");
    end

    // A WRITE leaves the reply register invalid after a ring reset
    for (int node = 1; node <= 4; node++) begin
      pulse_reset(2);
      repeat (4) @(negedge ring_clk);
      write_value(node, A_ACTIVE_USERS, known[node], "ACTIVE_USERS after a ring reset");
      expect_fetch(node, ST_NO_DATA, 0, "FETCH after a WRITE that followed a ring reset");
    end

    // Writes against ring resets: each node keeps its old value or takes
    // its own new one
    for (int round = 0; round < 15; round++) begin
      node  = round % 5;
      value = other_value(node, known[node]);
      fork
        u_ring.transact(node, CMD_WRITE, config_addr(node), value, status, reply);
        begin
          repeat ($urandom_range(14, 0)) @(negedge ring_clk);
          pulse_reset(2);
        end
      join
      repeat (6) @(negedge ring_clk);
      read_value(node, config_addr(node), 32'd0, reply, "write around a ring reset");
      if (reply != known[node] && reply != value) begin
        fail($sformatf("write around a ring reset: node %0d reads %08x, expected %08x or %08x", node, reply, known[node], value));
      end
      if (status inside {ST_BUSY, ST_CORE_RESET, ST_BAD} && reply != known[node]) fail("write answered without OK took effect");
      known[node] = reply;
    end
    for (int n = 0; n <= 4; n++) expect_value(n, config_addr(n), known[n], "every node after the ring resets");
  endtask

  // ---------------------------------------------------------------------------
  // Resets: both together
  // ---------------------------------------------------------------------------

  task automatic resets_both();
    logic [7:0]  status;
    logic [31:0] reply;
    int          node;
    logic [31:0] value;

    expect_pause(1);
    start_segment(0);
    repeat ($urandom_range(3000, 500)) @(negedge clk);
    reset_behind_frame(3, 1, status);
    if (status != ST_NONE) fail("frame on the first ring cycle after both resets came back");
    expect_pause(2);

    // Overlapping in both orders
    for (int order = 0; order < 2; order++) begin
      assert_reset(order == 0 ? 1 : 2);
      #(60ns);
      assert_reset(order == 0 ? 2 : 1);
      #(RESET_NS * 1ns - 60ns);
      release_reset(order == 0 ? 1 : 2);
      #(60ns);
      release_reset(order == 0 ? 2 : 1);
      wait_core_ready();
      for (int n = 0; n <= 4; n++) expect_fetch(n, ST_NO_DATA, 0, "FETCH after both resets");
      for (int n = 0; n <= 4; n++) expect_value(n, A_ID, id_value(n), "ID after both resets");
    end

    // Against writes in flight
    for (int round = 0; round < 10; round++) begin
      node  = round % 5;
      value = other_value(node, config_default(node));
      fork
        u_ring.transact(node, CMD_WRITE, config_addr(node), value, status, reply);
        begin
          repeat ($urandom_range(14, 0)) @(negedge ring_clk);
          pulse_reset(3);
        end
      join
      wait_core_ready();
      expect_fetch(node, ST_NO_DATA, 0, "FETCH after both resets");
      expect_write_outcome(node, value, status, "write around both resets");
    end

    check_test_mode();

    pulse_reset(3);
    start_segment(2);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: test mode
  // ---------------------------------------------------------------------------

  // Clock cycles from a core reset released on a falling edge to bin0_ready
  task automatic core_release_to_ready(input logic mode, output int cycles);
    test_mode = mode;
    @(negedge clk);
    #(1ns);
    assert_reset(1);
    #(RESET_NS * 1ns);
    @(negedge clk);
    release_reset(1);
    cycles = 0;
    while (!bin_ready[0] && cycles < 2 * READY_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    wait_core_ready();
    test_mode = 1'b0;
  endtask

  // A READ of ID at the top node whose header is taken on the second ring
  // edge after the ring reset release; length 0 means dropped
  task automatic ring_release_frame(input logic mode, output int length, output logic [7:0] status);
    int id;

    test_mode = mode;
    @(negedge ring_clk);
    assert_reset(2);
    repeat (5) @(negedge ring_clk);
    release_reset(2);
    @(negedge ring_clk);
    u_ring.send({CMD_READ, 1'b0, 2'b00, 3'd0}, A_ID, 32'd0, 7, 1, id);
    u_ring.wait_back(id, length);
    status = u_ring.back_bytes[id][6];
    repeat (8) @(negedge ring_clk);
    test_mode = 1'b0;
  endtask

  // With test_mode high the reset pins act without the two-stage
  // synchronizers, so the core leaves reset two clock cycles earlier and the
  // top node takes a header one ring edge after the release
  task automatic check_test_mode();
    int         func_cycles;
    int         test_cycles;
    int         length;
    logic [7:0] status;

    core_release_to_ready(1'b0, func_cycles);
    core_release_to_ready(1'b1, test_cycles);
    if (test_cycles != func_cycles - 2) begin
      fail($sformatf("test mode: bin0_ready %0d cycles after the core reset release, %0d in func mode, expected %0d",
                     test_cycles, func_cycles, func_cycles - 2));
    end

    ring_release_frame(1'b0, length, status);
    if (length != 0) fail($sformatf("func mode: header on the second edge after the ring reset release came back with %0d bytes", length));
    ring_release_frame(1'b1, length, status);
    if (length != 7 || status != ST_OK) begin
      fail($sformatf("test mode: header on the second edge after the ring reset release came back with %0d bytes, status %02x",
                     length, status));
    end else begin
      expect_fetch(0, ST_OK, TOP_ID_VALUE, "FETCH after a READ served in test mode");
    end
    $display("test mode: bin0_ready %0d cycles after the core reset release, %0d in func mode", test_cycles, func_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: each reset in each cycle of a transfer
  // ---------------------------------------------------------------------------

  // The reset is asserted offset core cycles after the edge on which the
  // serving node takes byte 5, which covers byte 6, the request, the
  // acknowledge and the close of the transfer.
  task automatic reset_in_transfer(input int kind, input int node, input int offset, input logic is_write,
                                   inout logic [31:0] known [5]);
    logic [31:0] value;
    logic [31:0] reply;
    logic [7:0]  status;
    int          id;
    int          target;

    if (!is_write) u_ring.read(node, config_addr(node), 32'd0, ST_OK, known[node], "reply before a READ");
    value = other_value(node, known[node]);
    id    = u_ring.next_id;
    fork
      u_ring.transact(node, is_write ? CMD_WRITE : CMD_READ, is_write ? config_addr(node) : A_ID, value, status, reply);
      begin
        while (u_ring.next_id <= id || !u_ring.sent_valid[id]) @(negedge ring_clk);
        target = int'(u_ring.sent_edge[id]) + 5 + node;
        while (int'(u_ring.edge_count) < target) @(negedge ring_clk);
        #(offset * period_ns * 1ns);
        assert_reset(kind);
        #(RESET_NS * 1ns);
        release_reset(kind);
      end
    join

    if (kind[0]) wait_core_ready();
    else repeat (6) @(negedge ring_clk);

    if (is_write) begin
      if (kind[0]) known[node] = config_default(node);
      read_value(node, config_addr(node), 32'd0, reply, "write with a reset in its transfer");
      if (reply != known[node] && !(kind == 2 && reply == value)) begin
        fail($sformatf("reset kind %0d at offset %0d into a WRITE of node %0d: reads %08x, expected %08x%s",
                       kind, offset, node, reply, known[node], kind == 2 ? $sformatf(" or %08x", value) : ""));
      end
      known[node] = reply;
    end else begin
      fetch_after(node, id_value(node), kind[1], $sformatf("reset kind %0d at offset %0d into a READ", kind, offset));
      if (kind[0]) known[node] = config_default(node);
    end
  endtask

  task automatic resets_sweep();
    logic [31:0] known [5];
    int          offsets;

    expect_pause(1);
    for (int n = 0; n <= 4; n++) known[n] = config_default(n);
    offsets = int'(14.0 * RING_NS / period_ns);
    for (int kind = 1; kind <= 3; kind++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        for (int node = 0; node <= 4; node++) begin
          reset_in_transfer(kind, node, offset, 1'b1, known);
          if (offset % 2 == node % 2) reset_in_transfer(kind, node, offset, 1'b0, known);
        end
      end
    end
    $display("resets: %0d reset offsets per kind, %0d BUSY answers", offsets, u_ring.busy_seen);

    pulse_reset(3);
    start_segment(0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: each reset kind in the wait of a READ of ESTIMATE
  // ---------------------------------------------------------------------------

  // After a core reset a READ of ESTIMATE waits for the end of the loop-state
  // initialization. A ring reset in that wait closes the transfer at the ring
  // side only, so the first frame after it starts a new request while the
  // core may still hold the old one.
  localparam int WAIT_MARGIN = 16;
  localparam int WAIT_POLLS  = 40;

  // A WRITE answered OK takes effect within 12 ring cycles. The handshake
  // then closes within two ring-side synchronizations of three cycles, one
  // ring cycle to lower the request and a core cycle or two, so a header 24
  // edges after the WRITE's status byte must find the transfer closed.
  localparam int WRITE_CLOSED = 24;

  logic        ready_up    = 1'b0;
  int unsigned ready_edge  = 0;
  int          wait_window = 0;
  int          wait_busy   = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      ready_up = 1'b0;
    end else if (!ready_up && bin_ready[0]) begin
      ready_up   = 1'b1;
      ready_edge = u_ring.edge_count;
    end
  end

  task automatic send_top(input logic [1:0] command, input logic [7:0] addr, input logic [31:0] data,
                          output int id);
    u_ring.send({command, 1'b0, 2'b00, 3'd0}, addr, data, 7, 1, id);
  endtask

  task automatic status_of(input int id, output logic [7:0] status, output logic [31:0] data);
    int length;
    u_ring.wait_back(id, length);
    status = (length == 7) ? u_ring.back_bytes[id][6] : ST_NONE;
    data   = u_ring.data_of(id);
  endtask

  // Request 0 is a READ of LOOP_KP, 1 a READ of another user's ESTIMATE and
  // 2 a WRITE of LOOP_KP, each in the first frame that the ring carries after
  // the reset
  task automatic reset_in_wait(input int kind, input int offset, input int request);
    string       what;
    logic [7:0]  first_user;
    logic [7:0]  other_user;
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0]  status;
    logic [31:0] data;
    logic        early;
    logic        reading;
    logic        replied;
    logic        closed_checked;
    int          first_id;
    int          sent_id;
    int          request_id;
    int          write_id;
    int          fetch_id;
    int          status_edge;
    int          request_edge;
    int          release_edge;
    int          polls;

    case (request)
      0:       what = "READ of LOOP_KP";
      1:       what = "READ of ESTIMATE";
      default: what = "WRITE of LOOP_KP";
    endcase
    what = $sformatf("reset kind %0d in ring cycle %0d of the wait, then %s", kind, offset, what);
    first_user = 8'($urandom_range(255, 0));
    do other_user = 8'($urandom_range(255, 0)); while (other_user == first_user);
    value = other_value(0, 32'h0100);

    // Core reset, then a READ of ESTIMATE in the first frame after it
    pulse_reset(1);
    @(negedge ring_clk);
    first_id = u_ring.next_id;
    fork
      send_top(CMD_READ, A_ESTIMATE, {8'($urandom), 16'd0, first_user}, sent_id);
      begin
        while (u_ring.next_id <= first_id || !u_ring.sent_valid[first_id]) @(negedge ring_clk);
        status_edge = int'(u_ring.sent_edge[first_id]) + 6;
        while (int'(u_ring.edge_count) < status_edge + offset) @(negedge ring_clk);
        @(posedge ring_clk);
        #($urandom_range(int'(RING_NS * 1000.0) - 1, 1) * 1ps);
        early = !ready_up && !bin_ready[0];
        assert_reset(kind);
        #(RESET_NS * 1ns);
        release_reset(kind);
        release_edge = int'(u_ring.edge_count);
      end
    join

    // New request in the first frame that the ring can carry, and a WRITE
    // that must meet an open READ
    if (kind[1]) begin
      while (int'(u_ring.edge_count) < release_edge + 3) @(negedge ring_clk);
    end else begin
      @(negedge ring_clk);
    end
    case (request)
      0: begin
        send_top(CMD_READ, A_LOOP_KP, $urandom(), request_id);
        expected = 32'h0100;
      end
      1: begin
        send_top(CMD_READ, A_ESTIMATE, {24'($urandom), other_user}, request_id);
        expected = 32'd0;
      end
      default: begin
        send_top(CMD_WRITE, A_LOOP_KP, value, request_id);
        expected = value;
      end
    endcase
    reading = (request != 2);
    if (reading) send_top(CMD_WRITE, A_LOOP_KP, value, write_id);
    send_top(CMD_FETCH, 8'h00, $urandom(), fetch_id);
    request_edge = int'(u_ring.sent_edge[request_id]) + 6;

    status_of(first_id, status, data);
    if (status != ST_OK && !(kind[1] && status == ST_NONE)) begin
      fail($sformatf("%s: READ of ESTIMATE %02x after the core reset answered %02x, expected 01", what, first_user, status));
    end
    status_of(request_id, status, data);
    if (status != ST_OK) fail($sformatf("%s: new request answered %02x, expected 01", what, status));
    if (reading) begin
      status_of(write_id, status, data);
      if (status != ST_BUSY) fail($sformatf("%s: WRITE right after the new READ answered %02x, expected 02", what, status));
    end

    // FETCH until the old response is long past: NO_DATA before a new READ,
    // BUSY and then the new READ's own value after it
    replied        = 1'b0;
    closed_checked = reading;
    polls          = 0;
    forever begin
      status_of(fetch_id, status, data);
      if (reading) begin
        if (status == ST_OK && data == expected) begin
          replied = 1'b1;
        end else if (status != ST_BUSY || replied) begin
          fail($sformatf("%s: FETCH gave %02x data %08x, expected %s01 data %08x", what, status, data,
                         replied ? "" : "02 or ", expected));
          break;
        end
      end else if (!(status == ST_NO_DATA || (kind == 1 && !early && status == ST_OK && data == 32'd0))) begin
        fail($sformatf("%s: FETCH gave %02x data %08x with no READ since the reset, expected 05", what, status, data));
        break;
      end

      if (ready_up && int'(u_ring.edge_count) >= int'(ready_edge) + WAIT_MARGIN && closed_checked && replied) break;
      polls++;
      if (polls > WAIT_POLLS) begin
        fail($sformatf("%s: no reply after %0d FETCHes", what, polls));
        break;
      end

      // The WRITE must have closed by now, so a READ of LOOP_KP is served
      if (!closed_checked && int'(u_ring.edge_count) + 14 > request_edge + WRITE_CLOSED) begin
        while (int'(u_ring.edge_count) < request_edge + WRITE_CLOSED) @(negedge ring_clk);
        for (int attempt = 0; attempt < WAIT_POLLS; attempt++) begin
          send_top(CMD_READ, A_LOOP_KP, $urandom(), write_id);
          status_of(write_id, status, data);
          if (status != ST_BUSY) break;
          if (attempt == 0) begin
            fail($sformatf("%s: READ of LOOP_KP %0d ring edges after the WRITE's status byte answered BUSY",
                           what, int'(u_ring.sent_edge[write_id]) - request_edge));
          end
          wait_busy++;
          repeat (4) @(negedge ring_clk);
        end
        if (status != ST_OK) fail($sformatf("%s: READ of LOOP_KP after the WRITE answered %02x", what, status));
        closed_checked = 1'b1;
        reading        = 1'b1;
      end
      send_top(CMD_FETCH, 8'h00, $urandom(), fetch_id);
    end

    if (kind == 2 && early) begin
      if (int'(ready_edge) - status_edge > wait_window) wait_window = int'(ready_edge) - status_edge;
    end

    // The gain ends at its reset value for the next segment, which a late
    // second write would change
    if (request == 2) write_value(0, A_LOOP_KP, 32'h0100, what);
    expect_value(0, A_LOOP_KP, 32'h0100, what);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: core reset during a READ of ESTIMATE
  // ---------------------------------------------------------------------------

  task automatic resets_estimate();
    int          label;
    int          round = 0;
    logic [31:0] value;
    logic [7:0]  status;
    logic [31:0] reply;
    logic [7:0]  user;
    int          id;
    int          target;

    forever begin
      run_script(label);
      if (label < 0) break;
      user  = last_read_argument[7:0];
      value = last_read_value;
      u_ring.read(0, A_ID, 32'd0, ST_OK, TOP_ID_VALUE, "reply before a READ of ESTIMATE");
      id = u_ring.next_id;
      fork
        u_ring.transact(0, CMD_READ, A_ESTIMATE, {24'd0, user}, status, reply);
        begin
          while (u_ring.next_id <= id || !u_ring.sent_valid[id]) @(negedge ring_clk);
          target = int'(u_ring.sent_edge[id]) + 5;
          while (int'(u_ring.edge_count) < target) @(negedge ring_clk);
          #(round * period_ns * 1ns);
          assert_reset(1);
          #(RESET_NS * 1ns);
          release_reset(1);
        end
      join
      fetch_after(0, value, 1'b0, $sformatf("core reset %0d cycles into a READ of ESTIMATE %02x", round, user));
      wait_core_ready();
      for (int kind = 1; kind <= 3; kind++) reset_in_wait(kind, round, (round + kind) % 3);
      round++;
    end

    $display("estimate wait: %0d ring cycles swept, bin_ready up to %0d edges after the READ's status byte, %0d BUSY retries",
             round, wait_window, wait_busy);
    if (round < wait_window + 8) fail($sformatf("estimate wait: %0d ring cycles swept, the wait lasts %0d", round, wait_window));
  endtask

  task automatic run_resets();
    case (variant)
      "core":     resets_core();
      "ring":     resets_ring();
      "both":     resets_both();
      "sweep":    resets_sweep();
      "estimate": resets_estimate();
      default:    fail($sformatf("unknown reset variant %s", variant));
    endcase
    finish_script();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (cycle > WATCHDOG) begin
        fail($sformatf("watchdog: no end after %0d cycles", WATCHDOG));
        $display("BENCH FAIL: %0d errors", errors + u_check.errors + u_ring.errors);
        $finish;
      end
    end
  end

  initial begin : main
    int total;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("reset=%s", variant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    folder = (test == "resets") ? {"tests/cases/resets_", variant} : {"tests/cases/", test};
    $display("test %s, cases %s, seed %0d, clk period %0.3f ns", test, folder, seed, period_ns);

    u_src0.load({folder, "/bins_g0.hex"});
    u_src1.load({folder, "/bins_g1.hex"});
    u_src2.load({folder, "/bins_g2.hex"});
    u_src3.load({folder, "/bins_g3.hex"});
    u_check.load(folder);
    load_ops({folder, "/ops.hex"});

    // Clocks, the ring clock at a random phase
    fork
      forever #(period_ns / 2.0 * 1ns) clk = ~clk;
      begin
        #($urandom_range(39999, 0) * 1ps);
        forever #(RING_NS / 2.0 * 1ns) ring_clk = ~ring_clk;
      end
    join_none

    // Power-on reset, given twice. The first, from time zero, stops a random
    // start before the first clock edge. A two-state simulator starts every
    // net at 0, so the internal resets fall only on the second, after a few
    // edges of each clock.
    assert_reset(3);
    #(RESET_NS * 1ns);
    release_reset(3);
    #(150ns + $urandom_range(39999, 0) * 1ps);
    assert_reset(3);
    #(100ns);
    armed = 1'b1;
    #(RESET_NS * 1ns - 100ns);
    release_reset(3);
    wait_core_ready();

    case (test)
      "workload": run_workload();
      "latency":  run_latency();
      "ring":     run_ring();
      "resets":   run_resets();
      "shifts", "backpressure", "malformed", "saturation": run_plain();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    // Late or extra corrections
    repeat (200) @(negedge clk);
    if (u_check.remaining() != 0) fail($sformatf("%0d expected corrections never came", u_check.remaining()));

    $display("corrections: %0d taken, %0d expected; bins: %0d %0d %0d %0d taken", u_check.accepted,
             u_check.count[0] + u_check.count[1] + u_check.count[2] + u_check.count[3],
             u_src0.accepted, u_src1.accepted, u_src2.accepted, u_src3.accepted);
    total = errors + u_check.errors + u_ring.errors;
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL: %0d errors", total);
    $finish;
  end

endmodule
