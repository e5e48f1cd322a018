// handshake_sync against its mutant, with cfg_clk as source and clk as destination
module handshake_sync_equiv #(
  parameter int EDGES_APART = 5,
  parameter bit SOURCE_RESET_ONCE = 1'b0
) (
  input logic       cfg_clk_next,
  input logic       source_rst_n,
  input logic       destination_rst_n,
  input logic [8:0] source_data
);

  // Clocks
  // clk toggles at every solver step. cfg_clk is free, except that after each of its
  // rising edges clk must rise at least EDGES_APART times before the next one, counting
  // a clk edge in the same step as that next edge. At 5.0 ns against 0.8888 ns that is 5.
  logic       clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [3:0] clk_rises = 4'd15;
  logic       clk_previous = 1'b1;
  logic       cfg_previous = 1'b0;
  logic       cfg_rise;
  logic [4:0] rises_now;

  always @($global_clock) begin
    clk <= ~clk;
    cfg_clk <= cfg_clk_next;
  end

  always @($global_clock) begin
    clk_previous <= clk;
    cfg_previous <= cfg_clk;
  end

  assign cfg_rise = cfg_clk & ~cfg_previous;
  assign rises_now = {1'b0, clk_rises} + {4'd0, clk & ~clk_previous};

  always @($global_clock) begin
    if (cfg_rise) begin
      clk_rises <= 4'd0;
    end else if (rises_now < 5'd15) begin
      clk_rises <= rises_now[3:0];
    end
  end

  always @* begin
    if (cfg_rise) begin
      assume (rises_now >= EDGES_APART);
    end
  end

  // Source reset
  // With SOURCE_RESET_ONCE the source domain is reset only at power-up.
  logic source_running = 1'b0;

  always @($global_clock) begin
    if (source_rst_n) begin
      source_running <= 1'b1;
    end
  end

  always @* begin
    if (SOURCE_RESET_ONCE && source_running) begin
      assume (source_rst_n);
    end
  end

  // Original and mutant
  logic [8:0] original_data;
  logic [8:0] mutant_data;

  // Both are elaborated for the configuration word (9 bits, reset value 0x0a6)
  handshake_sync u_original (
    .source_clk       (cfg_clk),
    .source_rst_n     (source_rst_n),
    .source_data      (source_data),
    .destination_clk  (clk),
    .destination_rst_n(destination_rst_n),
    .destination_data (original_data)
  );

  handshake_sync_mutant u_mutant (
    .source_clk       (cfg_clk),
    .source_rst_n     (source_rst_n),
    .source_data      (source_data),
    .destination_clk  (clk),
    .destination_rst_n(destination_rst_n),
    .destination_data (mutant_data)
  );

  always @* begin
    assert (mutant_data == original_data);
  end

endmodule
