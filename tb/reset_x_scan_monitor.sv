// scan_out checked beside reset_x_tb, which leaves it out
`timescale 1ns / 1ps

module reset_x_scan_monitor;

  int unknowns = 0;
  int samples = 0;

  // Sampled like the bench's own outputs, a little after each falling edge
  always @(negedge reset_x_tb.clk) begin
    #0.2;
    if (reset_x_tb.checking) begin
      samples++;
      if ($isunknown(reset_x_tb.scan_out)) begin
        if (unknowns < 10)
          $display("%0t: scan_out = %b", $realtime, reset_x_tb.scan_out);
        unknowns++;
      end
    end
  end

  final begin
    $display("INFO reset_x_scan_out_samples %0d -", samples);
    $display("%s reset_x_scan_out_unknown %0d 0", unknowns == 0 && samples > 0 ? "PASS" : "FAIL", unknowns);
  end

endmodule
