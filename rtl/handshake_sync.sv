// Word crossing between two asynchronous clocks by a free-running four-phase handshake.
// The source loads its word into a holding register as it raises the request and keeps
// it there until the acknowledge returns, and the destination takes the held word when
// it first sees the synchronized request. The loop never stops, so after a reset of
// either domain the destination converges to the source's current word within a few
// cycles of the slower clock.
module handshake_sync #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int SETTLE_CYCLES = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic             load;
  logic             take;
  logic             skip;
  logic [WIDTH-1:0] held_data;

  // Source side
  sync_2ff u_acknowledge_sync (
    .clk(source_clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // A source reset cuts the request, and the destination can still take the word
  // of a request that it sampled just before. Until the acknowledge has stayed low
  // for SETTLE_CYCLES source cycles after the reset, no word is loaded and no request
  // rises, so the held word is stable while that request may still be taken and the
  // next request never meets the acknowledge of the cut one. A destination that
  // sampled the cut request raises its acknowledge within two of its cycles, and the
  // acknowledge takes up to three source cycles to be seen, so SETTLE_CYCLES must
  // exceed twice the destination period in source cycles plus three.
  //
  // A request rises only with the word loaded at its own edge. A reset edge that
  // reaches the source word's flops inside a cycle can leave that word torn until
  // the next edge, and the held word loaded after it with it. The reset reaches
  // every flop of the domain within one period of the first, since its release is
  // timed in one period, so it holds back the request of that edge, and the torn
  // word is loaded again before any request carries it. The held word has no reset,
  // so its enable takes only registered terms: the reset arrives asynchronously and
  // would otherwise reach the enable inside the flops' setup window and load part of
  // a word.
  localparam int QUIET_BITS = $clog2(SETTLE_CYCLES + 1);

  logic [QUIET_BITS-1:0] quiet;
  logic                  settled;

  assign settled = (quiet == QUIET_BITS'(SETTLE_CYCLES));
  assign load = ~request & ~acknowledge_seen & settled;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      quiet <= '0;
    end else begin
      request <= ~acknowledge_seen & (request | settled);
      if (!settled) begin
        quiet <= acknowledge_seen ? '0 : quiet + 1'b1;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (load) begin
      held_data <= source_data;
    end
  end

  // Destination side
  sync_2ff u_request_sync (
    .clk(destination_clk),
    .d  (request),
    .q  (request_seen)
  );

  // A destination reset cuts the acknowledge, and the source can then load its next
  // word while the old request is still in the synchronizer here. The first request
  // after a destination reset is therefore acknowledged without taking its word.
  assign take = request_seen & ~acknowledge;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      skip <= 1'b1;
      destination_data <= RESET_VALUE;
    end else begin
      acknowledge <= request_seen;
      if (take) begin
        skip <= 1'b0;
      end
      if (take & ~skip) begin
        destination_data <= held_data;
      end
    end
  end

endmodule
