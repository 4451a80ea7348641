// =============================================================================
// top_timing_loops_tb.sv
// Unit check of loop updates, saturation and readback
// =============================================================================

module top_timing_loops_tb;

  localparam int INTERVAL = 5;
  localparam int LATENCY  = 5;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               init_done;
  logic               estimate_valid = 1'b0;
  logic [7:0]         estimate_user = '0;
  logic               estimate_update = 1'b0;
  logic signed [15:0] estimate_e = '0;
  logic [15:0]        loop_kp = 16'h0100;
  logic [15:0]        loop_ki = 16'h0010;
  logic               readback_request = 1'b0;
  logic [7:0]         readback_user = '0;
  logic               readback_abandoned = 1'b0;
  logic               readback_valid;
  logic [31:0]        readback_data;
  logic               correction_valid;
  logic [7:0]         correction_user;
  logic [15:0]        correction_offset;

  timing_loops dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .init_done          (init_done),
    .estimate_valid     (estimate_valid),
    .estimate_user      (estimate_user),
    .estimate_update    (estimate_update),
    .estimate_e         (estimate_e),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .readback_request   (readback_request),
    .readback_user      (readback_user),
    .readback_abandoned (readback_abandoned),
    .readback_valid     (readback_valid),
    .readback_data      (readback_data),
    .correction_valid   (correction_valid),
    .correction_user    (correction_user),
    .correction_offset  (correction_offset)
  );

  always #4340ps clk = ~clk;

  // Stimulus changes just after the rising edge, checks sample at the falling edge
  task automatic step();
    @(posedge clk);
    #100ps;
  endtask

  // ===========================================================================
  // Reference
  // ===========================================================================

  typedef struct {
    logic [7:0]  user;
    logic [15:0] offset;
    logic [15:0] e;
    longint      due;
  } correction_t;

  longint      integrator [256];
  longint      phase [256];
  logic [31:0] estimate_memory [256];
  logic [31:0] estimate_before [256];
  longint      estimate_written [256];
  correction_t expected [$];
  longint      readback_due [$];
  logic [7:0]  readback_users [$];
  bit          readback_cut [$];
  longint      cycle = 0;
  int          errors = 0;
  int          updates = 0;
  int          readbacks = 0;
  int          saturations = 0;
  int          blocked = 0;
  int          abandoned = 0;
  bit          directed = 1'b0;
  logic [15:0] last_offset [256];

  always @(negedge clk) cycle <= cycle + 1;

  function automatic longint sat32(input longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  task automatic clear_model();
    for (int u = 0; u < 256; u++) begin
      integrator[u]       = 0;
      phase[u]            = 0;
      estimate_memory[u]  = '0;
      estimate_before[u]  = '0;
      estimate_written[u] = -10;
    end
    expected.delete();
    readback_due.delete();
    readback_users.delete();
    readback_cut.delete();
  endtask

  // Gains change only while no record is in flight
  always @(negedge clk) begin
    if (rst_n && estimate_valid) begin
      correction_t item;
      int          u;
      u = estimate_user;
      if (estimate_update) begin
        integrator[u] = sat32(integrator[u] + longint'(loop_ki) * longint'(estimate_e));
        phase[u]      = sat32(phase[u] + longint'(loop_kp) * longint'(estimate_e) + integrator[u]);
        if (phase[u] == 64'sd2147483647 || phase[u] == -64'sd2147483648) saturations++;
        updates++;
      end
      item.user   = estimate_user;
      item.offset = 16'(phase[u] >>> 16);
      item.e      = estimate_e;
      item.due    = cycle + LATENCY;
      expected.push_back(item);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(negedge clk) begin
    if (rst_n && correction_valid) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL: correction without a record");
        errors++;
      end else begin
        correction_t item;
        int          u;
        item = expected.pop_front();
        u    = correction_user;
        last_offset[u] = correction_offset;
        if (correction_user !== item.user || correction_offset !== item.offset || cycle != item.due) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch: user %0d offset %0d at %0d, expected user %0d offset %0d at %0d",
                     correction_user, $signed(correction_offset), cycle,
                     item.user, $signed(item.offset), item.due);
          end
        end
        // The estimate memory takes offset and e at the end of this cycle
        estimate_before[u]  = estimate_memory[u];
        estimate_memory[u]  = {item.offset, item.e};
        estimate_written[u] = cycle;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && readback_request) begin
      readback_due.push_back(cycle);
      readback_users.push_back(readback_user);
      readback_cut.push_back(readback_abandoned);
    end
  end

  // A readback reads the memory two cycles before it answers, so a write in the
  // cycle before the answer is not yet seen. The readback of an abandoned
  // access issues at once, whatever the memory is doing, and nothing reads its
  // data.
  always @(negedge clk) begin
    if (rst_n && readback_valid) begin
      longint      asked;
      int          u;
      bit          cut;
      logic [31:0] value;
      asked = readback_due.pop_front();
      u     = readback_users.pop_front();
      cut   = readback_cut.pop_front();
      value = (estimate_written[u] >= cycle - 1) ? estimate_before[u] : estimate_memory[u];
      readbacks++;
      if (cut) begin
        abandoned++;
        if (cycle - asked != 4) begin
          errors++;
          $display("abandoned readback: user %0d answered after %0d cycles, expected 4", u, cycle - asked);
        end
      end else begin
        if (cycle - asked == 5) blocked++;
        if (readback_data !== value || cycle - asked < 4 || cycle - asked > 5) begin
          errors++;
          $display("readback mismatch: user %0d data %h after %0d cycles, expected %h", u, readback_data,
                   cycle - asked, value);
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic send(input logic [7:0] user, input logic update, input logic signed [15:0] e, input int gap);
    estimate_valid  = 1'b1;
    estimate_user   = user;
    estimate_update = update;
    estimate_e      = update ? e : 16'sd0;
    step();
    estimate_valid = 1'b0;
    repeat (INTERVAL - 1 + gap) step();
  endtask

  // Offset held at a rail by a saturated phase
  task automatic check_offset(input logic [7:0] user, input logic [15:0] offset);
    if (last_offset[user] !== offset) begin
      errors++;
      $display("user %0d offset %h, expected the rail %h", user, last_offset[user], offset);
    end
  endtask

  // First and last address of the sweep, by readback and by update
  task automatic first_reads();
    directed = 1'b1;
    repeat (12) step();
    readback_user    = 8'd255;
    readback_request = 1'b1;
    step();
    readback_request = 1'b0;
    repeat (6) step();
    readback_user    = 8'd0;
    readback_request = 1'b1;
    step();
    readback_request = 1'b0;
    repeat (6) step();
    send(8'd255, 1'b1, 16'sd1000, 0);
    send(8'd0, 1'b1, 16'sd1000, 0);
    send(8'd255, 1'b1, -16'sd1000, 0);
    send(8'd0, 1'b1, -16'sd1000, 0);
    directed = 1'b0;
  endtask

  task automatic read_user(input logic [7:0] user);
    readback_user    = user;
    readback_request = 1'b1;
    step();
    readback_request = 1'b0;
    repeat (6) step();
  endtask

  // The flag stays high until the answer, as the ring node's does
  task automatic read_abandoned(input logic [7:0] user);
    readback_abandoned = 1'b1;
    readback_user      = user;
    readback_request   = 1'b1;
    step();
    readback_request = 1'b0;
    repeat (4) step();
    readback_abandoned = 1'b0;
    repeat (2) step();
  endtask

  // A readback requested two cycles after the record's estimate_valid is
  // pending in the record's phase stage, when the update holds the memory port
  task automatic read_in_update(input logic [7:0] user, input logic signed [15:0] e, input bit cut);
    estimate_valid  = 1'b1;
    estimate_user   = user;
    estimate_update = 1'b1;
    estimate_e      = e;
    step();
    estimate_valid = 1'b0;
    repeat (2) step();
    if (cut) read_abandoned(user);
    else read_user(user);
    repeat (INTERVAL) step();
  endtask

  task automatic drain();
    repeat (LATENCY + 4) step();
  endtask

  task automatic reset_and_sweep();
    rst_n = 1'b0;
    repeat (2) step();
    clear_model();
    rst_n = 1'b1;
    step();
    if (init_done !== 1'b0) begin
      errors++;
      $display("init_done high before the sweep");
    end
    while (!init_done) step();
  endtask

  // Readbacks at random times, alongside the updates
  initial begin
    forever begin
      step();
      if (rst_n && init_done && !directed && readback_due.size() == 0 && $urandom_range(0, 15) == 0) begin
        readback_request = 1'b1;
        readback_user    = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(200, 201)) : 8'($urandom_range(0, 7));
        step();
        readback_request = 1'b0;
        repeat (8) step();
      end
    end
  end

  longint sweep_start;
  longint sweep_cycles;
  int     blocked_before;

  initial begin
    clear_model();
    repeat (3) step();
    rst_n = 1'b1;
    sweep_start = cycle;
    while (!init_done) step();
    sweep_cycles = cycle - sweep_start;
    if (sweep_cycles < 256) begin
      errors++;
      $display("sweep took %0d cycles", sweep_cycles);
    end

    // Memory read before any update, at both ends of the sweep
    first_reads();
    for (int u = 0; u < 8; u++) send(8'(u), 1'b0, 16'sd0, 0);

    // Random updates on few users, back to back
    for (int n = 0; n < 400; n++) begin
      send(8'($urandom_range(0, 7)), $urandom_range(0, 3) != 0, 16'($urandom), $urandom_range(0, 2));
    end
    drain();

    // Saturation at both ends with the largest gains
    loop_kp = 16'hffff;
    loop_ki = 16'hffff;
    step();
    for (int n = 0; n < 6; n++) send(8'd200, 1'b1, 16'sd32767, 0);
    send(8'd200, 1'b0, 16'sd0, 0);
    drain();
    check_offset(8'd200, 16'h7fff);
    for (int n = 0; n < 12; n++) send(8'd200, 1'b1, -16'sd32767, 0);
    for (int n = 0; n < 6; n++) send(8'd201, 1'b1, -16'sd32767, 0);
    drain();
    check_offset(8'd200, 16'h8000);
    check_offset(8'd201, 16'h8000);
    for (int n = 0; n < 12; n++) send(8'd201, 1'b1, 16'sd32767, $urandom_range(0, 1));
    drain();
    check_offset(8'd201, 16'h7fff);

    // From each rail to the next offset boundary exactly, so the rail value itself shows
    loop_kp = 16'hffff;
    loop_ki = 16'h0000;
    step();
    send(8'd210, 1'b1, 16'sd32767, 0);
    send(8'd211, 1'b1, -16'sd32767, 0);
    send(8'd210, 1'b1, 16'sd32767, 0);
    send(8'd211, 1'b1, -16'sd32767, 0);
    drain();
    loop_kp = 16'h0001;
    step();
    send(8'd210, 1'b1, -16'sd32767, 0);
    send(8'd210, 1'b1, -16'sd32767, 0);
    send(8'd210, 1'b1, -16'sd1, 0);
    send(8'd211, 1'b1, 16'sd32767, 0);
    send(8'd211, 1'b1, 16'sd32767, 0);
    send(8'd211, 1'b1, 16'sd1, 0);
    drain();
    check_offset(8'd210, 16'h7fff);
    check_offset(8'd211, 16'h8000);

    // Small gains and the reset values
    loop_kp = 16'h0001;
    loop_ki = 16'h0000;
    step();
    for (int n = 0; n < 100; n++) send(8'($urandom), 1'b1, 16'($urandom), 0);
    drain();

    // Core reset in mid-traffic, then the memory must read zero again
    fork
      for (int n = 0; n < 20; n++) send(8'($urandom_range(0, 3)), 1'b1, 16'($urandom), 0);
    join_none
    repeat (37) step();
    disable fork;
    estimate_valid = 1'b0;
    reset_and_sweep();
    loop_kp = 16'h0100;
    loop_ki = 16'h0010;
    step();
    first_reads();
    for (int n = 0; n < 200; n++) begin
      send(8'($urandom_range(0, 3)), $urandom_range(0, 4) != 0, 16'($urandom), $urandom_range(0, 1));
    end
    drain();
    repeat (20) step();

    // Abandoned readbacks in the sweep and in an update. The users that the
    // sweep clears around the first one are written before and read after, as
    // is the updated user, so the sweep and the update must still write.
    directed = 1'b1;
    repeat (10) step();
    for (int u = 96; u < 112; u++) send(8'(u), 1'b1, 16'sd5000, 0);
    drain();
    rst_n = 1'b0;
    repeat (2) step();
    clear_model();
    rst_n = 1'b1;
    sweep_start = cycle;
    repeat (100) step();
    read_abandoned(8'd17);
    while (!init_done) step();
    if (cycle - sweep_start != sweep_cycles) begin
      errors++;
      $display("sweep with an abandoned readback took %0d cycles, against %0d", cycle - sweep_start, sweep_cycles);
    end
    for (int u = 96; u < 112; u++) read_user(8'(u));
    blocked_before = blocked;
    read_in_update(8'd42, 16'sd3000, 1'b0);
    if (blocked != blocked_before + 1) begin
      errors++;
      $display("readback in an update did not wait for it");
    end
    read_in_update(8'd42, -16'sd7000, 1'b1);
    read_user(8'd42);
    drain();
    directed = 1'b0;

    if (expected.size() != 0) begin
      errors++;
      $display("%0d corrections missing", expected.size());
    end
    if (saturations < 10 || readbacks < 20 || blocked == 0 || abandoned != 2) begin
      errors++;
      $display("too few saturations (%0d) or readbacks (%0d), or %0d abandoned readbacks", saturations, readbacks,
               abandoned);
    end
    $display("%0d updates, %0d saturated phases, %0d readbacks (%0d waited for an update, %0d abandoned)", updates,
             saturations, readbacks, blocked, abandoned);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
