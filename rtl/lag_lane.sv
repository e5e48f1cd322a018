// Lag lane: one exact complex lag product a cycle, added into the lag sums that the lane owns.
// Stage 1 shifts both residuals by the lane shift and forces the older one to 0 when it
// lies before tone 0 of the symbol, and stage 2 rounds them half up and saturates them to
// 10 bits. Stage 3 forms the four real products of newest times the conjugate of older
// and fetches the sum named by the index, and stage 4 adds the product into that sum,
// starting from 0 on the symbol's first tone, with each part saturated to 28 bits.
// Stage 5 writes the new value into the sum register that it belongs to.
module lag_lane #(
  parameter int SUMS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  lane_valid,
  input  logic                  lane_zero,
  input  logic                  lane_clear,
  input  logic [3:0]            lane_index,
  input  logic [3:0]            lane_shift,
  input  logic [31:0]           newest,
  input  logic [31:0]           older,
  output logic [SUMS-1:0][55:0] sums
);

  // Control pipeline
  // The controls arrive with the operand read, one cycle ahead of the operands.
  logic [5:1]      valid;
  logic [3:1]      clear;
  logic [5:1][3:0] index;
  logic            zero;
  logic [3:0]      shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      clear <= '0;
      index <= '0;
      zero <= 1'b0;
      shift <= '0;
    end else begin
      valid <= {valid[4:1], lane_valid};
      clear <= {clear[2:1], lane_clear};
      index <= {index[4:1], lane_index};
      zero <= lane_zero;
      shift <= lane_shift;
    end
  end

  // Stage 1: shift
  // round(e, s) is taken as ((2e >>> s) + 1) >>> 1, which also holds for s = 0, so
  // stage 1 keeps 2e >>> s and stage 2 completes the rounding.
  logic [3:0][16:0] shifted;
  logic             stage1_clk;

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (valid[1]),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    shifted[0] <= (17'(signed'(newest[15:0])) <<< 1) >>> shift;
    shifted[1] <= (17'(signed'(newest[31:16])) <<< 1) >>> shift;
    if (zero) begin
      shifted[2] <= '0;
      shifted[3] <= '0;
    end else begin
      shifted[2] <= (17'(signed'(older[15:0])) <<< 1) >>> shift;
      shifted[3] <= (17'(signed'(older[31:16])) <<< 1) >>> shift;
    end
  end

  // Stage 2: round and saturate to 10 bits
  // A forced zero stays 0, because (0 + 1) >>> 1 is 0.
  function automatic logic [9:0] lane_input(input logic [16:0] value);
    logic [17:0] rounded;
    rounded = (18'(signed'(value)) + 18'sd1) >>> 1;
    if (rounded[17:9] != {9{rounded[17]}}) begin
      return rounded[17] ? 10'h200 : 10'h1ff;
    end
    return rounded[9:0];
  endfunction

  logic signed [9:0] newest_real;
  logic signed [9:0] newest_imag;
  logic signed [9:0] older_real;
  logic signed [9:0] older_imag;
  logic              stage2_clk;

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    newest_real <= lane_input(shifted[0]);
    newest_imag <= lane_input(shifted[1]);
    older_real <= lane_input(shifted[2]);
    older_imag <= lane_input(shifted[3]);
  end

  // Stage 3: products and the sum to add into
  // A sum is updated once a tone, and its write in stage 5 lands two cycles after
  // this fetch, so the value fetched here is never stale.
  logic signed [19:0] real_real;
  logic signed [19:0] imag_imag;
  logic signed [19:0] imag_real;
  logic signed [19:0] real_imag;
  logic [55:0]        base;
  logic               stage3_clk;

  clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (valid[3]),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    real_real <= 20'(newest_real * older_real);
    imag_imag <= 20'(newest_imag * older_imag);
    imag_real <= 20'(newest_imag * older_real);
    real_imag <= 20'(newest_real * older_imag);
    base <= '0;
    for (int k = 0; k < SUMS; k++) begin
      if (index[3] == 4'(k) && !clear[3]) begin
        base <= sums[k];
      end
    end
  end

  // Stage 4: accumulate
  function automatic logic [27:0] saturate28(input logic [28:0] value);
    if (value[28] != value[27]) begin
      return value[28] ? 28'h8000000 : 28'h7ffffff;
    end
    return value[27:0];
  endfunction

  logic signed [27:0] base_real;
  logic signed [27:0] base_imag;
  logic [55:0]        total;
  logic               stage4_clk;

  assign base_real = base[27:0];
  assign base_imag = base[55:28];

  clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (valid[4]),
    .test_enable(scan_en),
    .gated_clk  (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    total <= {saturate28(29'(base_imag) + 29'(imag_real) - 29'(real_imag)),
              saturate28(29'(base_real) + 29'(real_real) + 29'(imag_imag))};
  end

  // Stage 5: lag sums, one clock gate each
  // The new value is registered once before it is written, because the eleven sum
  // registers that it fans out to cost more than the add leaves in the cycle.
  for (genvar k = 0; k < SUMS; k++) begin : g_sum
    logic [55:0] sum;
    logic        sum_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[5] && index[5] == 4'(k)),
      .test_enable(scan_en),
      .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= total;
    end

    assign sums[k] = sum;
  end

endmodule
