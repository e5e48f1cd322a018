// No estimate load in the cycle in which the channel store issues a read
module estimate_read_checker (
  input logic clk,
  input logic rst_n,
  input logic estimate_read_valid,
  input logic load_valid
);

  // channel_store registers read_valid into read_issue under the same reset
  logic read_issue = 1'b0;

  always_ff @(posedge clk) begin
    read_issue <= rst_n & estimate_read_valid;
  end

  always_comb begin
    assert (!(read_issue && load_valid));
  end

endmodule

bind symbol_control estimate_read_checker u_estimate_read_checker (
  .clk                (clk),
  .rst_n              (rst_n),
  .estimate_read_valid(estimate_read_valid),
  .load_valid         (load_valid)
);
