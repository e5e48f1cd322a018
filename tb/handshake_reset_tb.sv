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

  localparam int CONFIG_SPLIT = 4;
  localparam int STATUS_SPLIT = 40;

  localparam int OFFSET_LIMIT = 300;
  localparam int OFFSET_STEP = 10;
  localparam int OFFSETS = 2 * OFFSET_LIMIT / OFFSET_STEP + 1;
  localparam int LOAD_EDGE_TRIALS = 2 * 2 * OFFSETS;
  localparam int SPLIT_ORDERS = 6;
  localparam int SPLIT_TRIALS = SPLIT_ORDERS * 2 * OFFSETS;
  localparam int CUT_FIRST = 400;
  localparam int CUT_STEP = 200;
  localparam int CONFIG_CUT_LAST = 3000;
  localparam int STATUS_CUT_LAST = 10000;
  localparam int CUT_TRIALS = (CONFIG_CUT_LAST - CUT_FIRST) / CUT_STEP + 1 + (STATUS_CUT_LAST - CUT_FIRST) / CUT_STEP + 1;
  localparam int TRIALS = LOAD_EDGE_TRIALS + SPLIT_TRIALS + CUT_TRIALS;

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

  // Reset nets into the sources and crossings
  // A transport delay keeps every edge of the synchronizer output, so the
  // wire delay of a routed reset net is modelled without filtering. Each
  // source word takes its reset on two nets, one for its low bits and one for
  // its high bits, so a reset edge can reach part of the word before a clock
  // edge and the rest after it.
  realtime low_delay = 0.0;
  realtime high_delay = 0.0;
  realtime crossing_delay = 0.0;
  logic config_low_rst_n;
  logic config_high_rst_n;
  logic config_crossing_rst_n;
  logic status_low_rst_n;
  logic status_high_rst_n;
  logic status_crossing_rst_n;

  always @(config_rst_n) config_low_rst_n <= #(low_delay) config_rst_n;
  always @(config_rst_n) config_high_rst_n <= #(high_delay) config_rst_n;
  always @(config_rst_n) config_crossing_rst_n <= #(crossing_delay) config_rst_n;
  always @(compute_rst_n) status_low_rst_n <= #(low_delay) compute_rst_n;
  always @(compute_rst_n) status_high_rst_n <= #(high_delay) compute_rst_n;
  always @(compute_rst_n) status_crossing_rst_n <= #(crossing_delay) compute_rst_n;

  // Source registers
  logic       config_write = 1'b0;
  logic [8:0] config_write_data = CONFIG_OLD;
  logic [8:0] config_source;
  logic        status_write = 1'b0;
  logic [79:0] status_write_data = STATUS_OLD;
  logic [79:0] status_word;

  always_ff @(posedge cfg_clk) begin
    if (!config_low_rst_n) begin
      config_source[CONFIG_SPLIT-1:0] <= CONFIG_RESET[CONFIG_SPLIT-1:0];
    end else if (config_write) begin
      config_source[CONFIG_SPLIT-1:0] <= config_write_data[CONFIG_SPLIT-1:0];
    end
    if (!config_high_rst_n) begin
      config_source[8:CONFIG_SPLIT] <= CONFIG_RESET[8:CONFIG_SPLIT];
    end else if (config_write) begin
      config_source[8:CONFIG_SPLIT] <= config_write_data[8:CONFIG_SPLIT];
    end
  end

  always_ff @(posedge clk) begin
    if (!status_low_rst_n) begin
      status_word[STATUS_SPLIT-1:0] <= STATUS_RESET[STATUS_SPLIT-1:0];
    end else if (status_write) begin
      status_word[STATUS_SPLIT-1:0] <= status_write_data[STATUS_SPLIT-1:0];
    end
    if (!status_high_rst_n) begin
      status_word[79:STATUS_SPLIT] <= STATUS_RESET[79:STATUS_SPLIT];
    end else if (status_write) begin
      status_word[79:STATUS_SPLIT] <= status_write_data[79:STATUS_SPLIT];
    end
  end

  function automatic logic config_written(input logic [8:0] word);
    return word === CONFIG_RESET || word === CONFIG_OLD || word === CONFIG_NEW;
  endfunction

  function automatic logic status_written(input logic [79:0] word);
    return word === STATUS_RESET || word === STATUS_OLD || word === STATUS_NEW;
  endfunction

  // Crossings
  logic [8:0]  config_word;
  logic [79:0] status_destination;

  handshake_sync #(
    .WIDTH        (9),
    .RESET_VALUE  (CONFIG_RESET),
    .SETTLE_CYCLES(8)
  ) u_config_sync (
    .source_clk       (cfg_clk),
    .source_rst_n     (config_crossing_rst_n),
    .source_data      (config_source),
    .destination_clk  (clk),
    .destination_rst_n(compute_rst_n),
    .destination_data (config_word)
  );

  handshake_sync #(
    .WIDTH        (80),
    .RESET_VALUE  (STATUS_RESET),
    .SETTLE_CYCLES(32)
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

  int    unwritten_count = 0;

  task automatic report_error(input string kind, input string detail);
    if (error_count == 0) begin
      first_error = kind;
    end
    if (error_count < 10) begin
      $display("error at %0.1f ps: %s (%s)", $realtime, kind, detail);
    end
    error_count++;
    if (kind == "destination shows a word never written") begin
      unwritten_count++;
    end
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

  // The held word may be torn while no request carries it, so it is checked only under a request.
  always @(posedge cfg_clk) begin
    if (monitor_on && u_config_sync.request === 1'b1 && !config_written(u_config_sync.held_data)) begin
      report_error("request carried a word never written",
                   $sformatf("configuration crossing, held %h", u_config_sync.held_data));
    end
  end

  always @(posedge clk) begin
    if (monitor_on && u_status_sync.request === 1'b1 && !status_written(u_status_sync.held_data)) begin
      report_error("request carried a word never written",
                   $sformatf("status crossing, held %h", u_status_sync.held_data));
    end
  end

  // Request against the settling rule
  // After a source reset the request may rise only once the acknowledge has been
  // low for SETTLE_CYCLES source edges, and then at the first edge that allows it.
  // The expected request of each edge is computed from the values before it.
  int  config_quiet = 0;
  bit  config_model_on = 1'b0;
  logic config_request_expected;

  always @(posedge cfg_clk) begin
    if (config_model_on && monitor_on && u_config_sync.request !== config_request_expected) begin
      report_error("request broke the settling rule",
                   $sformatf("configuration crossing, request %b", u_config_sync.request));
    end
    if (u_config_sync.source_rst_n === 1'b0) begin
      config_quiet = 0;
      config_model_on = 1'b1;
      config_request_expected = 1'b0;
    end else begin
      config_request_expected = ~u_config_sync.acknowledge_seen & (u_config_sync.request | (config_quiet == 8));
      if (config_quiet != 8) begin
        config_quiet = u_config_sync.acknowledge_seen ? 0 : config_quiet + 1;
      end
    end
  end

  int  status_quiet = 0;
  bit  status_model_on = 1'b0;
  logic status_request_expected;

  always @(posedge clk) begin
    if (status_model_on && monitor_on && u_status_sync.request !== status_request_expected) begin
      report_error("request broke the settling rule",
                   $sformatf("status crossing, request %b", u_status_sync.request));
    end
    if (u_status_sync.source_rst_n === 1'b0) begin
      status_quiet = 0;
      status_model_on = 1'b1;
      status_request_expected = 1'b0;
    end else begin
      status_request_expected = ~u_status_sync.acknowledge_seen & (u_status_sync.request | (status_quiet == 32));
      if (status_quiet != 32) begin
        status_quiet = u_status_sync.acknowledge_seen ? 0 : status_quiet + 1;
      end
    end
  end

  // Held word against the destination
  // Once the destination's synchronizer holds a request, it can sample the held
  // word at any of its edges, so a change then can be taken half old and half
  // new. Zero-delay simulation would show a whole word, so the change itself is
  // the error.
  always @(u_config_sync.held_data) begin
    if (monitor_on && (u_config_sync.u_request_sync.meta !== 1'b0 || u_config_sync.request_seen !== 1'b0)) begin
      report_error("held word changed while the destination could sample it",
                   $sformatf("configuration crossing, held %h", u_config_sync.held_data));
    end
  end

  always @(u_status_sync.held_data) begin
    if (monitor_on && (u_status_sync.u_request_sync.meta !== 1'b0 || u_status_sync.request_seen !== 1'b0)) begin
      report_error("held word changed while the destination could sample it",
                   $sformatf("status crossing, held %h", u_status_sync.held_data));
    end
  end

  // Destination words
  logic settled = 1'b0;

  always @(config_word) begin
    if (monitor_on && !config_written(config_word)) begin
      report_error("destination shows a word never written", $sformatf("config_word %h", config_word));
    end
    if (monitor_on && settled) begin
      report_error("destination left the source word after settling", $sformatf("config_word %h", config_word));
    end
  end

  always @(status_destination) begin
    if (monitor_on && !status_written(status_destination)) begin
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

  // Old word across
  task automatic config_old_crossed(input string trial);
    int cycles;

    config_register_write(CONFIG_OLD);
    cycles = 0;
    while (config_word !== CONFIG_OLD && cycles < CONVERGE_LIMIT) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (config_word !== CONFIG_OLD) begin
      report_error("old word did not cross", trial);
    end
  endtask

  task automatic status_old_crossed(input string trial);
    int cycles;

    status_register_write(STATUS_OLD);
    cycles = 0;
    while (status_destination !== STATUS_OLD && cycles < CONVERGE_LIMIT) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (status_destination !== STATUS_OLD) begin
      report_error("old word did not cross", trial);
    end
  endtask

  // Configuration reset trial
  // The reset pin falls offset ps from the cfg_clk edge at which the new
  // word's load is high.
  int config_new_held = 0;

  task automatic config_trial(input int offset);
    int      cycles;
    realtime load_edge;

    config_old_crossed($sformatf("configuration, offset %0d ps", offset));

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

    status_old_crossed($sformatf("status, offset %0d ps", offset));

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

  // Split reset trials
  // The reset pin falls offset ps from the source edge X at which
  // acknowledge_seen falls, one edge before the new word's load. A reset that
  // reaches part of the source word before X and the crossing after it leaves
  // a torn word at the source when the held register loads. X is the second
  // source edge after the destination drops acknowledge, so it is known
  // before the pin has to fall.
  int config_torn_source = 0;
  int config_torn_held = 0;

  task automatic config_split_trial(input int offset);
    realtime edge_before_load;

    config_old_crossed($sformatf("configuration, split reset, offset %0d ps", offset));

    config_register_write(CONFIG_NEW);
    @(negedge u_config_sync.acknowledge);
    @(posedge cfg_clk);
    #(SETTLE_STEP);
    edge_before_load = config_edge_time + CONFIG_PERIOD;
    if (u_config_sync.acknowledge_seen !== 1'b1 || config_source !== CONFIG_NEW) begin
      report_error("new word was not at the source before the predicted edge",
                   $sformatf("configuration, split reset, offset %0d ps", offset));
    end

    if (offset <= 0) begin
      #(edge_before_load + offset - $realtime);
      cfg_rst_n = 1'b0;
    end
    #(edge_before_load + SETTLE_STEP - $realtime);
    if (u_config_sync.acknowledge_seen !== 1'b0) begin
      report_error("acknowledge_seen did not fall at the predicted edge",
                   $sformatf("configuration, split reset, offset %0d ps", offset));
    end
    if (!config_written(config_source)) begin
      config_torn_source++;
    end
    if (offset > 0) begin
      #(edge_before_load + offset - $realtime);
      cfg_rst_n = 1'b0;
    end
    #(edge_before_load + CONFIG_PERIOD + SETTLE_STEP - $realtime);
    if (!config_written(u_config_sync.held_data)) begin
      config_torn_held++;
    end

    #(3 * CONFIG_PERIOD + 1234.5);
    cfg_rst_n = 1'b1;
    wait (config_rst_n === 1'b1);
    wait_settled("configuration", config_settle_most);
  endtask

  int status_torn_source = 0;
  int status_torn_held = 0;

  task automatic status_split_trial(input int offset);
    realtime edge_before_load;

    status_old_crossed($sformatf("status, split reset, offset %0d ps", offset));

    status_register_write(STATUS_NEW);
    @(negedge u_status_sync.acknowledge);
    @(posedge clk);
    #(SETTLE_STEP);
    edge_before_load = compute_edge_time + COMPUTE_PERIOD;
    if (u_status_sync.acknowledge_seen !== 1'b1 || status_word !== STATUS_NEW) begin
      report_error("new word was not at the source before the predicted edge",
                   $sformatf("status, split reset, offset %0d ps", offset));
    end

    if (offset <= 0) begin
      #(edge_before_load + offset - $realtime);
      rst_n = 1'b0;
    end
    #(edge_before_load + SETTLE_STEP - $realtime);
    if (u_status_sync.acknowledge_seen !== 1'b0) begin
      report_error("acknowledge_seen did not fall at the predicted edge",
                   $sformatf("status, split reset, offset %0d ps", offset));
    end
    if (!status_written(status_word)) begin
      status_torn_source++;
    end
    if (offset > 0) begin
      #(edge_before_load + offset - $realtime);
      rst_n = 1'b0;
    end
    #(edge_before_load + COMPUTE_PERIOD + SETTLE_STEP - $realtime);
    if (!status_written(u_status_sync.held_data)) begin
      status_torn_held++;
    end

    #(5 * COMPUTE_PERIOD + 123.4);
    rst_n = 1'b1;
    wait (compute_rst_n === 1'b1);
    wait_settled("compute", status_settle_most);
  endtask

  // Trial bookkeeping
  int trials = 0;
  int failed_trials = 0;
  int errors_before = 0;

  task automatic end_trial();
    trials++;
    if (error_count > errors_before) begin
      failed_trials++;
    end
    errors_before = error_count;
  endtask

  task automatic split_sweep(input realtime low, input realtime high, input realtime crossing);
    low_delay = low;
    high_delay = high;
    crossing_delay = crossing;
    for (int offset = -OFFSET_LIMIT; offset <= OFFSET_LIMIT; offset += OFFSET_STEP) begin
      config_split_trial(offset);
      end_trial();
    end
    for (int offset = -OFFSET_LIMIT; offset <= OFFSET_LIMIT; offset += OFFSET_STEP) begin
      status_split_trial(offset);
      end_trial();
    end
  endtask

  // Watchdog
  initial begin
    #(1.0e9);
    $display("CROSSING FAIL: simulation did not finish within 1 ms");
    $finish(0);
  end

  // Sequence
  int delay_index;
  int config_new_held_whole;
  int status_new_held_whole;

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

    // Whole source words, crossing reset at 0 and 150 ps
    for (delay_index = 0; delay_index < 2; delay_index++) begin
      crossing_delay = delay_index * 150.0;
      for (int offset = -OFFSET_LIMIT; offset <= OFFSET_LIMIT; offset += OFFSET_STEP) begin
        config_trial(offset);
        end_trial();
      end
      for (int offset = -OFFSET_LIMIT; offset <= OFFSET_LIMIT; offset += OFFSET_STEP) begin
        status_trial(offset);
        end_trial();
      end
    end

    // Split source words, every arrival order of low bits, high bits and crossing
    split_sweep(0.0, 100.0, 150.0);
    split_sweep(100.0, 0.0, 150.0);
    split_sweep(0.0, 150.0, 100.0);
    split_sweep(150.0, 0.0, 100.0);
    split_sweep(100.0, 150.0, 0.0);
    split_sweep(150.0, 100.0, 0.0);

    // Requests cut after the destination may have sampled them, up to two
    // destination periods after the load edge
    config_new_held_whole = config_new_held;
    status_new_held_whole = status_new_held;
    low_delay = 0.0;
    high_delay = 0.0;
    crossing_delay = 0.0;
    for (int offset = CUT_FIRST; offset <= CONFIG_CUT_LAST; offset += CUT_STEP) begin
      config_trial(offset);
      end_trial();
    end
    for (int offset = CUT_FIRST; offset <= STATUS_CUT_LAST; offset += CUT_STEP) begin
      status_trial(offset);
      end_trial();
    end

    $display("trials %0d, failed %0d, errors %0d", trials, failed_trials, error_count);
    $display("configuration crossing: new word held at the load edge in %0d of %0d trials, settled within %0d cfg_clk cycles",
             config_new_held_whole, LOAD_EDGE_TRIALS / 2, config_settle_most);
    $display("status crossing: new word held at the load edge in %0d of %0d trials, settled within %0d cfg_clk cycles",
             status_new_held_whole, LOAD_EDGE_TRIALS / 2, status_settle_most);
    $display("configuration crossing, split reset: source word torn at the edge before the load in %0d of %0d trials, held word torn after it in %0d",
             config_torn_source, SPLIT_TRIALS / 2, config_torn_held);
    $display("status crossing, split reset: source word torn at the edge before the load in %0d of %0d trials, held word torn after it in %0d",
             status_torn_source, SPLIT_TRIALS / 2, status_torn_held);
    $display("destination showed a word never written %0d times", unwritten_count);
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
