// Source resets of the configuration and status crossings around a held-word load
`timescale 1ps / 100fs

module handshake_reset_tb;

  localparam realtime CONFIG_PERIOD = 5000.0;
  localparam realtime COMPUTE_PERIOD = 888.8;
  localparam realtime COMPUTE_PHASE = 317.3;
  localparam realtime SETTLE_STEP = 0.1;

  localparam logic [8:0] CONFIG_RESET = 9'h0a6;
  localparam logic [8:0] CONFIG_OLD = 9'h0f0;
  localparam logic [8:0] CONFIG_NEW = ~CONFIG_OLD;
  localparam logic [79:0] STATUS_RESET = 80'd0;
  localparam logic [79:0] STATUS_OLD = {5{16'h3c5a}};
  localparam logic [79:0] STATUS_NEW = ~STATUS_OLD;

  localparam int OFFSET_LIMIT = 300;
  localparam int OFFSET_STEP = 10;
  localparam int TRIALS = 2 * 2 * (2 * OFFSET_LIMIT / OFFSET_STEP + 1);

  // Bounds in cfg_clk cycles unless named for clk
  localparam int CONVERGE_LIMIT = 40;
  localparam int LOAD_LIMIT = 20;
  localparam int COMPUTE_LOAD_LIMIT = 120;
  localparam int SETTLE_LIMIT = 40;
  localparam int STABLE_CYCLES = 10;

  // Clocks and reset pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  always #(CONFIG_PERIOD / 2) cfg_clk = ~cfg_clk;

  initial begin
    #(COMPUTE_PHASE);
    forever #(COMPUTE_PERIOD / 2) clk = ~clk;
  end

  realtime config_edge_time = 0.0;
  realtime compute_edge_time = 0.0;

  always @(posedge cfg_clk) config_edge_time = $realtime;
  always @(posedge clk) compute_edge_time = $realtime;

  // Reset synchronizers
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

  // Reset nets into the crossing sources
  // A transport delay keeps every edge of the synchronizer output, so the
  // wire delay of a routed reset net is modelled without filtering.
  realtime reset_delay = 0.0;
  logic config_crossing_rst_n;
  logic status_crossing_rst_n;

  always @(config_rst_n) config_crossing_rst_n <= #(reset_delay) config_rst_n;
  always @(compute_rst_n) status_crossing_rst_n <= #(reset_delay) compute_rst_n;

  // Source registers
  logic       config_write = 1'b0;
  logic [8:0] config_write_data = CONFIG_OLD;
  logic [8:0] config_source;
  logic        status_write = 1'b0;
  logic [79:0] status_write_data = STATUS_OLD;
  logic [79:0] status_word;

  always_ff @(posedge cfg_clk) begin
    if (!config_rst_n) begin
      config_source <= CONFIG_RESET;
    end else if (config_write) begin
      config_source <= config_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_rst_n) begin
      status_word <= STATUS_RESET;
    end else if (status_write) begin
      status_word <= status_write_data;
    end
  end

  // Crossings
  logic [8:0]  config_word;
  logic [79:0] status_destination;

  handshake_sync #(
    .WIDTH      (9),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_sync (
    .source_clk       (cfg_clk),
    .source_rst_n     (config_crossing_rst_n),
    .source_data      (config_source),
    .destination_clk  (clk),
    .destination_rst_n(compute_rst_n),
    .destination_data (config_word)
  );

  handshake_sync #(
    .WIDTH      (80),
    .RESET_VALUE(STATUS_RESET)
  ) u_status_sync (
    .source_clk       (clk),
    .source_rst_n     (status_crossing_rst_n),
    .source_data      (status_word),
    .destination_clk  (cfg_clk),
    .destination_rst_n(config_rst_n),
    .destination_data (status_destination)
  );

  // Error record
  int    error_count = 0;
  string first_error = "";

  task automatic report_error(input string kind, input string detail);
    if (error_count == 0) begin
      first_error = kind;
    end
    if (error_count < 10) begin
      $display("error at %0.1f ps: %s (%s)", $realtime, kind, detail);
    end
    error_count++;
  endtask

  // Load enables
  // The held word has no reset, so its enable may change only with the
  // source clock. A change between edges reaches the held flops inside
  // their setup window and can load part of a word.
  logic monitor_on = 1'b0;

  always @(u_config_sync.load) begin
    if (monitor_on && $realtime != config_edge_time) begin
      report_error("load changed between source clock edges",
                   $sformatf("configuration crossing, load %b, last cfg_clk edge at %0.1f ps",
                             u_config_sync.load, config_edge_time));
    end
  end

  always @(u_status_sync.load) begin
    if (monitor_on && $realtime != compute_edge_time) begin
      report_error("load changed between source clock edges",
                   $sformatf("status crossing, load %b, last clk edge at %0.1f ps",
                             u_status_sync.load, compute_edge_time));
    end
  end

  // Whole words
  always @(u_config_sync.held_data) begin
    if (monitor_on && u_config_sync.held_data !== CONFIG_RESET && u_config_sync.held_data !== CONFIG_OLD
        && u_config_sync.held_data !== CONFIG_NEW) begin
      report_error("held word was never presented at the source",
                   $sformatf("configuration crossing, held %h", u_config_sync.held_data));
    end
  end

  always @(u_status_sync.held_data) begin
    if (monitor_on && u_status_sync.held_data !== STATUS_RESET && u_status_sync.held_data !== STATUS_OLD
        && u_status_sync.held_data !== STATUS_NEW) begin
      report_error("held word was never presented at the source",
                   $sformatf("status crossing, held %h", u_status_sync.held_data));
    end
  end

  logic settled = 1'b0;

  always @(config_word) begin
    if (monitor_on && config_word !== CONFIG_RESET && config_word !== CONFIG_OLD && config_word !== CONFIG_NEW) begin
      report_error("destination shows a word never written", $sformatf("config_word %h", config_word));
    end
    if (monitor_on && settled) begin
      report_error("destination left the source word after settling", $sformatf("config_word %h", config_word));
    end
  end

  always @(status_destination) begin
    if (monitor_on && status_destination !== STATUS_RESET && status_destination !== STATUS_OLD
        && status_destination !== STATUS_NEW) begin
      report_error("destination shows a word never written",
                   $sformatf("status_destination %h", status_destination));
    end
    if (monitor_on && settled) begin
      report_error("destination left the source word after settling",
                   $sformatf("status_destination %h", status_destination));
    end
  end

  // Settling
  int config_settle_most = 0;
  int status_settle_most = 0;

  function automatic logic crossings_agree();
    return config_word === config_source && status_destination === status_word;
  endfunction

  task automatic wait_settled(input string crossing, inout int settle_most);
    int cycles;

    cycles = 0;
    while (!crossings_agree() && cycles <= SETTLE_LIMIT) begin
      @(posedge cfg_clk);
      #(SETTLE_STEP);
      cycles++;
    end
    if (!crossings_agree()) begin
      report_error("destination did not settle to the source word",
                   $sformatf("%s reset, %0d cfg_clk cycles after it ended", crossing, SETTLE_LIMIT));
    end
    if (cycles > settle_most) begin
      settle_most = cycles;
    end

    settled = 1'b1;
    repeat (STABLE_CYCLES) @(posedge cfg_clk);
    settled = 1'b0;
  endtask

  // Configuration writes
  task automatic config_register_write(input logic [8:0] data);
    config_write_data = data;
    @(posedge cfg_clk);
    config_write <= 1'b1;
    @(posedge cfg_clk);
    config_write <= 1'b0;
  endtask

  task automatic status_register_write(input logic [79:0] data);
    status_write_data = data;
    @(posedge clk);
    status_write <= 1'b1;
    @(posedge clk);
    status_write <= 1'b0;
  endtask

  // Configuration reset trial
  // The reset pin falls offset ps from the cfg_clk edge at which the new
  // word's load is high.
  int config_new_held = 0;

  task automatic config_trial(input int offset);
    int      cycles;
    realtime load_edge;

    config_register_write(CONFIG_OLD);
    cycles = 0;
    while (config_word !== CONFIG_OLD && cycles < CONVERGE_LIMIT) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (config_word !== CONFIG_OLD) begin
      report_error("old word did not cross", $sformatf("configuration, offset %0d ps", offset));
    end

    config_register_write(CONFIG_NEW);
    #(SETTLE_STEP);
    cycles = 0;
    while (!(u_config_sync.load === 1'b1 && config_source === CONFIG_NEW) && cycles < LOAD_LIMIT) begin
      @(posedge cfg_clk);
      #(SETTLE_STEP);
      cycles++;
    end
    if (u_config_sync.load !== 1'b1) begin
      report_error("new word was never offered to the held register", $sformatf("offset %0d ps", offset));
    end
    load_edge = config_edge_time + CONFIG_PERIOD;

    if (offset <= 0) begin
      #(load_edge + offset - $realtime);
      cfg_rst_n = 1'b0;
      #(load_edge + SETTLE_STEP - $realtime);
    end else begin
      #(load_edge + SETTLE_STEP - $realtime);
    end
    if (u_config_sync.held_data === CONFIG_NEW) begin
      config_new_held++;
    end
    if (offset > 0) begin
      #(load_edge + offset - $realtime);
      cfg_rst_n = 1'b0;
    end

    #(3 * CONFIG_PERIOD + 1234.5);
    cfg_rst_n = 1'b1;
    wait (config_rst_n === 1'b1);
    wait_settled("configuration", config_settle_most);
  endtask

  // Compute reset trial
  int status_new_held = 0;

  task automatic status_trial(input int offset);
    int      cycles;
    realtime load_edge;

    status_register_write(STATUS_OLD);
    cycles = 0;
    while (status_destination !== STATUS_OLD && cycles < CONVERGE_LIMIT) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (status_destination !== STATUS_OLD) begin
      report_error("old word did not cross", $sformatf("status, offset %0d ps", offset));
    end

    status_register_write(STATUS_NEW);
    #(SETTLE_STEP);
    cycles = 0;
    while (!(u_status_sync.load === 1'b1 && status_word === STATUS_NEW) && cycles < COMPUTE_LOAD_LIMIT) begin
      @(posedge clk);
      #(SETTLE_STEP);
      cycles++;
    end
    if (u_status_sync.load !== 1'b1) begin
      report_error("new word was never offered to the held register", $sformatf("offset %0d ps", offset));
    end
    load_edge = compute_edge_time + COMPUTE_PERIOD;

    if (offset <= 0) begin
      #(load_edge + offset - $realtime);
      rst_n = 1'b0;
      #(load_edge + SETTLE_STEP - $realtime);
    end else begin
      #(load_edge + SETTLE_STEP - $realtime);
    end
    if (u_status_sync.held_data === STATUS_NEW) begin
      status_new_held++;
    end
    if (offset > 0) begin
      #(load_edge + offset - $realtime);
      rst_n = 1'b0;
    end

    #(5 * COMPUTE_PERIOD + 123.4);
    rst_n = 1'b1;
    wait (compute_rst_n === 1'b1);
    wait_settled("compute", status_settle_most);
  endtask

  // Watchdog
  initial begin
    #(1.0e9);
    $display("CROSSING FAIL: simulation did not finish within 1 ms");
    $finish(0);
  end

  // Sequence
  int trials = 0;
  int delay_index;

  initial begin
    #100.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(4 * CONFIG_PERIOD + 777.7);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (config_rst_n === 1'b1 && compute_rst_n === 1'b1);
    repeat (CONVERGE_LIMIT) @(posedge cfg_clk);
    if (!crossings_agree()) begin
      report_error("crossings did not converge after power-up", "");
    end
    monitor_on = 1'b1;

    for (delay_index = 0; delay_index < 2; delay_index++) begin
      reset_delay = delay_index * 150.0;
      for (int offset = -OFFSET_LIMIT; offset <= OFFSET_LIMIT; offset += OFFSET_STEP) begin
        config_trial(offset);
        trials++;
      end
      for (int offset = -OFFSET_LIMIT; offset <= OFFSET_LIMIT; offset += OFFSET_STEP) begin
        status_trial(offset);
        trials++;
      end
    end

    $display("trials %0d, errors %0d", trials, error_count);
    $display("configuration crossing: new word held at the load edge in %0d of %0d trials, settled within %0d cfg_clk cycles",
             config_new_held, TRIALS / 2, config_settle_most);
    $display("status crossing: new word held at the load edge in %0d of %0d trials, settled within %0d cfg_clk cycles",
             status_new_held, TRIALS / 2, status_settle_most);
    if (error_count != 0) begin
      $display("CROSSING FAIL: %s (%0d errors)", first_error, error_count);
    end else if (trials != TRIALS) begin
      $display("CROSSING FAIL: %0d of %0d trials ran", trials, TRIALS);
    end else begin
      $display("CROSSING PASS");
    end
    $finish(0);
  end

endmodule
