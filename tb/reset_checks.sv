// =============================================================================
// reset_checks.sv
// Reset release checks bound into the design
// =============================================================================

// q must be low while rst_n is low and until the limit-th rising clk edge
// after its release, and with EXACT high from then on. It is sampled on the
// falling edge.
module reset_release_check #(
  parameter int FUNC_EDGES = 2,
  parameter int TEST_EDGES = 0,
  parameter bit EXACT      = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic q
);

  int      edges        = 0;
  int      limit;
  logic    tied         = 1'b0;
  logic    known        = 1'b0;
  logic    pin_seen     = 1'b0;
  logic    mode_seen    = 1'b0;
  realtime rise_time    = -1.0;
  realtime release_time = -1.0;
  realtime change_time  = -1.0;

  // Edge count
  always @(posedge clk) begin
    rise_time = $realtime;
    if (!rst_n) begin
      known = 1'b1;
      edges = 0;
    end else if ($realtime == release_time) begin
      tied = 1'b1;
    end else if (edges < 4) begin
      edges++;
    end
  end

  // A release in the time step of a clock edge may count that edge or not
  always @(posedge rst_n) begin
    release_time = $realtime;
    edges        = 0;
    tied         = (rise_time == $realtime);
  end

  always @(rst_n or test_mode) begin
    pin_seen    = rst_n;
    mode_seen   = test_mode;
    change_time = $realtime;
  end

  // Asynchronous assertion
  always @(negedge rst_n) begin
    known = 1'b1;
    edges = 0;
    tied  = 1'b0;
    #1ps;
    if (!rst_n && q) phlox_tb.fail($sformatf("%m: still high 1 ps after the reset pin fell"));
  end

  // Release. A sample in the time step of a pin change is skipped, because
  // the order of processes within it is free.
  always @(negedge clk) begin
    limit = test_mode ? TEST_EDGES : FUNC_EDGES;
    if (known && rst_n == pin_seen && test_mode == mode_seen && $realtime != change_time) begin
      if (q && (!rst_n || edges < limit - int'(tied)))
        phlox_tb.fail($sformatf("%m: high %0d clock edges after the reset release, low expected until edge %0d (test_mode %b)",
                                edges, limit, test_mode));
      if (EXACT && !q && rst_n && edges >= limit)
        phlox_tb.fail($sformatf("%m: low %0d clock edges after the reset release, high expected from edge %0d (test_mode %b)",
                                edges, limit, test_mode));
    end
  end

endmodule

// =============================================================================
// Bindings
// =============================================================================

// Two-stage synchronizer, bypassed in test mode (spec.rst sections 4.2, 4.3)
bind reset_sync reset_release_check #(
  .FUNC_EDGES (2),
  .TEST_EDGES (0),
  .EXACT      (1'b1)
) u_release_check (
  .clk       (clk),
  .rst_n     (rst_n_in),
  .test_mode (test_mode),
  .q         (rst_n_out)
);
