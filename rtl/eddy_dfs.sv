// eddy_dfs: in-packet radar detector, one flat macro
module eddy_dfs #(
  parameter int LANES = 3
) (
  input  logic          clk,
  input  logic          cfg_clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,
  input  logic          scan_en,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,
  input  logic          fft_valid,
  output logic          fft_ready,
  input  logic          fft_sop,
  input  logic [63:0]   fft_data,
  input  logic          est_valid,
  output logic          est_ready,
  input  logic          est_sop,
  input  logic [127:0]  est_data,
  input  logic          dec_valid,
  output logic          dec_ready,
  input  logic          dec_sop,
  input  logic [31:0]   dec_data,
  input  logic          cpe_valid,
  output logic          cpe_ready,
  input  logic          cpe_sop,
  input  logic [31:0]   cpe_data,
  output logic          rpt_valid,
  input  logic          rpt_ready,
  output logic          rpt_sop,
  output logic [63:0]   rpt_data,
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata
);

  assign scan_out = 16'd0;

  // Resets
  logic compute_rst_n;
  logic config_rst_n;

  reset_sync u_compute_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(compute_rst_n)
  );

  reset_sync u_config_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_n_out(config_rst_n)
  );

  // Registers and crossings
  logic [8:0]  config_source;
  logic [8:0]  config_word;
  logic [79:0] status_word;
  logic [79:0] status_destination;

  reg_bank #(
    .LANES(LANES)
  ) u_reg_bank (
    .cfg_clk    (cfg_clk),
    .rst_n      (config_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .config_word(config_source),
    .status_word(status_destination)
  );

  // Settling counts: twice the destination period in source cycles plus three,
  // with room for a cfg_clk down to 78 MHz
  handshake_sync #(
    .WIDTH        (9),
    .RESET_VALUE  (9'h0a6),
    .SETTLE_CYCLES(8)
  ) u_config_sync (
    .source_clk       (cfg_clk),
    .source_rst_n     (config_rst_n),
    .source_data      (config_source),
    .destination_clk  (clk),
    .destination_rst_n(compute_rst_n),
    .destination_data (config_word)
  );

  handshake_sync #(
    .WIDTH        (80),
    .RESET_VALUE  (80'd0),
    .SETTLE_CYCLES(32)
  ) u_status_sync (
    .source_clk       (clk),
    .source_rst_n     (compute_rst_n),
    .source_data      (status_word),
    .destination_clk  (cfg_clk),
    .destination_rst_n(config_rst_n),
    .destination_data (status_destination)
  );

  // Front end
  logic            store_valid;
  logic            store_pair;
  logic [9:0]      store_tone;
  logic [63:0]     store_data;
  logic            hold_set;
  logic            hold_pair;
  logic [1:0]      hold_release;
  logic [1:0]      guard;
  logic [1:0]      guard_current;
  logic [1:0][8:0] guard_words;
  logic            buffer_read_valid;
  logic            buffer_read_pair;
  logic [9:0]      buffer_read_tone;
  logic            buffer_read_ready;
  logic [63:0]     buffer_read_data;
  logic            load_valid;
  logic [9:0]      load_tone;
  logic [127:0]    load_data;
  logic            estimate_read_valid;
  logic [9:0]      estimate_read_tone;
  logic [127:0]    estimate_read_data;
  logic            map_valid;
  logic [31:0]     map_word;
  logic [23:0]     map_point0;
  logic [23:0]     map_point1;
  logic [1:0]      map_code;

  // Engine
  logic            tone_valid;
  logic            tone_ready;
  logic            tone_first;
  logic            tone_last;
  logic [1:0]      tone_code;
  logic [63:0]     tone_rx;
  logic [127:0]    tone_est;
  logic [23:0]     tone_point0;
  logic [23:0]     tone_point1;
  logic [31:0]     tone_phase;
  logic [3:0]      tone_lane_shift;
  logic [4:0]      tone_bin_shift;
  logic            issue;
  logic            issue_first;
  logic            issue_last;
  logic            symbol_done;
  logic [1791:0]   lag_sums;
  logic [39:0]     residual_energy;
  logic [39:0]     received_energy;
  logic [3:0]      done_lane_shift;
  logic [4:0]      done_bin_shift;

  // Envelope and report
  logic            envelope_start;
  logic            envelope_ready;
  logic            bins_valid;
  logic [511:0]    bin_data;
  logic            bins_release;
  logic            report_push;
  logic            report_ready;
  logic            report_stalled;
  logic [63:0]     report_header;
  logic [39:0]     report_residual_energy;
  logic [39:0]     report_received_energy;

  symbol_control u_symbol_control (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .scan_en               (scan_en),
    .fft_valid             (fft_valid),
    .fft_ready             (fft_ready),
    .fft_sop               (fft_sop),
    .fft_data              (fft_data),
    .est_valid             (est_valid),
    .est_ready             (est_ready),
    .est_sop               (est_sop),
    .est_data              (est_data),
    .dec_valid             (dec_valid),
    .dec_ready             (dec_ready),
    .dec_sop               (dec_sop),
    .dec_data              (dec_data),
    .cpe_valid             (cpe_valid),
    .cpe_ready             (cpe_ready),
    .cpe_sop               (cpe_sop),
    .cpe_data              (cpe_data),
    .config_word           (config_word),
    .status_word           (status_word),
    .store_valid           (store_valid),
    .store_pair            (store_pair),
    .store_tone            (store_tone),
    .store_data            (store_data),
    .hold_set              (hold_set),
    .hold_pair             (hold_pair),
    .hold_release          (hold_release),
    .guard                 (guard),
    .guard_current         (guard_current),
    .guard_words           (guard_words),
    .buffer_read_valid     (buffer_read_valid),
    .buffer_read_pair      (buffer_read_pair),
    .buffer_read_tone      (buffer_read_tone),
    .buffer_read_ready     (buffer_read_ready),
    .buffer_read_data      (buffer_read_data),
    .load_valid            (load_valid),
    .load_tone             (load_tone),
    .load_data             (load_data),
    .estimate_read_valid   (estimate_read_valid),
    .estimate_read_tone    (estimate_read_tone),
    .estimate_read_data    (estimate_read_data),
    .map_valid             (map_valid),
    .map_word              (map_word),
    .map_point0            (map_point0),
    .map_point1            (map_point1),
    .map_code              (map_code),
    .tone_valid            (tone_valid),
    .tone_ready            (tone_ready),
    .tone_first            (tone_first),
    .tone_last             (tone_last),
    .tone_code             (tone_code),
    .tone_rx               (tone_rx),
    .tone_est              (tone_est),
    .tone_point0           (tone_point0),
    .tone_point1           (tone_point1),
    .tone_phase            (tone_phase),
    .tone_lane_shift       (tone_lane_shift),
    .tone_bin_shift        (tone_bin_shift),
    .issue                 (issue),
    .issue_first           (issue_first),
    .issue_last            (issue_last),
    .symbol_done           (symbol_done),
    .residual_energy       (residual_energy),
    .received_energy       (received_energy),
    .done_lane_shift       (done_lane_shift),
    .done_bin_shift        (done_bin_shift),
    .envelope_start        (envelope_start),
    .envelope_ready        (envelope_ready),
    .report_push           (report_push),
    .report_ready          (report_ready),
    .report_stalled        (report_stalled),
    .report_header         (report_header),
    .report_residual_energy(report_residual_energy),
    .report_received_energy(report_received_energy)
  );

  tone_buffer u_tone_buffer (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .store_valid  (store_valid),
    .store_pair   (store_pair),
    .store_tone   (store_tone),
    .store_data   (store_data),
    .hold_set     (hold_set),
    .hold_pair    (hold_pair),
    .hold_release (hold_release),
    .guard        (guard),
    .guard_current(guard_current),
    .guard_words  (guard_words),
    .read_valid   (buffer_read_valid),
    .read_pair    (buffer_read_pair),
    .read_tone    (buffer_read_tone),
    .read_ready   (buffer_read_ready),
    .read_data    (buffer_read_data)
  );

  channel_store u_channel_store (
    .clk       (clk),
    .rst_n     (compute_rst_n),
    .scan_en   (scan_en),
    .load_valid(load_valid),
    .load_tone (load_tone),
    .load_data (load_data),
    .read_valid(estimate_read_valid),
    .read_tone (estimate_read_tone),
    .read_data (estimate_read_data)
  );

  tone_mapper u_mapper (
    .clk     (clk),
    .rst_n   (compute_rst_n),
    .scan_en (scan_en),
    .in_valid(map_valid),
    .in_word (map_word),
    .point0  (map_point0),
    .point1  (map_point1),
    .code    (map_code)
  );

  tone_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_first     (tone_first),
    .tone_last      (tone_last),
    .tone_code      (tone_code),
    .tone_rx        (tone_rx),
    .tone_est       (tone_est),
    .tone_point0    (tone_point0),
    .tone_point1    (tone_point1),
    .tone_phase     (tone_phase),
    .tone_lane_shift(tone_lane_shift),
    .tone_bin_shift (tone_bin_shift),
    .issue          (issue),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .symbol_done    (symbol_done),
    .lag_sums       (lag_sums),
    .residual_energy(residual_energy),
    .received_energy(received_energy),
    .done_lane_shift(done_lane_shift),
    .done_bin_shift (done_bin_shift)
  );

  envelope u_envelope (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .scan_en     (scan_en),
    .start       (envelope_start),
    .ready       (envelope_ready),
    .lag_sums    (lag_sums),
    .bin_shift   (done_bin_shift),
    .bins_valid  (bins_valid),
    .bin_data    (bin_data),
    .bins_release(bins_release)
  );

  report_tx u_report (
    .clk                 (clk),
    .rst_n               (compute_rst_n),
    .scan_en             (scan_en),
    .push                (report_push),
    .push_ready          (report_ready),
    .push_header         (report_header),
    .push_residual_energy(report_residual_energy),
    .push_received_energy(report_received_energy),
    .bins_valid          (bins_valid),
    .bin_data            (bin_data),
    .bins_release        (bins_release),
    .rpt_valid           (rpt_valid),
    .rpt_sop             (rpt_sop),
    .rpt_data            (rpt_data),
    .rpt_ready           (rpt_ready),
    .stalled             (report_stalled)
  );

endmodule
