// =============================================================================
// ratio_estimator.sv
// Signed adjacent-lag energy share in Q1.15
// =============================================================================

module ratio_estimator #(
  parameter int LAGS = phlox_pkg::LAGS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [56+48*LAGS-1:0]  record,
  input  logic [1:0]             record_group,
  output logic                   estimate_valid,
  output logic [7:0]             estimate_user,
  output logic                   estimate_update,
  output logic signed [15:0]     estimate_e
);

  import phlox_pkg::REC_USER_LSB;
  import phlox_pkg::REC_PV_BIT;
  import phlox_pkg::REC_ERR_BIT;
  import phlox_pkg::REC_EC_LSB;
  import phlox_pkg::REC_EP_LSB;
  import phlox_pkg::REC_LAG_LSB;
  import phlox_pkg::SUM_W;

  localparam int SIDE = (LAGS - 1) / 2;

  logic [23:0] ec;
  logic [23:0] ep;
  logic        update_flag;
  logic [7:0]  user;

  assign ec          = record[REC_EC_LSB +: SUM_W];
  assign ep          = record[REC_EP_LSB +: SUM_W];
  assign user        = {record_group, record[REC_USER_LSB +: 6]};
  assign update_flag = record[REC_PV_BIT] & ~record[REC_ERR_BIT] & (ec != '0) & (ep != '0);

  if (SIDE == 0) begin : g_no_lag

    // No adjacent lag, so e is always zero
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        estimate_valid  <= 1'b0;
        estimate_user   <= '0;
        estimate_update <= 1'b0;
      end else begin
        estimate_valid <= start;
        if (start) begin
          estimate_user   <= user;
          estimate_update <= update_flag;
        end
      end
    end

    assign estimate_e = '0;

  end else begin : g_lags

    // A lag sum or energy of 32 bins never exceeds 2^20 in magnitude, so operands
    // are 21-bit magnitudes and Ec Ep is at most 2^40. An assertion checks the bound.
    localparam int MAG_W = 21;
    localparam int D_W   = 2 * MAG_W - 1;
    localparam int N_W   = D_W + 1 + $clog2(2 * SIDE);
    localparam int ISSUE = 2 * SIDE;
    localparam int CHUNK = (MAG_W + ISSUE - 1) / ISSUE;
    localparam int SETUP = ISSUE + 2;
    localparam int LOAD  = SETUP + 1;
    localparam int STEPS = 7;

    // Square t of a side is re (t even) or im (t odd) of its lag t / 2
    function automatic int field_lsb(int lag, int t);
      return REC_LAG_LSB + 2 * SUM_W * (lag + t / 2) + SUM_W * (t % 2);
    endfunction

    // Sum of the upper triangle of partial products, half the array of a multiplier
    function automatic logic [D_W-1:0] square(input logic [MAG_W-1:0] value);
      logic [2*MAG_W-1:0] sum;
      logic [MAG_W-1:0]   upper;
      sum = '0;
      for (int i = 0; i < MAG_W; i++) begin
        upper = value & ~MAG_W'((2 << i) - 1);
        sum   = sum + ((2 * MAG_W)'(value[i]) << (2 * i));
        sum   = sum + (value[i] ? ((2 * MAG_W)'(upper) << (i + 1)) : '0);
      end
      return D_W'(sum);
    endfunction

    // Whether value >= bound, as the carry out of value - bound from a balanced tree
    // of generate and propagate terms. The subtractions give only the difference,
    // since their carry chains are too slow for the digit select.
    function automatic logic at_least(input logic [D_W+1:0] value, input logic [D_W+1:0] bound);
      logic [63:0] carry;
      logic [63:0] pass;
      carry = '0;
      pass  = '1;
      carry[D_W+1:0] = value & ~bound;
      pass[D_W+1:0]  = value | ~bound;
      for (int span = 1; span < 64; span = 2 * span) begin
        for (int i = 0; i + span < 64; i = i + 2 * span) begin
          carry[i] = carry[i + span] | (pass[i + span] & carry[i]);
          pass[i]  = pass[i + span] & pass[i];
        end
      end
      return carry[0] | pass[0];
    endfunction

    // =========================================================================
    // Issue
    // =========================================================================

    // Each cycle takes one square of each side and one chunk of Ep, most
    // significant first
    logic [LOAD:0] token;

    assign token[0] = start;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        token[LOAD:1] <= '0;
      end else begin
        token[LOAD:1] <= token[LOAD-1:0];
      end
    end

    logic                  issuing;
    logic [MAG_W:0]        field_positive;
    logic [MAG_W:0]        field_negative;
    logic [CHUNK-1:0]      energy_chunk;
    logic [MAG_W-1:0]      negated_positive;
    logic [MAG_W-1:0]      negated_negative;

    always_comb begin
      issuing        = 1'b0;
      field_positive = '0;
      field_negative = '0;
      energy_chunk   = '0;
      for (int t = 0; t < ISSUE; t++) begin
        issuing        = issuing | token[t];
        field_positive = field_positive | ({(MAG_W + 1){token[t]}} & record[field_lsb(SIDE + 1, t) +: MAG_W + 1]);
        field_negative = field_negative | ({(MAG_W + 1){token[t]}} & record[field_lsb(0, t) +: MAG_W + 1]);
        energy_chunk   = energy_chunk | ({CHUNK{token[t]}} & ep[(ISSUE - 1 - t) * CHUNK +: CHUNK]);
      end
    end

    assign negated_positive = MAG_W'(-field_positive);
    assign negated_negative = MAG_W'(-field_negative);

    logic [MAG_W-1:0]       op_positive;
    logic [MAG_W-1:0]       op_negative;
    logic [MAG_W+CHUNK-1:0] energy_part;
    logic                   op_valid;
    logic                   op_first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_positive <= '0;
        op_negative <= '0;
        energy_part <= '0;
        op_valid    <= 1'b0;
        op_first    <= 1'b0;
      end else begin
        op_valid <= issuing;
        op_first <= token[0];
        if (issuing) begin
          op_positive <= field_positive[MAG_W] ? negated_positive : field_positive[MAG_W-1:0];
          op_negative <= field_negative[MAG_W] ? negated_negative : field_negative[MAG_W-1:0];
          energy_part <= ec[MAG_W-1:0] * energy_chunk;
        end
      end
    end

    // Record fields that outlive the record register, taken in the last cycle
    // before the next record can arrive
    logic [7:0] issue_user;
    logic       issue_update;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_user   <= '0;
        issue_update <= 1'b0;
      end else if (token[ISSUE]) begin
        issue_user   <= user;
        issue_update <= update_flag;
      end
    end

    // =========================================================================
    // Square and accumulate
    // =========================================================================

    logic [D_W-1:0]        square_positive;
    logic [D_W-1:0]        square_negative;
    logic                  square_valid;
    logic                  square_first;
    logic signed [N_W-1:0] numerator;
    logic [D_W-1:0]        energy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        square_positive <= '0;
        square_negative <= '0;
        square_valid    <= 1'b0;
        square_first    <= 1'b0;
      end else begin
        square_valid <= op_valid;
        square_first <= op_first;
        if (op_valid) begin
          square_positive <= square(op_positive);
          square_negative <= square(op_negative);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        numerator <= '0;
        energy    <= '0;
      end else begin
        if (square_valid) begin
          numerator <= (square_first ? N_W'(0) : numerator) + N_W'(square_positive) - N_W'(square_negative);
        end
        if (op_valid) begin
          energy <= (op_first ? D_W'(0) : D_W'(energy << CHUNK)) + D_W'(energy_part);
        end
      end
    end

    // =========================================================================
    // Divide setup
    // =========================================================================

    // Sign and magnitude of N are registered with D, because the negation and the
    // compare with D do not fit one cycle at the slow corner
    logic [N_W-2:0] magnitude;
    logic [N_W-2:0] setup_magnitude;
    logic [D_W-1:0] setup_energy;
    logic           setup_negative;

    assign magnitude = numerator[N_W-1] ? (N_W - 1)'(-numerator) : (N_W - 1)'(numerator);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        setup_magnitude <= '0;
        setup_energy    <= '0;
        setup_negative  <= 1'b0;
      end else if (token[SETUP]) begin
        setup_magnitude <= magnitude;
        setup_energy    <= energy;
        setup_negative  <= numerator[N_W-1];
      end
    end

    // The first quotient bit is taken at the load, radix 2, so that seven radix-4
    // steps finish the 15 bits. Below saturation |N| < D <= 2^40, so 2 |N| fits D_W bits.
    logic           saturate;
    logic [D_W-1:0] first_shifted;
    logic           first_digit;
    logic [D_W-1:0] first_remainder;
    logic [D_W+1:0] setup_triple;

    assign saturate        = setup_magnitude >= (N_W - 1)'(setup_energy);
    assign first_shifted   = {setup_magnitude[D_W-2:0], 1'b0};
    assign first_digit     = at_least({1'b0, setup_magnitude[D_W-1:0], 1'b0}, {2'b00, setup_energy});
    assign first_remainder = first_digit ? first_shifted - setup_energy : first_shifted;
    assign setup_triple    = {2'b00, setup_energy} + {1'b0, setup_energy, 1'b0};

    // =========================================================================
    // Dividers
    // =========================================================================

    // Two radix-4 dividers take records in turn, so each has two record intervals
    logic       divider_select;
    logic [1:0] divider_done;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divider_select <= 1'b0;
      end else if (token[LOAD]) begin
        divider_select <= ~divider_select;
      end
    end

    logic [1:0][D_W-1:0] remainder;
    logic [1:0][D_W-1:0] divisor;
    logic [1:0][D_W+1:0] divisor_triple;
    logic [1:0][14:0]    quotient;
    logic [1:0][2:0]     step_count;
    logic [1:0]          busy;
    logic [1:0][7:0]     divider_user;
    logic [1:0]          divider_update;
    logic [1:0]          divider_negative;
    logic [1:0]          divider_saturate;

    for (genvar d = 0; d < 2; d++) begin : g_divider

      logic           load;
      logic [D_W+1:0] shifted;
      logic [D_W-1:0] less_one;
      logic [D_W-1:0] less_two;
      logic [D_W-1:0] less_three;
      logic [D_W-1:0] remainder_next;
      logic [1:0]     digit;

      assign load    = token[LOAD] & (divider_select == 1'(d));
      assign shifted = {remainder[d], 2'b00};

      // A difference that is kept is below the divisor, so D_W bits hold it
      assign less_one   = shifted[D_W-1:0] - divisor[d];
      assign less_two   = shifted[D_W-1:0] - {divisor[d][D_W-2:0], 1'b0};
      assign less_three = shifted[D_W-1:0] - divisor_triple[d][D_W-1:0];

      always_comb begin
        if (at_least(shifted, divisor_triple[d])) begin
          digit          = 2'd3;
          remainder_next = less_three;
        end else if (at_least(shifted, {1'b0, divisor[d], 1'b0})) begin
          digit          = 2'd2;
          remainder_next = less_two;
        end else if (at_least(shifted, {2'b00, divisor[d]})) begin
          digit          = 2'd1;
          remainder_next = less_one;
        end else begin
          digit          = 2'd0;
          remainder_next = shifted[D_W-1:0];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder[d]        <= '0;
          divisor[d]          <= '0;
          divisor_triple[d]   <= '0;
          quotient[d]         <= '0;
          step_count[d]       <= '0;
          busy[d]             <= 1'b0;
          divider_done[d]     <= 1'b0;
          divider_user[d]     <= '0;
          divider_update[d]   <= 1'b0;
          divider_negative[d] <= 1'b0;
          divider_saturate[d] <= 1'b0;
        end else begin
          divider_done[d] <= busy[d] & (step_count[d] == 3'(STEPS - 1));
          if (load) begin
            remainder[d]        <= first_remainder;
            divisor[d]          <= setup_energy;
            divisor_triple[d]   <= setup_triple;
            quotient[d]         <= 15'(first_digit);
            step_count[d]       <= '0;
            busy[d]             <= 1'b1;
            divider_user[d]     <= issue_user;
            divider_update[d]   <= issue_update;
            divider_negative[d] <= setup_negative;
            divider_saturate[d] <= saturate;
          end else if (busy[d]) begin
            remainder[d]  <= remainder_next;
            quotient[d]   <= {quotient[d][12:0], digit};
            step_count[d] <= step_count[d] + 1'b1;
            busy[d]       <= step_count[d] != 3'(STEPS - 1);
          end
        end
      end

    end

    // =========================================================================
    // Result
    // =========================================================================

    logic        result_owner;
    logic [14:0] result_magnitude;
    logic [15:0] result_e;

    assign result_owner     = divider_done[1];
    assign result_magnitude = divider_saturate[result_owner] ? 15'h7fff : quotient[result_owner];

    always_comb begin
      result_e = '0;
      if (divider_update[result_owner]) begin
        result_e = divider_negative[result_owner] ? -{1'b0, result_magnitude} : {1'b0, result_magnitude};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        estimate_valid  <= 1'b0;
        estimate_user   <= '0;
        estimate_update <= 1'b0;
        estimate_e      <= '0;
      end else begin
        estimate_valid <= |divider_done;
        if (|divider_done) begin
          estimate_user   <= divider_user[result_owner];
          estimate_update <= divider_update[result_owner];
          estimate_e      <= result_e;
        end
      end
    end

    // Records are spaced by one more cycle than the issue, a divider is free when its
    // turn comes, and every field is within its range
    // verilator lint_off SYNCASYNCNET
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(token[LOAD] && busy[divider_select]));
        assert (divider_done != 2'b11);
        assert (!(start && (ec >= 24'(1 << MAG_W) || ep >= 24'(1 << MAG_W))));
        assert (!(start && (|token[ISSUE:1])));
        for (int t = 0; t < ISSUE; t++) begin
          assert (!(start && $signed(record[field_lsb(0, t) +: SUM_W]) > 24'sd1048576));
          assert (!(start && $signed(record[field_lsb(0, t) +: SUM_W]) < -24'sd1048576));
          assert (!(start && $signed(record[field_lsb(SIDE + 1, t) +: SUM_W]) > 24'sd1048576));
          assert (!(start && $signed(record[field_lsb(SIDE + 1, t) +: SUM_W]) < -24'sd1048576));
        end
      end
    end
    // verilator lint_on SYNCASYNCNET

  end

endmodule
