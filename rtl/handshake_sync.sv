// Word crossing between two asynchronous clocks by a free-running four-phase handshake.
// The source loads its word into a holding register as it raises the request and keeps
// it there until the acknowledge returns, and the destination takes the held word when
// it first sees the synchronized request. The loop never stops and each side restarts it
// from a known phase, so after a reset of either domain the destination converges to the
// source's current word within a few cycles of the slower clock.
module handshake_sync #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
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
  logic             resend;
  logic             unsent;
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

  // A source reset can cut a request that the destination has already sampled
  // but not yet taken. The first request after the reset therefore carries the
  // held word unchanged, and a new word is loaded only after that request has
  // been acknowledged. The held word has no reset, so its enable takes only
  // registered terms: the reset arrives asynchronously and would otherwise
  // reach the enable inside the flops' setup window and load part of a word.
  //
  // The source word's own flops take the same reset synchronously, and a reset
  // edge that reaches them inside a cycle can leave the word torn, part reset
  // and part written, until the next edge. The held word loaded after that
  // edge is then torn too. The reset reaches every flop of the domain within
  // one period of the first, since its release is timed in one period, so it
  // stops the request that would carry that word. unsent marks a held word
  // that no request has carried. Such a word cannot have been sampled by the
  // destination, so it is loaded again at every edge until a request carries
  // it, and the word that the first request after a reset carries is either
  // one that an earlier request carried or one loaded at that request's edge,
  // whole. unsent has no reset and takes only registered terms, as the held
  // word does.
  assign load = ~request & ~acknowledge_seen & (~resend | unsent);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      resend <= 1'b1;
    end else begin
      request <= ~acknowledge_seen;
      if (request) begin
        resend <= 1'b0;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (load) begin
      held_data <= source_data;
    end
    if (load) begin
      unsent <= 1'b1;
    end else if (request) begin
      unsent <= 1'b0;
    end
  end

  // Destination side
  sync_2ff u_request_sync (
    .clk(destination_clk),
    .d  (request),
    .q  (request_seen)
  );

  // The first request after a destination reset is acknowledged without taking
  // its word, which after power-up comes from a holding register never loaded.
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
