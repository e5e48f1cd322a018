// Report queue and transmitter.
// Reports are queued in push order (four entries) and leave one at a time as eleven
// beats: header, residual energy, received energy and eight beats of four bins. A
// cancelled report waits at the head of the queue until the envelope unit's bins are
// valid, and releases the bin buffer once its last bin beat is in the output stage, where
// a skid register keeps rpt_ready out of everything but the output register's enable.
module report_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  output logic         push_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  push_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [39:0]  push_residual_energy,
  input  logic [39:0]  push_received_energy,
  input  logic         bins_valid,
  input  logic [511:0] bin_data,
  output logic         bins_release,
  output logic         rpt_valid,
  output logic         rpt_sop,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,
  output logic         stalled
);

  localparam int DEPTH = 4;
  localparam logic [3:0] LAST_BEAT = 4'd10;

  // Only header bits 34:0 and 44:36 are stored, because the others are zero in every report.
  logic [DEPTH-1:0][43:0] header_queue;
  logic [DEPTH-1:0][39:0] residual_queue;
  logic [DEPTH-1:0][39:0] received_queue;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [3:0]  beat;

  logic [43:0] head_header;
  logic [39:0] head_residual;
  logic [39:0] head_received;
  logic        head_cancelled;
  logic        head_ready;
  logic        accept;
  logic        output_free;
  logic        skid_valid;
  logic        skid_sop;
  logic [63:0] skid_data;
  logic        skid_clk;
  logic        send;
  logic        pop;
  logic [63:0] header_beat;
  logic [63:0] beat_data;

  assign push_ready = (count != 3'(DEPTH));

  // A push into a full queue is ignored
  assign accept = push & push_ready;

  // Queue storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [43:0] header;
    logic [39:0] residual_energy;
    logic [39:0] received_energy;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (accept & (write_pointer == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= {push_header[44:36], push_header[34:0]};
      residual_energy <= push_residual_energy;
      received_energy <= push_received_energy;
    end

    assign header_queue[entry] = header;
    assign residual_queue[entry] = residual_energy;
    assign received_queue[entry] = received_energy;
  end

  // Beat selection
  assign head_header = header_queue[read_pointer];
  assign head_residual = residual_queue[read_pointer];
  assign head_received = received_queue[read_pointer];
  assign header_beat = {19'd0, head_header[43:35], 1'b0, head_header[34:0]};
  assign head_cancelled = head_header[32];
  // bins_valid is still high in the cycle after a release, when it belongs to the
  // report just sent, so a cancelled head waits one more cycle.
  assign head_ready = (count != 3'd0) & (~head_cancelled | (bins_valid & ~bins_release));

  always_comb begin
    beat_data = 64'd0;
    if (beat == 4'd0) begin
      beat_data = header_beat;
    end else if (head_cancelled) begin
      case (beat)
        4'd1:    beat_data = {24'd0, head_residual};
        4'd2:    beat_data = {24'd0, head_received};
        default: beat_data = bin_data[64 * (32'(beat) - 3) +: 64];
      endcase
    end
  end

  // A beat is sent whenever the skid register is empty, so the queue and the beat
  // count never wait for rpt_ready.
  assign send = ~skid_valid & ((beat != 4'd0) | head_ready);
  assign pop = send & (beat == LAST_BEAT);

  // Queue pointers and beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      beat <= 4'd0;
      bins_release <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (accept & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~accept) begin
        count <= count - 3'd1;
      end

      if (pop) begin
        beat <= 4'd0;
      end else if (send) begin
        beat <= beat + 4'd1;
      end

      bins_release <= pop & head_cancelled;
    end
  end

  // Output stage
  // Every sent beat is copied into the skid register. The copy is kept when the
  // output register is stalled, and the output register takes it first once
  // rpt_ready returns. rpt_ready therefore reaches only the output register's
  // enable and the skid flag, which keeps its 445 ps input budget off the queue.
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_sop <= (beat == 4'd0);
    skid_data <= beat_data;
  end

  assign output_free = ~rpt_valid | rpt_ready;
  assign stalled = skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_sop <= 1'b0;
      rpt_data <= 64'd0;
    end else begin
      skid_valid <= ~output_free & (skid_valid | send);
      if (output_free) begin
        rpt_valid <= skid_valid | send;
        rpt_sop <= skid_valid ? skid_sop : send & (beat == 4'd0);
        rpt_data <= skid_valid ? skid_data : (send ? beat_data : 64'd0);
      end
    end
  end

endmodule
