// Self-checking top-level testbench of eddy_dfs

module eddy_dfs_tb;

  // streams
  localparam int FFT = 0;
  localparam int EST = 1;
  localparam int DEC = 2;
  localparam int CPE = 3;

  // report reasons, then the states of a symbol that has no report yet
  localparam int CANCELLED = 0;
  localparam int LATE = 1;
  localparam int CLOSED = 2;
  localparam int TIMED_OUT = 3;
  localparam int PENDING = 4;

  // an input stream as the block sees it
  localparam int NO_PACKET = 0;
  localparam int WAIT_SOP = 1;
  localparam int ACTIVE = 2;
  localparam int HELD = 3;

  // job gates
  localparam int GATE_NONE = 0;
  localparam int GATE_FFT_DONE = 1;
  localparam int GATE_OPENED = 2;

  // register map
  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_LANES = 8'h01;
  localparam logic [7:0] REG_DROPPED = 8'h02;
  localparam logic [7:0] REG_CLOSED = 8'h03;
  localparam logic [7:0] REG_ISSUE_SPAN = 8'h04;
  localparam logic [7:0] REG_ISSUE_INTERVAL = 8'h05;
  localparam logic [7:0] REG_SCRATCH = 8'h07;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0a06;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_1f0f;

  // sizes and limits
  localparam int TONES = 1024;
  localparam int BEATS = 11;
  localparam int CASE_COUNT = 5;
  localparam int CASE_SYMBOLS = 8;
  localparam int MAX_PLANS = 16;
  localparam int MAX_PACKETS = 8;
  localparam int MAX_SYMBOLS = 32;
  localparam int LONG_SYMBOLS = 24;
  localparam int TIMEOUT_CYCLES = 16384;
  localparam int PROCESS_LIMIT = 16384 + 40;
  localparam int STATUS_DELAY = 45;
  localparam int IDLE_LIMIT = 40000;

  // cases
  localparam int WORKLOAD = 0;
  localparam int PACKET_B = 1;
  localparam int CONFIG_CASE = 2;
  localparam int MODULATIONS = 3;
  localparam int SATURATION = 4;

  string case_names [CASE_COUNT] = '{"workload", "packet_b", "config", "modulations", "saturation"};
  string stream_names [4] = '{"fft", "est", "dec", "cpe"};

  // Loop bounds are variables so that Verilator keeps these loops rolled.
  int packet_slots = MAX_PACKETS;
  int symbol_slots = MAX_SYMBOLS;
  int stream_count = 4;
  int beat_count = BEATS;
  int word_bits = 32;
  int case_count = CASE_COUNT;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic fft_valid = 1'b0;
  logic fft_ready;
  logic fft_sop = 1'b0;
  logic [63:0] fft_data = '0;
  logic est_valid = 1'b0;
  logic est_ready;
  logic est_sop = 1'b0;
  logic [127:0] est_data = '0;
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic dec_sop = 1'b0;
  logic [31:0] dec_data = '0;
  logic cpe_valid = 1'b0;
  logic cpe_ready;
  logic cpe_sop = 1'b0;
  logic [31:0] cpe_data = '0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic rpt_sop;
  logic [63:0] rpt_data;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  eddy_dfs dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fft_valid (fft_valid),
    .fft_ready (fft_ready),
    .fft_sop   (fft_sop),
    .fft_data  (fft_data),
    .est_valid (est_valid),
    .est_ready (est_ready),
    .est_sop   (est_sop),
    .est_data  (est_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_sop   (dec_sop),
    .dec_data  (dec_data),
    .cpe_valid (cpe_valid),
    .cpe_ready (cpe_ready),
    .cpe_sop   (cpe_sop),
    .cpe_data  (cpe_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_sop   (rpt_sop),
    .rpt_data  (rpt_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // run control
  string test_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  int unsigned random_state = 32'h1234_5678;
  real period_ns = 0.8888;
  int lanes = 0;
  int tone_cycles = 0;
  longint cycle = 0;
  longint cfg_cycle = 0;
  longint last_progress = 0;
  longint watchdog_limit = 150000;
  bit failed = 1'b0;
  string failure = "";

  // The message is printed from one place, which keeps the many call sites small.
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      failure = $sformatf("%s (cycle %0d)", message, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (failed) begin
      $display("BENCH FAIL: %s", failure);
      $finish;
    end
  end

  function automatic int unsigned xorshift(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0)
      return 1'b0;
    return (next_random() % 100) < percent;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Test vectors

  logic [127:0] case_est [CASE_COUNT][TONES];
  logic [63:0] case_rx [CASE_COUNT][CASE_SYMBOLS * TONES];
  logic [31:0] case_dec [CASE_COUNT][CASE_SYMBOLS * TONES];
  logic [31:0] case_cpe [CASE_COUNT][CASE_SYMBOLS];
  logic [15:0] case_cfg [CASE_COUNT][CASE_SYMBOLS];
  logic [63:0] case_expect [CASE_COUNT][CASE_SYMBOLS * BEATS];
  int case_length [CASE_COUNT];
  bit case_needed [CASE_COUNT];

  logic [31:0] file_meta [1];
  logic [127:0] file_est [TONES];
  logic [63:0] file_rx [CASE_SYMBOLS * TONES];
  logic [31:0] file_dec [CASE_SYMBOLS * TONES];
  logic [31:0] file_cpe [CASE_SYMBOLS];
  logic [15:0] file_cfg [CASE_SYMBOLS];
  logic [63:0] file_expect [CASE_SYMBOLS * BEATS];

  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // A short file would leave stale entries behind $readmemh, so every file is
  // counted first.
  task automatic check_lines(string path, int expected);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 0 && is_hex(line[0]))
        count++;
    end
    $fclose(fd);
    if (count != expected)
      fail($sformatf("%s has %0d values, expected %0d", path, count, expected));
  endtask

  task automatic load_case(int index);
    string directory;
    int symbols;
    directory = {cases_dir, "/", case_names[index]};
    check_lines({directory, "/meta.hex"}, 1);
    if (failed)
      return;
    $readmemh({directory, "/meta.hex"}, file_meta);
    symbols = int'(file_meta[0]);
    if (symbols < 1 || symbols > CASE_SYMBOLS) begin
      fail($sformatf("%s/meta.hex gives %0d symbols", directory, symbols));
      return;
    end
    check_lines({directory, "/est.hex"}, TONES);
    check_lines({directory, "/rx.hex"}, symbols * TONES);
    check_lines({directory, "/dec.hex"}, symbols * TONES);
    check_lines({directory, "/cpe.hex"}, symbols);
    check_lines({directory, "/cfg.hex"}, symbols);
    check_lines({directory, "/expect.hex"}, symbols * BEATS);
    if (failed)
      return;
    $readmemh({directory, "/est.hex"}, file_est);
    $readmemh({directory, "/rx.hex"}, file_rx, 0, symbols * TONES - 1);
    $readmemh({directory, "/dec.hex"}, file_dec, 0, symbols * TONES - 1);
    $readmemh({directory, "/cpe.hex"}, file_cpe, 0, symbols - 1);
    $readmemh({directory, "/cfg.hex"}, file_cfg, 0, symbols - 1);
    $readmemh({directory, "/expect.hex"}, file_expect, 0, symbols * BEATS - 1);
    for (int tone = 0; tone < TONES; tone++)
      case_est[index][tone] = file_est[tone];
    for (int i = 0; i < symbols * TONES; i++) begin
      case_rx[index][i] = file_rx[i];
      case_dec[index][i] = file_dec[i];
    end
    for (int symbol = 0; symbol < symbols; symbol++) begin
      case_cpe[index][symbol] = file_cpe[symbol];
      case_cfg[index][symbol] = file_cfg[symbol];
    end
    for (int i = 0; i < symbols * BEATS; i++)
      case_expect[index][i] = file_expect[i];
    case_length[index] = symbols;
  endtask

  // ---------------------------------------------------------------------------
  // Packet plans: the case that gives the estimates and, for every symbol of the
  // packet, the case symbol that it carries

  int plan_count = 0;
  int plan_case [MAX_PLANS];
  int plan_length [MAX_PLANS];
  int plan_source [MAX_PLANS][MAX_SYMBOLS];

  function automatic int plan_packet(int index, int first, int length);
    int plan;
    plan = plan_count;
    plan_count++;
    plan_case[plan] = index;
    plan_length[plan] = length;
    for (int n = 0; n < length; n++)
      plan_source[plan][n] = (first + n) % case_length[index];
    return plan;
  endfunction

  function automatic logic [31:0] config_of(int plan, int n);
    return {16'b0, case_cfg[plan_case[plan]][plan_source[plan][n]]};
  endfunction

  function automatic int stream_words(int s, int plan);
    case (s)
      EST: return TONES;
      CPE: return plan_length[plan];
      default: return plan_length[plan] * TONES;
    endcase
  endfunction

  function automatic logic [127:0] word_data(int s, int plan, int w);
    int index;
    index = plan_case[plan];
    case (s)
      FFT: return {64'b0, case_rx[index][plan_source[plan][w / TONES] * TONES + w % TONES]};
      EST: return case_est[index][w];
      DEC: return {96'b0, case_dec[index][plan_source[plan][w / TONES] * TONES + w % TONES]};
      default: return {96'b0, case_cpe[index][plan_source[plan][w]]};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard: what the ports show of every packet and symbol since the last
  // compute reset

  longint fft_first [MAX_PACKETS][MAX_SYMBOLS];
  longint dec_first [MAX_PACKETS][MAX_SYMBOLS];
  longint cpe_taken [MAX_PACKETS][MAX_SYMBOLS];
  longint symbol_start [MAX_PACKETS][MAX_SYMBOLS];
  longint report_cycle [MAX_PACKETS][MAX_SYMBOLS];
  longint report_start [MAX_PACKETS][MAX_SYMBOLS];
  bit drop_seen [MAX_PACKETS][MAX_SYMBOLS];
  longint estimate_done [MAX_PACKETS];
  longint estimate_open [MAX_PACKETS];
  longint closed_at [MAX_PACKETS];
  int packet_plan [MAX_PACKETS];
  int open_index = -1;
  int estimate_count = 0;
  int stream_state [4];
  int stream_packet [4];
  int stream_index [4];
  longint held_cycle [4];
  int held_plan [4];
  // The FFT input pairs two tones a buffer word, so it may also take the word
  // after a waiting start mark.
  bit held_second [4];
  longint held_second_cycle [4];
  int cursor_packet = 0;
  int cursor_symbol = 0;
  int reports_received = 0;
  int dropped_count = 0;

  // scenario expectations, kept across a compute reset
  int scenario_fate [MAX_PACKETS][MAX_SYMBOLS];
  bit scenario_drop [MAX_PACKETS][MAX_SYMBOLS];
  bit timeout_flag [MAX_PACKETS][MAX_SYMBOLS];
  bit config_open [MAX_PACKETS][MAX_SYMBOLS];
  bit require_cancelled = 1'b0;

  // est_ready must be low from the second cycle after a symbol start until the
  // symbol completes, which is at least 1023 tone periods later
  longint estimate_refused_from = -1;
  longint estimate_refused_until = -1;

  // what CONFIG holds once the pending writes are done
  logic [31:0] config_belief = CONFIG_DEFAULT;
  bit auto_config = 1'b1;

  task automatic clear_scoreboard();
    for (int p = 0; p < packet_slots; p++) begin
      for (int n = 0; n < symbol_slots; n++) begin
        fft_first[p][n] = -1;
        dec_first[p][n] = -1;
        cpe_taken[p][n] = -1;
        symbol_start[p][n] = -1;
        report_cycle[p][n] = -1;
        report_start[p][n] = -1;
        drop_seen[p][n] = 1'b0;
      end
      estimate_done[p] = -1;
      estimate_open[p] = -1;
      closed_at[p] = -1;
      packet_plan[p] = -1;
    end
    open_index = -1;
    estimate_count = 0;
    estimate_refused_from = -1;
    estimate_refused_until = -1;
    for (int s = 0; s < stream_count; s++)
      stream_state[s] = NO_PACKET;
    cursor_packet = 0;
    cursor_symbol = 0;
    dropped_count = 0;
  endtask

  // A symbol starts in the cycle in which the last of its first FFT word, its
  // phase, its first decoded word and the packet's 1024th estimate transfers.
  task automatic update_start(int p, int n);
    longint latest;
    longint deadline;
    if (fft_first[p][n] < 0 || dec_first[p][n] < 0 || cpe_taken[p][n] < 0 || estimate_done[p] < 0)
      return;
    latest = fft_first[p][n];
    if (dec_first[p][n] > latest)
      latest = dec_first[p][n];
    if (cpe_taken[p][n] > latest)
      latest = cpe_taken[p][n];
    if (estimate_done[p] > latest)
      latest = estimate_done[p];
    symbol_start[p][n] = latest;
    deadline = (n + 2 < MAX_SYMBOLS) ? fft_first[p][n + 2] : -1;
    if (deadline >= 0 && latest >= deadline)
      return;
    if (latest + 1 > estimate_refused_until)
      estimate_refused_from = latest + 1;
    if (latest + 1023 * tone_cycles > estimate_refused_until)
      estimate_refused_until = latest + 1023 * tone_cycles;
  endtask

  // Late means that symbol n+2's first FFT word transferred before the start or
  // in the same cycle. An est_sop taken in the cycle of the start or the cycle
  // after it still closes the symbol.
  function automatic int fate(int p, int n);
    longint start;
    longint deadline;
    start = symbol_start[p][n];
    deadline = (n + 2 < MAX_SYMBOLS) ? fft_first[p][n + 2] : -1;
    if (deadline >= 0 && (start < 0 || start >= deadline))
      return LATE;
    if (closed_at[p] >= 0 && (start < 0 || closed_at[p] - start <= 1))
      return CLOSED;
    if (start >= 0)
      return timeout_flag[p][n] ? TIMED_OUT : CANCELLED;
    return PENDING;
  endfunction

  function automatic string fate_name(int value);
    case (value)
      CANCELLED: return "cancelled";
      LATE: return "late";
      CLOSED: return "closed by a new packet";
      TIMED_OUT: return "timed out";
      default: return "pending";
    endcase
  endfunction

  task automatic record_word(int s, int p, int index, int plan, int w, longint at);
    int n;
    if (plan != packet_plan[p] || w != index) begin
      fail($sformatf("bench: %s word %0d of plan %0d taken as word %0d of packet %0d",
                     stream_names[s], w, plan, index, p));
      return;
    end
    n = (s == CPE) ? index : index / TONES;
    case (s)
      FFT: begin
        if (index % TONES == 0)
          fft_first[p][n] = at;
      end
      DEC: begin
        if (index % TONES == 0)
          dec_first[p][n] = at;
        if (index % TONES == 500 && auto_config)
          next_config(plan, n);
      end
      default: cpe_taken[p][n] = at;
    endcase
    update_start(p, n);
  endtask

  // Every symbol of the old packet that exists and has not started is closed,
  // and each stream waits for its own mark unless one is already held.
  task automatic open_packet(int plan, longint at);
    estimate_refused_from = -1;
    estimate_refused_until = -1;
    if (open_index >= 0)
      closed_at[open_index] = at;
    open_index++;
    if (open_index >= MAX_PACKETS) begin
      fail("bench: too many packets");
      return;
    end
    packet_plan[open_index] = plan;
    estimate_open[open_index] = at;
    estimate_count = 1;
    for (int s = 0; s < stream_count; s++) begin
      if (s == EST)
        continue;
      if (stream_state[s] == HELD) begin
        stream_state[s] = ACTIVE;
        stream_packet[s] = open_index;
        record_word(s, open_index, 0, held_plan[s], 0, held_cycle[s]);
        stream_index[s] = 1;
        if (held_second[s]) begin
          record_word(s, open_index, 1, held_plan[s], 1, held_second_cycle[s]);
          stream_index[s] = 2;
        end
      end else begin
        stream_state[s] = WAIT_SOP;
      end
    end
  endtask

  task automatic on_transfer(int s, int plan, int w, longint at);
    last_progress = cycle;
    if (s == EST) begin
      if (w == 0) begin
        open_packet(plan, at);
      end else if (open_index >= 0 && estimate_count < TONES) begin
        if (plan != packet_plan[open_index] || w != estimate_count)
          fail($sformatf("bench: estimate word %0d taken as word %0d", w, estimate_count));
        estimate_count++;
        if (estimate_count == TONES) begin
          estimate_done[open_index] = at;
          for (int n = 0; n < symbol_slots; n++)
            update_start(open_index, n);
        end
      end
      return;
    end
    case (stream_state[s])
      WAIT_SOP: begin
        if (w == 0) begin
          stream_state[s] = ACTIVE;
          stream_packet[s] = open_index;
          record_word(s, open_index, 0, plan, w, at);
          stream_index[s] = 1;
        end
      end
      ACTIVE: begin
        if (w == 0) begin
          stream_state[s] = HELD;
          held_cycle[s] = at;
          held_plan[s] = plan;
          held_second[s] = 1'b0;
        end else begin
          record_word(s, stream_packet[s], stream_index[s], plan, w, at);
          stream_index[s]++;
        end
      end
      HELD: begin
        if (s == FFT && !held_second[s] && w == 1 && plan == held_plan[s]) begin
          held_second[s] = 1'b1;
          held_second_cycle[s] = at;
        end else begin
          fail($sformatf("%s took a word while its start mark waited for est_sop", stream_names[s]));
        end
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Senders

  typedef struct {
    int plan;
    int first;
    int last;
    int gate_kind;
    int gate_value;
  } job_t;

  job_t jobs [4][$];
  job_t current_job [4];
  bit job_active [4];
  int word [4];
  bit pending [4];
  int hold_at [4];
  int stall_percent [4];
  int jobs_done [4];
  bit ready_now [4];
  int stray_words = 0;
  int stray_left [4];
  longint fft_wait_run = 0;
  longint fft_wait_max = 0;
  // edge at which the first FFT word of each plan's symbol was first offered
  longint fft_offered [MAX_PLANS][MAX_SYMBOLS];

  task automatic push_job(int s, int plan, int first = 0, int last = -1, int gate_kind = GATE_NONE,
                          int gate_value = 0);
    job_t job;
    job.plan = plan;
    job.first = first;
    job.last = (last < 0) ? stream_words(s, plan) : last;
    job.gate_kind = gate_kind;
    job.gate_value = gate_value;
    jobs[s].push_back(job);
  endtask

  task automatic abort_stream(int s);
    jobs[s].delete();
    job_active[s] = 1'b0;
    pending[s] = 1'b0;
  endtask

  function automatic bit gate_open(job_t job);
    case (job.gate_kind)
      GATE_FFT_DONE: return jobs_done[FFT] >= job.gate_value;
      GATE_OPENED: return open_index + 1 >= job.gate_value;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit waiting_at_hold(int s);
    return job_active[s] && !pending[s] && word[s] == hold_at[s];
  endfunction

  task automatic present(int s, bit valid, logic [127:0] data, bit sop);
    case (s)
      FFT: begin
        fft_valid = valid;
        fft_sop = valid && sop;
        if (valid)
          fft_data = data[63:0];
      end
      EST: begin
        est_valid = valid;
        est_sop = valid && sop;
        if (valid)
          est_data = data;
      end
      DEC: begin
        dec_valid = valid;
        dec_sop = valid && sop;
        if (valid)
          dec_data = data[31:0];
      end
      default: begin
        cpe_valid = valid;
        cpe_sop = valid && sop;
        if (valid)
          cpe_data = data[31:0];
      end
    endcase
  endtask

  function automatic bit valid_of(int s);
    case (s)
      FFT: return fft_valid;
      EST: return est_valid;
      DEC: return dec_valid;
      default: return cpe_valid;
    endcase
  endfunction

  // A word offered at a falling edge transfers at the next rising edge when the
  // ready output, which changes only at rising edges, is high. A word that was
  // offered and not taken is offered again unchanged.
  task automatic drive_stream(int s);
    bit offer;
    if (!pending[s]) begin
      if (!job_active[s] && jobs[s].size() > 0 && gate_open(jobs[s][0])) begin
        current_job[s] = jobs[s].pop_front();
        job_active[s] = 1'b1;
        word[s] = current_job[s].first;
        // Unmarked words between est_sop and the stream's own sop are dropped.
        if (s != EST && current_job[s].gate_kind == GATE_OPENED && current_job[s].first == 0)
          stray_left[s] = stray_words;
      end
      offer = job_active[s] && word[s] != hold_at[s] && !chance(stall_percent[s]);
      if (offer && stray_left[s] > 0)
        present(s, 1'b1, {next_random(), next_random(), next_random(), next_random()}, 1'b0);
      else if (offer)
        present(s, 1'b1, word_data(s, current_job[s].plan, word[s]), word[s] == 0);
      else
        present(s, 1'b0, '0, 1'b0);
      if (offer && stray_left[s] == 0 && s == FFT && word[s] % TONES == 0 &&
          fft_offered[current_job[s].plan][word[s] / TONES] < 0)
        fft_offered[current_job[s].plan][word[s] / TONES] = cycle + 1;
    end
    if (valid_of(s) && ready_now[s] && rst_n && stray_left[s] > 0) begin
      stray_left[s]--;
      pending[s] = 1'b0;
    end else if (valid_of(s) && ready_now[s] && rst_n) begin
      on_transfer(s, current_job[s].plan, word[s], cycle + 1);
      pending[s] = 1'b0;
      word[s]++;
      if (word[s] >= current_job[s].last) begin
        job_active[s] = 1'b0;
        jobs_done[s]++;
      end
    end else begin
      pending[s] = valid_of(s);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration writes that follow the symbols

  // The write for symbol n+1 goes out when decoded word 500 of symbol n is taken.
  // That word is accepted only while symbol n is in process, so the write lands
  // after its first tone issue and thousands of cycles before the next one.
  task automatic next_config(int plan, int n);
    logic [31:0] want;
    if (n + 1 < plan_length[plan])
      want = config_of(plan, n + 1);
    else if (jobs[DEC].size() > 0)
      want = config_of(jobs[DEC][0].plan, 0);
    else
      return;
    if (want != config_belief) begin
      post_access(1'b1, REG_CONFIG, want);
      config_belief = want;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report monitor

  logic [63:0] report_beats [BEATS];
  logic [8:0] report_config [MAX_PACKETS][MAX_SYMBOLS];
  int report_count = 0;
  longint report_first = 0;
  int report_stall_percent = 0;
  bit report_hold = 1'b0;
  bit report_waiting = 1'b0;
  logic [63:0] report_waiting_data;
  logic report_waiting_sop;

  function automatic logic [63:0] expected_beat(int p, int n, int beat, int reason);
    logic [63:0] value;
    int plan;
    plan = packet_plan[p];
    value = '0;
    if (reason == CANCELLED) begin
      value = case_expect[plan_case[plan]][plan_source[plan][n] * BEATS + beat];
      if (beat == 0) begin
        value[15:0] = n[15:0];
        value[31:16] = p[15:0];
      end
    end else if (beat == 0) begin
      value[15:0] = n[15:0];
      value[31:16] = p[15:0];
      value[34:33] = reason[1:0];
    end
    return value;
  endfunction

  // Reports leave in symbol order. A symbol skipped on the way is a dropped
  // report, which only the back-pressure run allows.
  task automatic check_report(longint at);
    int p;
    int n;
    int reason;
    int errors;
    bit other_config;
    logic [63:0] expected;
    p = int'(report_beats[0][31:16]);
    n = int'(report_beats[0][15:0]);
    if (p > open_index || p >= MAX_PACKETS || n >= MAX_SYMBOLS) begin
      fail($sformatf("report for packet %0d symbol %0d, which was never sent", p, n));
      return;
    end
    if (fft_first[p][n] < 0) begin
      fail($sformatf("report for packet %0d symbol %0d, which does not exist", p, n));
      return;
    end
    if (p < cursor_packet || (p == cursor_packet && n < cursor_symbol)) begin
      fail($sformatf("report for packet %0d symbol %0d out of order", p, n));
      return;
    end
    while (cursor_packet < p || (cursor_packet == p && cursor_symbol < n)) begin
      if (cursor_symbol >= MAX_SYMBOLS) begin
        cursor_packet++;
        cursor_symbol = 0;
        continue;
      end
      if (fft_first[cursor_packet][cursor_symbol] >= 0) begin
        if (!scenario_drop[cursor_packet][cursor_symbol])
          fail($sformatf("no report for packet %0d symbol %0d before packet %0d symbol %0d",
                         cursor_packet, cursor_symbol, p, n));
        drop_seen[cursor_packet][cursor_symbol] = 1'b1;
        dropped_count++;
      end
      cursor_symbol++;
    end
    if (scenario_drop[p][n])
      fail($sformatf("packet %0d symbol %0d was reported, but the queue was full", p, n));
    reason = fate(p, n);
    if (reason == PENDING)
      fail($sformatf("report for packet %0d symbol %0d, which has neither started nor been closed", p, n));
    if (require_cancelled && reason != CANCELLED)
      fail($sformatf("scenario: packet %0d symbol %0d is %s at the ports", p, n, fate_name(reason)));
    if (scenario_fate[p][n] >= 0 && scenario_fate[p][n] != reason)
      fail($sformatf("scenario: packet %0d symbol %0d is %s at the ports, the run needs %s", p, n,
                     fate_name(reason), fate_name(scenario_fate[p][n])));
    // A symbol whose configuration the run leaves open may take one that its case
    // was not computed with. Its bins then have no model values, so only the header
    // and the energies are compared.
    expected = expected_beat(p, n, 0, reason);
    other_config = config_open[p][n] && reason == CANCELLED && report_beats[0][44:36] !== expected[44:36];
    errors = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      expected = expected_beat(p, n, beat, reason);
      if (other_config && beat == 0)
        expected[44:36] = report_beats[0][44:36];
      if (other_config && beat > 2)
        continue;
      if (report_beats[beat] !== expected) begin
        if (errors < 4)
          $display("  packet %0d symbol %0d beat %0d: got %016h, expected %016h", p, n, beat,
                   report_beats[beat], expected);
        errors++;
      end
    end
    if (errors > 0)
      fail($sformatf("report of packet %0d symbol %0d (%s) differs in %0d beats", p, n,
                     fate_name(reason), errors));
    report_cycle[p][n] = at;
    report_start[p][n] = report_first;
    report_config[p][n] = report_beats[0][44:36];
    reports_received++;
    cursor_packet = p;
    cursor_symbol = n + 1;
  endtask

  task automatic monitor_report();
    if (report_waiting) begin
      if (!rpt_valid)
        fail("rpt_valid fell before its beat was taken");
      if (rpt_data !== report_waiting_data || rpt_sop !== report_waiting_sop)
        fail("rpt_data or rpt_sop changed while rpt_ready was low");
    end
    rpt_ready = !report_hold && !chance(report_stall_percent);
    if (rpt_valid && rpt_ready && rst_n) begin
      last_progress = cycle;
      if (rpt_sop && report_count != 0)
        fail($sformatf("rpt_sop on beat %0d", report_count));
      if (!rpt_sop && report_count == 0)
        fail("report beat 0 without rpt_sop");
      if (report_count == 0)
        report_first = cycle + 1;
      report_beats[report_count] = rpt_data;
      report_count++;
      if (report_count == BEATS) begin
        report_count = 0;
        check_report(cycle + 1);
      end
    end
    report_waiting = rpt_valid && !rpt_ready && rst_n;
    report_waiting_data = rpt_data;
    report_waiting_sop = rpt_sop;
  endtask

  // ---------------------------------------------------------------------------
  // Compute reset and the compute-domain checks

  // The domain is in reset from the first rising edge after rst_n falls, and
  // leaves it within three rising edges after rst_n rises, when the ready
  // outputs rise. We take the second edge first and allow the third.
  int reset_request = 0;
  bit compute_exit_late = 1'b0;
  int reset_low = 8;
  bit compute_in_reset = 1'b1;
  bit compute_armed = 1'b0;
  bit compute_first_cycle = 1'b0;
  int compute_rise_edges = 0;
  longint compute_exit_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!compute_in_reset || !compute_armed) begin
        clear_scoreboard();
        report_count = 0;
        report_waiting = 1'b0;
      end
      compute_in_reset = 1'b1;
      compute_armed = 1'b1;
      compute_rise_edges = 0;
      compute_exit_late = 1'b0;
    end else if (compute_in_reset && compute_armed) begin
      compute_rise_edges++;
      if (compute_rise_edges == 2 || (compute_rise_edges == 3 && compute_exit_late)) begin
        compute_in_reset = 1'b0;
        compute_first_cycle = 1'b1;
        compute_exit_cycle = cycle;
      end
    end
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_limit));
    if (cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
  end

  task automatic check_compute_outputs();
    if (!compute_armed)
      return;
    if ($isunknown({fft_ready, est_ready, dec_ready, cpe_ready, rpt_valid, rpt_sop}))
      fail("unknown value on a control output");
    if (compute_in_reset && (fft_ready || est_ready || dec_ready || cpe_ready))
      fail("a ready output is high during the compute reset");
    if (compute_in_reset && rpt_valid)
      fail("rpt_valid is high during the compute reset");
    if (compute_first_cycle) begin
      compute_first_cycle = 1'b0;
      if (!(fft_ready && est_ready && dec_ready && cpe_ready) && compute_rise_edges == 2 && !compute_exit_late) begin
        compute_in_reset = 1'b1;
        compute_exit_late = 1'b1;
      end else if (!(fft_ready && est_ready && dec_ready && cpe_ready))
        fail($sformatf("ready outputs %b%b%b%b (fft est dec cpe) in the first cycle after the compute reset",
                       fft_ready, est_ready, dec_ready, cpe_ready));
    end
    if (ready_now[EST] && cycle >= estimate_refused_from && cycle < estimate_refused_until)
      fail($sformatf("est_ready is high %0d cycles after a symbol start", cycle + 2 - estimate_refused_from));
    for (int s = 0; s < stream_count; s++) begin
      if (stream_state[s] == HELD && ready_now[s] && !(s == FFT && !held_second[s]))
        fail($sformatf("%s_ready is high while its start mark waits for est_sop", stream_names[s]));
    end
    if (fft_valid && !fft_ready && !compute_in_reset && stream_state[FFT] != HELD) begin
      fft_wait_run++;
      if (fft_wait_run > fft_wait_max)
        fft_wait_max = fft_wait_run;
      if (fft_wait_run > PROCESS_LIMIT)
        fail($sformatf("the FFT has waited more than %0d cycles", PROCESS_LIMIT));
    end else begin
      fft_wait_run = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Deadline cases, which must act in given cycles

  int deadline_step = -1;
  int deadline_phase = 0;
  longint deadline_offer [3];

  task automatic coordinate();
    case (deadline_step)
      // symbol 0 starts one cycle before symbol 2's first word is offered
      0: begin
        if (deadline_phase == 0) begin
          if (waiting_at_hold(DEC) && waiting_at_hold(FFT) && ready_now[DEC] && cpe_taken[0][0] >= 0 &&
              estimate_done[0] >= 0) begin
            hold_at[DEC] = 1 * TONES;
            deadline_phase = 1;
          end
        end else begin
          hold_at[FFT] = 3 * TONES;
          deadline_offer[0] = cycle + 1;
          deadline_step = 1;
          deadline_phase = 0;
        end
      end
      // symbol 3's first word transfers one cycle before symbol 1 starts
      1: begin
        if (deadline_phase == 0) begin
          if (waiting_at_hold(DEC) && waiting_at_hold(FFT) && ready_now[DEC] && ready_now[FFT] &&
              cpe_taken[0][1] >= 0) begin
            hold_at[FFT] = 4 * TONES;
            deadline_phase = 1;
          end
        end else begin
          hold_at[DEC] = 2 * TONES;
          deadline_offer[1] = cycle + 1;
          deadline_step = 2;
          deadline_phase = 0;
        end
      end
      // symbol 2 starts in the cycle of symbol 4's first word
      2: begin
        if (waiting_at_hold(DEC) && waiting_at_hold(FFT) && ready_now[DEC] && ready_now[FFT] &&
            cpe_taken[0][2] >= 0) begin
          hold_at[FFT] = -1;
          hold_at[DEC] = -1;
          deadline_offer[2] = cycle + 1;
          deadline_step = 3;
        end
      end
      default: ;
    endcase
  endtask

  // Closing cases: the phase that would start symbol 1 transfers together with
  // the next est_sop, then one cycle before it

  int close_step = -1;
  int close_phase = 0;
  longint close_offer [2];

  function automatic bit close_ready();
    int p;
    p = open_index;
    return p >= 0 && waiting_at_hold(CPE) && waiting_at_hold(EST) && ready_now[CPE] && ready_now[EST] &&
           fft_first[p][1] >= 0 && dec_first[p][1] >= 0 && estimate_done[p] >= 0;
  endfunction

  task automatic coordinate_close();
    case (close_step)
      0: begin
        if (close_phase == 0) begin
          if (close_ready()) begin
            hold_at[CPE] = -1;
            hold_at[EST] = -1;
            close_offer[0] = cycle + 1;
            close_phase = 1;
          end
        end else begin
          hold_at[CPE] = 1;
          hold_at[EST] = 0;
          close_step = 1;
          close_phase = 0;
        end
      end
      1: begin
        if (close_phase == 0) begin
          if (close_ready()) begin
            hold_at[CPE] = -1;
            close_offer[1] = cycle + 1;
            close_phase = 1;
          end
        end else begin
          hold_at[EST] = -1;
          close_step = 2;
        end
      end
      default: ;
    endcase
  endtask

  // Overrun cases: the FFT streams into symbol n+2 without a gap, and the last
  // start condition of symbol n transfers at the edge before its first word

  localparam int OVERRUN_STEPS = 4;
  localparam int RUN_UP = 16;

  int overrun_step = -1;
  int overrun_phase = 0;
  int overrun_countdown = 0;
  int overrun_packet [OVERRUN_STEPS] = '{0, 0, 1, 1};
  int overrun_symbol [OVERRUN_STEPS] = '{1, 2, 1, 2};
  int overrun_trigger [OVERRUN_STEPS] = '{DEC, CPE, CPE, DEC};
  longint overrun_release [OVERRUN_STEPS];

  function automatic int overrun_fft_hold(int step);
    return (overrun_symbol[step] + 2) * TONES - RUN_UP;
  endfunction

  // Symbol n-1 must be complete, so that no FFT word of the run-up waits for a read.
  function automatic bit overrun_ready(int p, int n, int trigger);
    longint other;
    other = (trigger == DEC) ? cpe_taken[p][n] : dec_first[p][n];
    return open_index == p && estimate_done[p] >= 0 && fft_first[p][n] >= 0 && other >= 0 &&
           (n < 2 || report_cycle[p][n - 1] >= 0) && waiting_at_hold(trigger) && waiting_at_hold(FFT) &&
           ready_now[trigger] && ready_now[FFT];
  endfunction

  task automatic coordinate_overrun();
    int p;
    int n;
    int trigger;
    if (overrun_step < 0 || overrun_step >= OVERRUN_STEPS)
      return;
    p = overrun_packet[overrun_step];
    n = overrun_symbol[overrun_step];
    trigger = overrun_trigger[overrun_step];
    case (overrun_phase)
      // FFT released, RUN_UP words before symbol n+2
      0: begin
        if (overrun_ready(p, n, trigger)) begin
          if (overrun_step + 1 < OVERRUN_STEPS && overrun_packet[overrun_step + 1] == p)
            hold_at[FFT] = overrun_fft_hold(overrun_step + 1);
          else
            hold_at[FFT] = -1;
          overrun_countdown = RUN_UP - 1;
          overrun_phase = 1;
        end
      end
      // start condition released to transfer at edge c
      1: begin
        overrun_countdown--;
        if (overrun_countdown == 0) begin
          hold_at[trigger] = -1;
          overrun_release[overrun_step] = cycle + 1;
          overrun_phase = 2;
        end
      end
      2: overrun_phase = 3;
      default: begin
        // ready_now[FFT] is now fft_ready at edge c+2, where tone 1 of symbol
        // n+2 would complete the buffer word over tones 0 and 1 of symbol n.
        if (fft_first[p][n + 2] == overrun_release[overrun_step] + 1 && ready_now[FFT])
          fail($sformatf("fft_ready is high for tone 1 of packet %0d symbol %0d, which overwrites unread tones 0 and 1 of symbol %0d, started at %0d",
                         p, n + 2, n, overrun_release[overrun_step]));
        overrun_step++;
        overrun_phase = 0;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // FFT refusals

  // Apart from a waiting start mark and a full symbol table, fft_ready may fall
  // only for a word that overwrites an unread word of a started symbol, or for the
  // word before it. A symbol's words count as read once its report is in, which is
  // late but never early.
  function automatic bit reported_through(int p, int last);
    for (int q = 0; q <= p; q++)
      for (int n = 0; n < symbol_slots; n++)
        if ((q < p || n <= last) && fft_first[q][n] >= 0 && report_cycle[q][n] < 0 && !drop_seen[q][n])
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_fft_refusal();
    int p;
    int w;
    int n;
    if (!fft_valid || ready_now[FFT] || !rst_n || compute_in_reset || stray_left[FFT] > 0)
      return;
    if (stream_state[FFT] != ACTIVE || !job_active[FFT])
      return;
    p = stream_packet[FFT];
    w = word[FFT];
    if (current_job[FFT].plan != packet_plan[p] || w != stream_index[FFT] ||
        w + 1 >= stream_words(FFT, packet_plan[p]))
      return;
    n = w / TONES;
    if (reported_through(p, (w + 1) / TONES - 2))
      fail($sformatf("fft_ready is low at edge %0d for tone %0d of packet %0d symbol %0d (started at %0d), although every symbol that the next two words can overwrite has been reported",
                     cycle + 1, w % TONES, p, n, symbol_start[p][n]));
  endtask

  always @(negedge clk) begin
    if (reset_request > 0 && rst_n) begin
      rst_n = 1'b0;
      reset_low = reset_request;
      reset_request = 0;
    end else if (!rst_n && reset_low > 0) begin
      reset_low--;
      if (reset_low == 0)
        rst_n = 1'b1;
    end
    ready_now[FFT] = fft_ready;
    ready_now[EST] = est_ready;
    ready_now[DEC] = dec_ready;
    ready_now[CPE] = cpe_ready;
    check_compute_outputs();
    monitor_report();
    coordinate();
    coordinate_close();
    coordinate_overrun();
    for (int s = 0; s < stream_count; s++)
      drive_stream(s);
    check_fft_refusal();
  end

  task automatic compute_reset(int low_cycles);
    reset_request = low_cycles;
    while (!compute_in_reset)
      @(posedge clk);
  endtask

  task automatic wait_compute_exit();
    while (compute_in_reset)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Register master on cfg_clk

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int id;
  } access_t;

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_WAIT = 1;
  localparam int MASTER_RELEASE = 2;

  access_t access_queue [$];
  int access_next_id = 0;
  logic [31:0] access_result [int];
  bit access_complete [int];
  logic [31:0] access_expected [int];
  string access_label [int];
  access_t master_access;
  int master_state = MASTER_IDLE;
  longint master_present_cycle = 0;
  bit master_across_reset = 1'b0;
  int cfg_reset_request = 0;
  int cfg_reset_low = 4;
  int cfg_reset_mode = 0;
  access_t cfg_reset_access;
  bit cfg_in_reset = 1'b1;
  bit cfg_armed = 1'b0;
  bit cfg_first_cycle = 1'b0;
  int cfg_rise_edges = 0;
  longint cfg_exit_cycle = -1;
  bit ack_previous = 1'b0;
  int unsigned bus_noise = 32'h2545_f491;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      if (!cfg_in_reset || !cfg_armed)
        config_belief = CONFIG_DEFAULT;
      cfg_in_reset = 1'b1;
      cfg_armed = 1'b1;
      cfg_rise_edges = 0;
      if (master_state == MASTER_WAIT)
        master_across_reset = 1'b1;
    end else if (cfg_in_reset && cfg_armed) begin
      cfg_rise_edges++;
      if (cfg_rise_edges == 2) begin
        cfg_in_reset = 1'b0;
        cfg_first_cycle = 1'b1;
        cfg_exit_cycle = cfg_cycle;
      end
    end
  end

  task automatic master_present(access_t access);
    master_access = access;
    reg_req = 1'b1;
    reg_we = access.write;
    reg_addr = access.address;
    reg_wdata = access.data;
    master_state = MASTER_WAIT;
    master_present_cycle = cfg_cycle;
    master_across_reset = 1'b0;
  endtask

  task automatic master_complete();
    int id;
    id = master_access.id;
    access_result[id] = reg_rdata;
    access_complete[id] = 1'b1;
    if (access_expected.exists(id) && reg_rdata !== access_expected[id])
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", access_label[id],
                     master_access.address, reg_rdata, access_expected[id]));
    last_progress = cycle;
  endtask

  // The block performs an access at the first edge with reg_req high and reg_ack
  // low, so an access offered in cycle k is acknowledged in cycle k+1, and one
  // held across a configuration reset in the cycle after the first edge out of it.
  always @(negedge cfg_clk) begin
    if (cfg_reset_request > 0 && cfg_rst_n && master_state == MASTER_IDLE) begin
      cfg_rst_n = 1'b0;
      cfg_reset_low = cfg_reset_request;
      cfg_reset_request = 0;
      if (cfg_reset_mode == 1)
        master_present(cfg_reset_access);
    end else if (!cfg_rst_n && cfg_reset_low > 0) begin
      cfg_reset_low--;
      if (cfg_reset_low == 0)
        cfg_rst_n = 1'b1;
    end

    if (cfg_armed) begin
      if ($isunknown(reg_ack))
        fail("unknown value on reg_ack");
      if (cfg_in_reset && reg_ack)
        fail("reg_ack is high during the configuration reset");
      if (reg_ack && ack_previous)
        fail("reg_ack is high for two cycles");
      if (reg_ack && !reg_req)
        fail("reg_ack without a request");
    end

    if (cfg_first_cycle) begin
      cfg_first_cycle = 1'b0;
      if (cfg_reset_mode == 2 && master_state == MASTER_IDLE)
        master_present(cfg_reset_access);
      cfg_reset_mode = 0;
    end

    case (master_state)
      MASTER_IDLE: begin
        if (access_queue.size() > 0)
          master_present(access_queue.pop_front());
      end
      MASTER_WAIT: begin
        if (reg_ack) begin
          if (master_across_reset && cfg_cycle != cfg_exit_cycle + 1)
            fail($sformatf("access held across the configuration reset acknowledged %0d cycles after it",
                           cfg_cycle - cfg_exit_cycle));
          else if (!master_across_reset && cfg_cycle != master_present_cycle + 1)
            fail("reg_ack late");
          master_complete();
          master_state = MASTER_RELEASE;
        end else if (!cfg_in_reset && !master_across_reset && cfg_cycle > master_present_cycle) begin
          fail($sformatf("no reg_ack for the access to 0x%02h", master_access.address));
        end else if (master_across_reset && !cfg_in_reset && cfg_cycle > cfg_exit_cycle + 1) begin
          fail($sformatf("no reg_ack after the configuration reset for the access to 0x%02h",
                         master_access.address));
        end
      end
      default: begin
        if (access_queue.size() > 0) begin
          master_present(access_queue.pop_front());
        end else begin
          reg_req = 1'b0;
          master_state = MASTER_IDLE;
        end
      end
    endcase

    // Between accesses the other bus signals carry noise, often a write to
    // CONFIG or SCRATCH, which the block must ignore while reg_req is low.
    if (master_state == MASTER_IDLE) begin
      bus_noise = xorshift(bus_noise);
      reg_we = bus_noise[0];
      case (bus_noise[2:1])
        2'd0: reg_addr = REG_CONFIG;
        2'd1: reg_addr = REG_SCRATCH;
        default: reg_addr = bus_noise[15:8];
      endcase
      reg_wdata = xorshift(bus_noise ^ 32'h5a5a_5a5a);
    end
    ack_previous = reg_ack;
  end

  task automatic post_access(bit write, logic [7:0] address, logic [31:0] data);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.id = access_next_id;
    access_next_id++;
    access_queue.push_back(access);
  endtask

  // a read whose value the master checks when it arrives
  task automatic post_expect(logic [7:0] address, logic [31:0] expected, string label);
    access_expected[access_next_id] = expected;
    access_label[access_next_id] = label;
    post_access(1'b0, address, '0);
  endtask

  task automatic wait_access(int id, output logic [31:0] result);
    while (!access_complete.exists(id))
      @(posedge cfg_clk);
    result = access_result[id];
  endtask

  task automatic wait_registers();
    while (master_state != MASTER_IDLE || access_queue.size() > 0)
      @(posedge cfg_clk);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] result);
    int id;
    id = access_next_id;
    post_access(1'b0, address, '0);
    wait_access(id, result);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    post_access(1'b1, address, data);
    wait_registers();
    if (address == REG_CONFIG)
      config_belief = data;
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string label);
    post_expect(address, expected, label);
    wait_registers();
  endtask

  // Mode 1 holds the access across the reset, mode 2 offers it in the first
  // cycle after the reset.
  task automatic config_reset(int low_cycles, int mode, bit write, logic [7:0] address,
                              logic [31:0] data, output logic [31:0] result);
    wait_registers();
    cfg_reset_access.write = write;
    cfg_reset_access.address = address;
    cfg_reset_access.data = data;
    cfg_reset_access.id = access_next_id;
    access_next_id++;
    cfg_reset_mode = mode;
    cfg_reset_request = low_cycles;
    while (cfg_rst_n)
      @(posedge cfg_clk);
    result = '0;
    if (mode != 0) begin
      wait_access(cfg_reset_access.id, result);
    end else begin
      // cfg_in_reset may be set only after this process resumes at the same edge
      while (!cfg_in_reset)
        @(posedge cfg_clk);
      while (cfg_in_reset)
        @(posedge cfg_clk);
    end
    if (write && address == REG_CONFIG)
      config_belief = data;
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Run helpers

  task automatic first_config(int plan);
    if (config_of(plan, 0) != config_belief)
      reg_write(REG_CONFIG, config_of(plan, 0));
  endtask

  // With no packet open, every mark that comes before est_sop is dropped, so
  // the data streams start once est_sop is taken. Later packets send their
  // marks early, and they wait at the inputs.
  task automatic send_packet(int plan, int estimate_gate_kind = GATE_NONE, int estimate_gate_value = 0);
    int data_gate;
    data_gate = (open_index < 0) ? GATE_OPENED : GATE_NONE;
    push_job(EST, plan, 0, -1, estimate_gate_kind, estimate_gate_value);
    push_job(FFT, plan, 0, -1, data_gate, 1);
    push_job(DEC, plan, 0, -1, data_gate, 1);
    push_job(CPE, plan, 0, -1, data_gate, 1);
  endtask

  task automatic wait_words(int s, int done, int count);
    while (jobs_done[s] < done || (jobs_done[s] == done && (!job_active[s] || word[s] < count)))
      @(posedge clk);
  endtask

  task automatic wait_reports(int count);
    while (reports_received < count)
      @(posedge clk);
  endtask

  function automatic bit symbol_open(int p, int n);
    return fft_first[p][n] >= 0 && report_cycle[p][n] < 0 && !drop_seen[p][n] && !scenario_drop[p][n];
  endfunction

  function automatic bit all_reported();
    for (int p = 0; p <= open_index; p++)
      for (int n = 0; n < symbol_slots; n++)
        if (symbol_open(p, n))
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit senders_idle();
    for (int s = 0; s < stream_count; s++)
      if (job_active[s] || jobs[s].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    longint since;
    while (!senders_idle() && !failed)
      @(posedge clk);
    since = cycle;
    while ((!all_reported() || report_count != 0) && !failed) begin
      @(posedge clk);
      if (cycle - since > 30000) begin
        for (int p = 0; p <= open_index; p++)
          for (int n = 0; n < symbol_slots; n++)
            if (symbol_open(p, n))
              $display("  packet %0d symbol %0d has no report (%s at the ports)", p, n, fate_name(fate(p, n)));
        fail("reports missing at the end of the run");
      end
    end
    for (int p = 0; p <= open_index; p++)
      for (int n = 0; n < symbol_slots; n++)
        if (scenario_drop[p][n] && fft_first[p][n] >= 0 && !drop_seen[p][n]) begin
          drop_seen[p][n] = 1'b1;
          dropped_count++;
        end
  endtask

  // DROPPED and CLOSED against what the ports showed since the last compute reset
  task automatic check_status();
    int late_count;
    int timeout_count;
    late_count = 0;
    timeout_count = 0;
    for (int p = 0; p <= open_index; p++)
      for (int n = 0; n < symbol_slots; n++)
        if (fft_first[p][n] >= 0) begin
          if (fate(p, n) == LATE)
            late_count++;
          if (fate(p, n) == TIMED_OUT)
            timeout_count++;
        end
    wait_cfg_cycles(STATUS_DELAY);
    post_expect(REG_DROPPED, dropped_count, "DROPPED");
    post_expect(REG_CLOSED, {timeout_count[15:0], late_count[15:0]}, "CLOSED");
    wait_registers();
  endtask

  task automatic check_interval(output logic [31:0] value);
    reg_read(REG_ISSUE_INTERVAL, value);
    if (value < 1024 * tone_cycles || value >= 1024 * tone_cycles + 64)
      fail($sformatf("ISSUE_INTERVAL %0d is outside %0d to %0d", value, 1024 * tone_cycles,
                     1024 * tone_cycles + 63));
  endtask

  logic [31:0] measured_span = '0;
  logic [31:0] steady_interval = '0;

  // span and interval after every symbol of the packet
  task automatic follow_symbols(int plan, bit scratch_writes);
    logic [31:0] interval;
    for (int n = 0; n < plan_length[plan]; n++) begin
      wait_reports(n + 1);
      wait_cfg_cycles(STATUS_DELAY);
      reg_read(REG_ISSUE_SPAN, measured_span);
      if (measured_span != 1023 * tone_cycles)
        fail($sformatf("ISSUE_SPAN after symbol %0d is %0d, expected %0d", n, measured_span, 1023 * tone_cycles));
      check_interval(interval);
      if (n == plan_length[plan] - 2)
        steady_interval = interval;
      if (scratch_writes) begin
        post_access(1'b1, REG_SCRATCH, n);
        post_expect(REG_SCRATCH, n, "SCRATCH during traffic");
        wait_registers();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  logic [7:0] protected_addresses [12] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h0f, 8'h10,
                                           8'h40, 8'h80, 8'hff};
  int last_plan = -1;
  longint timeout_start = -1;
  longint timeout_rise = -1;
  longint standby_start = -1;
  longint standby_rise = -1;

  task automatic run_single(int index, bit follow);
    last_plan = plan_packet(index, 0, case_length[index]);
    require_cancelled = 1'b1;
    first_config(last_plan);
    send_packet(last_plan);
    if (follow)
      follow_symbols(last_plan, 1'b0);
  endtask

  task automatic run_stalls();
    int first;
    int second;
    first = plan_packet(WORKLOAD, 0, case_length[WORKLOAD]);
    second = plan_packet(PACKET_B, 0, case_length[PACKET_B]);
    require_cancelled = 1'b1;
    for (int s = 0; s < stream_count; s++)
      stall_percent[s] = 25 + next_random() % 20;
    report_stall_percent = 30 + next_random() % 30;
    first_config(first);
    send_packet(first);
    send_packet(second, GATE_FFT_DONE, 1);
  endtask

  task automatic run_deadline();
    int plan;
    plan = plan_packet(WORKLOAD, 0, 5);
    scenario_fate[0][0] = CANCELLED;
    scenario_fate[0][1] = LATE;
    scenario_fate[0][2] = LATE;
    scenario_fate[0][3] = CANCELLED;
    scenario_fate[0][4] = CANCELLED;
    hold_at[DEC] = 0;
    hold_at[FFT] = 2 * TONES;
    deadline_step = 0;
    first_config(plan);
    send_packet(plan);
    wait_reports(plan_length[plan]);

    // A long packet whose phases are held back until the FFT has sent every
    // symbol. The decoder stalls on the first words of each symbol until that
    // symbol is late, and every phase of a late symbol arrives after it was
    // declared late. Only the last two symbols start, and the symbol numbers
    // pass 15.
    plan = plan_packet(WORKLOAD, 0, LONG_SYMBOLS);
    for (int n = 0; n < LONG_SYMBOLS; n++)
      scenario_fate[1][n] = (n < LONG_SYMBOLS - 2) ? LATE : CANCELLED;
    push_job(EST, plan);
    push_job(FFT, plan);
    push_job(DEC, plan);
    push_job(CPE, plan, 0, -1, GATE_FFT_DONE, 2);
    wait_reports(5 + LONG_SYMBOLS);

    // Symbol 1 has its first FFT and decoded words but no phase when the phase of
    // the late symbol 0 arrives. That phase must not start symbol 1, which becomes
    // late at symbol 3's first word.
    plan = plan_packet(WORKLOAD, 1, 4);
    scenario_fate[2][0] = LATE;
    scenario_fate[2][1] = LATE;
    scenario_fate[2][2] = CANCELLED;
    scenario_fate[2][3] = CANCELLED;
    hold_at[FFT] = 3 * TONES;
    hold_at[DEC] = TONES + 2;
    hold_at[CPE] = 0;
    send_packet(plan);
    while (!(waiting_at_hold(FFT) && waiting_at_hold(DEC) && dec_first[2][1] >= 0) && !failed)
      @(posedge clk);
    hold_at[CPE] = 1;
    while (cpe_taken[2][0] < 0 && !failed)
      @(posedge clk);
    repeat (8) @(posedge clk);
    hold_at[FFT] = -1;
    while (fft_first[2][3] < 0 && !failed)
      @(posedge clk);
    repeat (8) @(posedge clk);
    hold_at[CPE] = -1;
    hold_at[DEC] = -1;
  endtask

  task automatic check_deadline();
    if (deadline_step != 3) begin
      fail($sformatf("the deadline cases stopped at step %0d", deadline_step));
      return;
    end
    $display("deadline: symbol 0 started at %0d, symbol 2 offered at %0d and taken at %0d", symbol_start[0][0],
             deadline_offer[0], fft_first[0][2]);
    $display("deadline: symbol 3 taken at %0d, symbol 1 started at %0d", fft_first[0][3], symbol_start[0][1]);
    $display("deadline: symbol 4 taken at %0d, symbol 2 started at %0d", fft_first[0][4], symbol_start[0][2]);
    if (symbol_start[0][0] + 1 != deadline_offer[0])
      fail("scenario: symbol 0 did not start one cycle before symbol 2 was offered");
    if (symbol_start[0][1] != fft_first[0][3] + 1)
      fail("scenario: symbol 1 did not start one cycle after symbol 3's first word");
    if (symbol_start[0][2] != fft_first[0][4])
      fail("scenario: symbol 2 did not start in the cycle of symbol 4's first word");
    if (report_start[0][0] <= fft_first[0][3])
      fail("scenario: the report of symbol 0 left before symbol 1 became late");
    $display("deadline: long packet, symbol 0 got its first decoded word at %0d and became late at %0d",
             dec_first[1][0], fft_first[1][2]);
    if (dec_first[1][0] < 0 || dec_first[1][0] >= fft_first[1][2])
      fail("scenario: no decoded word of the long packet's symbol 0 was queued before it became late");
    if (report_cycle[1][LONG_SYMBOLS - 1] < 0)
      fail("scenario: the long packet's last symbol was not reported");
    $display("deadline: packet 2, symbol 0 late at %0d, its phase at %0d, symbol 1 late at %0d",
             fft_first[2][2], cpe_taken[2][0], fft_first[2][3]);
    if (!(fft_first[2][2] < cpe_taken[2][0] && dec_first[2][1] < cpe_taken[2][0] &&
          cpe_taken[2][0] < fft_first[2][3] && fft_first[2][3] < cpe_taken[2][1]))
      fail("scenario: the phase of packet 2 symbol 0 did not arrive between the two deadlines");
  endtask

  // Symbol 0 of each packet is late, its decoded words and phase following
  // symbol 2's first FFT word. Symbols 1 and 2 then start, by the decoded word
  // or by the phase, one edge before the first FFT word of symbol n+2.
  task automatic overrun_packet_run(int plan, int p, int decoded_hold, int phase_hold);
    for (int n = 0; n < plan_length[plan]; n++)
      scenario_fate[p][n] = (n == 0) ? LATE : CANCELLED;
    hold_at[DEC] = 0;
    hold_at[CPE] = 0;
    hold_at[FFT] = overrun_fft_hold(2 * p);
    send_packet(plan);
    while (!(open_index == p && fft_first[p][2] >= 0) && !failed)
      @(posedge clk);
    hold_at[DEC] = decoded_hold;
    hold_at[CPE] = phase_hold;
    wait_reports(reports_received + plan_length[plan]);
  endtask

  task automatic run_overrun_start();
    int first;
    int second;
    first = plan_packet(WORKLOAD, 0, 5);
    second = plan_packet(PACKET_B, 0, 5);
    first_config(first);
    overrun_step = 0;
    overrun_packet_run(first, 0, TONES, 2);
    overrun_packet_run(second, 1, 2 * TONES, 1);
  endtask

  task automatic check_overrun_start();
    int p;
    int n;
    int plan;
    longint start;
    longint trigger_at;
    longint other_at;
    string condition;
    if (overrun_step != OVERRUN_STEPS) begin
      fail($sformatf("the overrun cases stopped at step %0d", overrun_step));
      return;
    end
    for (int step = 0; step < OVERRUN_STEPS; step++) begin
      p = overrun_packet[step];
      n = overrun_symbol[step];
      plan = packet_plan[p];
      start = symbol_start[p][n];
      trigger_at = (overrun_trigger[step] == DEC) ? dec_first[p][n] : cpe_taken[p][n];
      other_at = (overrun_trigger[step] == DEC) ? cpe_taken[p][n] : dec_first[p][n];
      condition = (overrun_trigger[step] == DEC) ? "first decoded word" : "phase";
      $display("overrun_start: packet %0d symbol %0d started at %0d by its %s, symbol %0d offered at %0d and taken at %0d",
               p, n, start, condition, n + 2, fft_offered[plan][n + 2], fft_first[p][n + 2]);
      if (start != overrun_release[step] || trigger_at != start || other_at >= start)
        fail($sformatf("scenario: packet %0d symbol %0d did not start at the release of its %s", p, n, condition));
      if (fft_offered[plan][n + 2] != start + 1)
        fail($sformatf("scenario: packet %0d symbol %0d's first FFT word was not offered in the cycle after symbol %0d started",
                       p, n + 2, n));
    end
  endtask

  // Each symbol's first FFT word is its last start condition, and the FFT then
  // offers a word in every cycle. Symbol 2 is held back until symbol 0, whose
  // words it overwrites, has been reported.
  int own_plan = -1;

  task automatic run_own_start();
    own_plan = plan_packet(WORKLOAD, 0, 3);
    for (int n = 0; n < plan_length[own_plan]; n++)
      scenario_fate[0][n] = CANCELLED;
    for (int s = 0; s < stream_count; s++)
      hold_at[s] = -1;
    hold_at[FFT] = 0;
    first_config(own_plan);
    send_packet(own_plan);
    for (int n = 0; n < plan_length[own_plan]; n++) begin
      while (!(waiting_at_hold(FFT) && estimate_done[0] >= 0 && dec_first[0][n] >= 0 && cpe_taken[0][n] >= 0 &&
               (n < 2 || report_cycle[0][n - 2] >= 0)) && !failed)
        @(posedge clk);
      hold_at[FFT] = (n + 1 < plan_length[own_plan]) ? (n + 1) * TONES : -1;
    end
  endtask

  task automatic check_own_start();
    longint start;
    if (failed)
      return;
    for (int n = 0; n < plan_length[own_plan]; n++) begin
      start = symbol_start[0][n];
      $display("own_start: symbol %0d offered at %0d and started at %0d, decoded word at %0d, phase at %0d",
               n, fft_offered[own_plan][n], start, dec_first[0][n], cpe_taken[0][n]);
      if (start < 0 || start != fft_first[0][n] || start != fft_offered[own_plan][n] || dec_first[0][n] >= start ||
          cpe_taken[0][n] >= start || estimate_done[0] >= start)
        fail($sformatf("scenario: symbol %0d was not started by its first FFT word, taken when first offered", n));
      if (n >= 2 && (report_cycle[0][n - 2] < 0 || report_cycle[0][n - 2] >= start))
        fail($sformatf("scenario: symbol %0d started before the report of symbol %0d", n, n - 2));
    end
  endtask

  int close_packets [3];

  task automatic run_abandon();
    int first;
    int second;
    int marked;
    first = plan_packet(WORKLOAD, 0, 4);
    second = plan_packet(PACKET_B, 0, case_length[PACKET_B]);
    scenario_fate[0][0] = CANCELLED;
    scenario_fate[0][1] = CANCELLED;
    scenario_fate[0][2] = CLOSED;
    scenario_fate[0][3] = CLOSED;
    for (int n = 0; n < plan_length[second]; n++)
      scenario_fate[1][n] = CANCELLED;
    first_config(first);
    push_job(EST, first);
    push_job(EST, second, 0, -1, GATE_FFT_DONE, 1);
    push_job(FFT, first, 0, -1, GATE_OPENED, 1);
    push_job(FFT, second);

    // Symbol 2 gets its first decoded words but no phase, so those words are
    // still queued when est_sop closes it. The phases of symbols 2 and 3 follow
    // the est_sop without a mark and must be dropped.
    push_job(DEC, first, 0, 2 * TONES + 3, GATE_OPENED, 1);
    push_job(DEC, second);
    push_job(CPE, first, 0, 2, GATE_OPENED, 1);
    push_job(CPE, first, 2, -1, GATE_OPENED, 2);
    push_job(CPE, second);
    wait_reports(4 + plan_length[second]);

    // Packets 2 and 3 are cut at symbol 1, whose phase is the last of its four
    // words, by an est_sop in the cycle of that phase and in the cycle after it.
    // Packet 4 must then run clean.
    close_packets[0] = plan_packet(PACKET_B, 0, 2);
    close_packets[1] = plan_packet(WORKLOAD, 1, 2);
    close_packets[2] = plan_packet(PACKET_B, 2, 2);
    for (int p = 2; p < 5; p++)
      for (int n = 0; n < 2; n++)
        scenario_fate[p][n] = (p < 4 && n == 1) ? CLOSED : CANCELLED;
    hold_at[CPE] = 1;
    send_packet(close_packets[0]);
    while (!(job_active[EST] && current_job[EST].plan == close_packets[0] && word[EST] > 0) && !failed)
      @(posedge clk);
    hold_at[EST] = 0;
    send_packet(close_packets[1]);
    send_packet(close_packets[2]);
    close_step = 0;

    // Packet 5's decoded and phase marks reach idle inputs, with empty queues,
    // well before its est_sop, and each must hold its stream until then.
    drain();
    marked = plan_packet(PACKET_B, 0, 2);
    for (int n = 0; n < 2; n++)
      scenario_fate[5][n] = CANCELLED;
    first_config(marked);
    repeat (200) @(posedge clk);
    push_job(DEC, marked);
    push_job(CPE, marked);
    repeat (200) @(posedge clk);
    push_job(EST, marked);
    push_job(FFT, marked);
  endtask

  task automatic check_abandon();
    if (dec_first[0][2] < 0 || dec_first[0][2] >= estimate_open[1])
      fail("scenario: no decoded word of packet 0 symbol 2 was taken before the next est_sop");
    if (close_step != 2) begin
      fail($sformatf("the closing cases stopped at step %0d", close_step));
      return;
    end
    // A phase without a mark in the cycle of est_sop is dropped with its packet.
    $display("abandon: packet 2 symbol 1 phase offered at %0d, est_sop taken at %0d", close_offer[0], closed_at[2]);
    $display("abandon: packet 3 symbol 1 started at %0d, est_sop taken at %0d", symbol_start[3][1], closed_at[3]);
    if (closed_at[2] != close_offer[0] || symbol_start[2][1] >= 0)
      fail("scenario: packet 2 symbol 1's phase and the next est_sop did not transfer together");
    if (symbol_start[3][1] != close_offer[1] || closed_at[3] != symbol_start[3][1] + 1)
      fail("scenario: packet 3 symbol 1 did not start one cycle before the next est_sop");
    $display("abandon: packet 5 decoded mark at %0d, phase mark at %0d, est_sop taken at %0d", dec_first[5][0],
             cpe_taken[5][0], estimate_open[5]);
    if (dec_first[5][0] < 0 || cpe_taken[5][0] < 0 || dec_first[5][0] >= estimate_open[5] ||
        cpe_taken[5][0] >= estimate_open[5])
      fail("scenario: the decoded and phase marks of packet 5 did not wait for its est_sop");
  endtask

  task automatic run_reset_compute();
    int cut;
    int good;
    int early;
    cut = plan_packet(WORKLOAD, 0, 4);
    good = plan_packet(PACKET_B, 0, 2);

    // words and marks ahead of the first est_sop, which are all taken and dropped
    early = plan_packet(PACKET_B, 2, 2);
    push_job(FFT, early, 0, TONES + 40);
    push_job(DEC, early, 0, TONES + 40);
    push_job(CPE, early);
    while ((jobs_done[FFT] < 1 || jobs_done[DEC] < 1 || jobs_done[CPE] < 1) && !failed)
      @(posedge clk);
    if (cycle > compute_exit_cycle + 2 * TONES + 200)
      fail("scenario: the words ahead of the first est_sop were not taken at once");

    first_config(cut);
    send_packet(cut);

    // reset in the data of symbol 1, the streams going on with the cut packet
    wait_words(FFT, 1, TONES + 300);
    compute_reset(3);
    push_job(EST, good);
    push_job(FFT, good);
    push_job(DEC, good);
    push_job(CPE, good);
    wait_compute_exit();
    repeat (2) @(posedge clk);
    if (estimate_open[0] != compute_exit_cycle + 1)
      fail("est_sop offered in the first cycle after the compute reset was not taken then");

    // reset at estimate 500, the data streams finishing the cut packet first
    while (!(job_active[EST] && current_job[EST].plan == good && word[EST] >= 500))
      @(posedge clk);
    compute_reset(4);
    for (int s = 0; s < stream_count; s++) begin
      jobs[s].delete();
      if (s == EST || current_job[s].plan != cut)
        abort_stream(s);
    end
    push_job(EST, good);
    push_job(FFT, good, 0, -1, GATE_OPENED, 1);
    push_job(DEC, good, 0, -1, GATE_OPENED, 1);
    push_job(CPE, good, 0, -1, GATE_OPENED, 1);
    wait_compute_exit();
    repeat (2) @(posedge clk);
    if (estimate_open[0] != compute_exit_cycle + 1)
      fail("est_sop offered in the first cycle after the second compute reset was not taken then");
    for (int n = 0; n < plan_length[good]; n++)
      scenario_fate[0][n] = CANCELLED;
  endtask

  task automatic run_reset_config();
    int plan;
    logic [31:0] value;
    plan = plan_packet(CONFIG_CASE, 1, 2);
    require_cancelled = 1'b1;
    if (config_of(plan, 0) == CONFIG_DEFAULT || config_of(plan, 1) == CONFIG_DEFAULT)
      fail("config case symbols 1 and 2 use the default configuration");
    reg_write(REG_SCRATCH, 32'h1111_1111);
    first_config(plan);
    send_packet(plan);

    // first reset while symbol 0 is in process, a write held across it
    wait_words(DEC, 0, 300);
    config_reset(3, 1, 1'b1, REG_SCRATCH, 32'h2222_2222, value);
    post_expect(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after the configuration reset");
    post_expect(REG_SCRATCH, 32'h2222_2222, "SCRATCH written across the configuration reset");
    post_expect(REG_DROPPED, 0, "DROPPED after the configuration reset");
    post_expect(REG_CLOSED, 0, "CLOSED after the configuration reset");
    post_expect(REG_ISSUE_SPAN, 0, "ISSUE_SPAN before the first symbol completes");
    wait_registers();

    // second reset while symbol 1 is in process, a read in the first cycle after it
    wait_words(DEC, 0, TONES + 300);
    config_reset(3, 2, 1'b0, REG_CONFIG, '0, value);
    if (value !== CONFIG_DEFAULT)
      fail($sformatf("CONFIG read in the first cycle after the configuration reset gives %08h", value));
    reg_read(REG_ISSUE_SPAN, value);
    if (value != 0 && value != 1023 * tone_cycles)
      fail($sformatf("ISSUE_SPAN just after the configuration reset reads %0d", value));
    post_expect(REG_SCRATCH, 0, "SCRATCH after the configuration reset");
    wait_registers();
    wait_cfg_cycles(STATUS_DELAY);
    post_expect(REG_ISSUE_SPAN, 1023 * tone_cycles, "ISSUE_SPAN refreshed after the configuration reset");
    wait_registers();
  endtask

  // Writes discarded by a configuration reset
  // Every write offset is run in three experiments, each from a reset of its own so
  // that the crossing's handshake restarts in the same phase, then the write and the
  // reset under test. The symbol of the first experiment starts during that reset,
  // which begins three cycles after the write. In the other two the reset begins at
  // the edge after the write, and the symbol starts just after the reset or once the
  // default has had time to cross.

  localparam int DISCARD_OFFSETS = 7;
  localparam int DISCARD_KINDS = 3;
  localparam int DISCARD_DURING = 0;
  localparam int DISCARD_AFTER = 1;
  localparam int DISCARD_LATE = 2;
  localparam int DEFAULT_DELAY = 40;

  // The crossing loads CONFIG once a handshake. A handshake was measured at 6 cycles
  // of cfg_clk, which we take as the least spacing of two loads.
  localparam int HANDSHAKE_CYCLES = 6;

  // edges relative to the end of the experiment's own reset
  int discard_write_at [DISCARD_KINDS][DISCARD_OFFSETS];
  int discard_reset_at [DISCARD_KINDS][DISCARD_OFFSETS];
  bit discard_seen [DISCARD_KINDS][DISCARD_OFFSETS];
  string discard_names [DISCARD_KINDS] = '{"during the reset", "just after the reset", "late after the reset"};

  function automatic logic [31:0] discard_value(int offset);
    logic [4:0] bin_shift;
    logic [3:0] lane_shift;
    bin_shift = 5'(16 + offset);
    lane_shift = 4'(offset % 4);
    return {19'd0, bin_shift, 4'd0, lane_shift};
  endfunction

  function automatic logic [8:0] config_field(logic [31:0] value);
    return {value[12:8], value[3:0]};
  endfunction

  task automatic discard_symbol(int p, int n, int offset, int kind);
    logic [31:0] value;
    longint own_exit;
    while (!(ready_now[EST] && waiting_at_hold(DEC) && estimate_done[p] >= 0 && fft_first[p][n] >= 0 &&
             cpe_taken[p][n] >= 0) && !failed)
      @(posedge clk);

    // a reset of its own, then the write
    config_reset(3, 0, 1'b0, '0, '0, value);
    own_exit = cfg_exit_cycle;
    wait_cfg_cycles(offset);
    post_access(1'b1, REG_CONFIG, discard_value(offset));

    // the reset under test, three cycles after the write or in its acknowledge cycle
    if (kind == DISCARD_DURING) begin
      wait_registers();
      cfg_reset_request = 3;
      while (cfg_rst_n)
        @(posedge cfg_clk);
      hold_at[DEC] = (n + 1) * TONES;
    end else begin
      do
        @(negedge cfg_clk);
      while (!reg_ack && !failed);
      cfg_rst_n = 1'b0;
      repeat (3) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
    while (!cfg_in_reset)
      @(posedge cfg_clk);
    while (cfg_in_reset)
      @(posedge cfg_clk);

    // The write is done at the edge after the master presents it, and with the pin
    // low for three cycles the reset begins four edges before cfg_in_reset clears.
    discard_write_at[kind][offset] = int'(master_present_cycle + 1 - own_exit);
    discard_reset_at[kind][offset] = int'(cfg_exit_cycle - 4 - own_exit);
    if (kind != DISCARD_DURING && discard_reset_at[kind][offset] != discard_write_at[kind][offset] + 1)
      fail($sformatf("bench: the reset began %0d edges after the write",
                     discard_reset_at[kind][offset] - discard_write_at[kind][offset]));
    if (kind == DISCARD_DURING && symbol_start[p][n] < 0)
      fail($sformatf("scenario: symbol %0d did not start during the configuration reset", n));

    // The domain can leave reset one edge after cfg_in_reset clears, so the late
    // symbol waits one cycle more.
    if (kind == DISCARD_AFTER) begin
      wait_cfg_cycles(3);
      hold_at[DEC] = (n + 1) * TONES;
    end
    if (kind == DISCARD_LATE) begin
      wait_cfg_cycles(DEFAULT_DELAY + 1);
      hold_at[DEC] = (n + 1) * TONES;
    end

    // symbol n + 2's first FFT word waits until symbol n has started
    while (symbol_start[p][n] < 0 && !failed)
      @(posedge clk);
    hold_at[FFT] = (n + 2) * TONES;
    while (ready_now[EST] && !failed)
      @(posedge clk);
  endtask

  // Some load edges, no two closer than HANDSHAKE_CYCLES, must lie in every window in
  // which the write reached the compute domain, from just after the write to the
  // first edge of its reset. We try every set of edges up to the last reset.
  task automatic check_write_loads(string seen_list);
    int span;
    int last;
    int window;
    bit usable;
    span = 0;
    for (int kind = 0; kind < DISCARD_KINDS; kind++)
      for (int offset = 0; offset < DISCARD_OFFSETS; offset++)
        if (discard_reset_at[kind][offset] + 1 > span)
          span = discard_reset_at[kind][offset] + 1;
    if (span > 24) begin
      fail($sformatf("bench: a reset began %0d edges after its own reset", span - 1));
      return;
    end
    for (int loads = 0; loads < (1 << span); loads++) begin
      usable = 1'b1;
      last = -HANDSHAKE_CYCLES;
      for (int t = 0; t < span; t++) begin
        if (loads[t] && t - last < HANDSHAKE_CYCLES)
          usable = 1'b0;
        if (loads[t])
          last = t;
      end
      for (int kind = 0; kind < DISCARD_KINDS; kind++)
        for (int offset = 0; offset < DISCARD_OFFSETS; offset++) begin
          window = ((1 << (discard_reset_at[kind][offset] + 1)) - 1) & ~((1 << (discard_write_at[kind][offset] + 1)) - 1);
          if (discard_seen[kind][offset] && (loads & window) == 0)
            usable = 1'b0;
        end
      if (usable)
        return;
    end
    fail($sformatf("writes reached the compute domain that loads %0d or more cycles of cfg_clk apart cannot explain:%s",
                   HANDSHAKE_CYCLES, seen_list));
  endtask

  task automatic run_reset_discard();
    int plan;
    int p;
    int n;
    int seen_count [DISCARD_KINDS];
    string seen_list;
    logic [8:0] written;
    logic [8:0] taken;
    drain();
    auto_config = 1'b0;
    plan = plan_packet(WORKLOAD, 0, DISCARD_KINDS * DISCARD_OFFSETS);
    if (config_of(plan, 0) != CONFIG_DEFAULT)
      fail("workload symbols do not use the default configuration");
    hold_at[DEC] = 0;
    hold_at[FFT] = TONES;
    send_packet(plan);
    while (!(open_index >= 0 && packet_plan[open_index] == plan) && !failed)
      @(posedge clk);
    p = open_index;
    for (n = 0; n < plan_length[plan]; n++)
      config_open[p][n] = 1'b1;

    for (int offset = 0; offset < DISCARD_OFFSETS; offset++)
      for (int kind = 0; kind < DISCARD_KINDS; kind++)
        discard_symbol(p, DISCARD_KINDS * offset + kind, offset, kind);
    while (report_cycle[p][plan_length[plan] - 1] < 0 && !failed)
      @(posedge clk);

    // the write or the default until the default has crossed, and then the default
    seen_list = "";
    for (int kind = 0; kind < DISCARD_KINDS; kind++) begin
      seen_count[kind] = 0;
      for (int offset = 0; offset < DISCARD_OFFSETS; offset++) begin
        n = DISCARD_KINDS * offset + kind;
        written = config_field(discard_value(offset));
        taken = report_config[p][n];
        discard_seen[kind][offset] = taken == written;
        if (taken == written) begin
          seen_count[kind]++;
          seen_list = {seen_list, $sformatf(" offset %0d %s (edges %0d to %0d),", offset, discard_names[kind],
                                            discard_write_at[kind][offset], discard_reset_at[kind][offset])};
        end
        if (kind == DISCARD_LATE && taken != config_field(CONFIG_DEFAULT))
          fail($sformatf("write offset %0d: the symbol %0d cycles of cfg_clk after the configuration reset took %03h",
                         offset, DEFAULT_DELAY, taken));
        else if (taken != written && taken != config_field(CONFIG_DEFAULT))
          fail($sformatf("write offset %0d: the symbol %s took %03h", offset, discard_names[kind], taken));
      end
    end

    // a write reaches the compute domain only if the crossing loaded it by the reset
    check_write_loads(seen_list.substr(0, seen_list.len() - 2));
    $display("reset_config: %0d write offsets, the write reached symbols during the reset in %0d and just after it in %0d",
             DISCARD_OFFSETS, seen_count[DISCARD_DURING], seen_count[DISCARD_AFTER]);
  endtask

  localparam int RESET_COMPUTE = 0;
  localparam int RESET_CONFIG = 1;
  localparam int WRITE_IN_RESET = 2;

  task automatic parity_case(int index, int first, logic [31:0] writes [$], int reset_kind,
                             logic [31:0] expected);
    int plan;
    logic [31:0] value;
    plan = plan_packet(index, first, 1);
    if (config_of(plan, 0) != expected)
      fail($sformatf("case %s symbol %0d is not computed with %08h", case_names[index], first, expected));
    if (reset_kind != WRITE_IN_RESET) begin
      foreach (writes[i])
        post_access(1'b1, REG_CONFIG, writes[i]);
      wait_registers();
      wait_cfg_cycles(STATUS_DELAY);
    end
    case (reset_kind)
      RESET_CONFIG: config_reset(3, 0, 1'b0, '0, '0, value);
      RESET_COMPUTE: begin
        compute_reset(3);
        wait_compute_exit();
      end
      default: begin
        // The handshake must carry a write made while the compute domain is in
        // reset, with no later write to refresh it.
        compute_reset(120);
        foreach (writes[i])
          post_access(1'b1, REG_CONFIG, writes[i]);
        wait_registers();
        if (!compute_in_reset)
          fail("scenario: the compute reset ended before the configuration writes");
        wait_compute_exit();
      end
    endcase
    reg_expect(REG_CONFIG, expected, "CONFIG after the reset");
    config_belief = expected;
    send_packet(plan);
    wait_reports(reports_received + 1);
  endtask

  task automatic run_config_parity();
    logic [31:0] writes [$];
    require_cancelled = 1'b1;
    auto_config = 1'b0;
    writes = '{32'h0a02, 32'h0c04};
    parity_case(CONFIG_CASE, 2, writes, RESET_COMPUTE, 32'h0c04);
    writes = '{32'h0806, 32'h0a06, 32'h0a02};
    parity_case(CONFIG_CASE, 1, writes, RESET_COMPUTE, 32'h0a02);
    writes = '{32'h0c04, 32'h0806};
    parity_case(WORKLOAD, 0, writes, RESET_CONFIG, CONFIG_DEFAULT);
    writes = '{32'h0a02};
    parity_case(WORKLOAD, 3, writes, RESET_CONFIG, CONFIG_DEFAULT);
    if (open_index != 2)
      fail("the packets after the configuration resets were not numbered 1 and 2");
    writes = '{32'h0806};
    parity_case(CONFIG_CASE, 3, writes, WRITE_IN_RESET, 32'h0806);
    if (open_index != 0)
      fail("the packet after the last compute reset was not numbered 0");
  endtask

  task automatic run_backpressure();
    int plan;
    plan = plan_packet(WORKLOAD, 0, 6);
    for (int n = 0; n < plan_length[plan]; n++)
      scenario_fate[0][n] = CANCELLED;
    // The envelope unit holds symbol 0's bins and symbol 1's lag sums, so the
    // next three cancelled symbols find it busy and are dropped.
    scenario_drop[0][2] = 1'b1;
    scenario_drop[0][3] = 1'b1;
    scenario_drop[0][4] = 1'b1;
    report_hold = 1'b1;
    first_config(plan);
    send_packet(plan);
    wait_words(DEC, 0, 5 * TONES + 600);
    if (reports_received != 0)
      fail("a report was taken while rpt_ready was low");
    report_hold = 1'b0;
  endtask

  // Each part has a processed symbol 0 whose cancelled report waits for its bins
  // while est_sop marks close the symbols behind it, with rpt_ready high.

  localparam int QUEUE_REPORTS = 11;

  int queue_packets [2] = '{0, 3};

  task automatic run_report_queue();
    int processed;
    int unstarted;
    int closing;
    int short_plan;
    int base;

    // packet 0 with three symbols, packet 1 with two that never start
    processed = plan_packet(WORKLOAD, 0, 3);
    unstarted = plan_packet(PACKET_B, 0, 2);
    closing = plan_packet(WORKLOAD, 1, 1);
    scenario_fate[0][0] = CANCELLED;
    scenario_fate[0][1] = CLOSED;
    scenario_fate[0][2] = CLOSED;
    scenario_fate[1][0] = CLOSED;
    scenario_fate[1][1] = CLOSED;
    first_config(processed);
    push_job(EST, processed);
    push_job(FFT, processed, 0, -1, GATE_OPENED, 1);
    push_job(DEC, processed, 0, TONES, GATE_OPENED, 1);
    push_job(CPE, processed, 0, 1, GATE_OPENED, 1);
    push_job(EST, unstarted, 0, -1, GATE_FFT_DONE, 1);

    // The FFT job is split after symbol 1's second word, so that packet 2's est_sop
    // comes at the earliest in the cycle after symbol 1's first word. A word in the
    // cycle of est_sop is dropped.
    push_job(FFT, unstarted, 0, TONES + 2);
    push_job(FFT, unstarted, TONES + 2);
    push_job(EST, closing, 0, -1, GATE_FFT_DONE, 2);
    drain();
    if (failed)
      return;

    // packet 3 with three symbols, then packets 4 to 6 with one symbol each,
    // opened a few cycles apart, and packet 7 to close the last
    base = jobs_done[FFT];
    processed = plan_packet(PACKET_B, 1, 3);
    scenario_fate[3][0] = CANCELLED;
    scenario_fate[3][1] = CLOSED;
    scenario_fate[3][2] = CLOSED;
    push_job(EST, processed);
    push_job(FFT, processed, 0, -1, GATE_OPENED, 4);
    push_job(DEC, processed, 0, TONES, GATE_OPENED, 4);
    push_job(CPE, processed, 0, 1, GATE_OPENED, 4);
    for (int k = 0; k < 3; k++) begin
      short_plan = plan_packet(WORKLOAD, k, 1);
      scenario_fate[4 + k][0] = CLOSED;
      push_job(EST, short_plan, 0, 4, GATE_FFT_DONE, base + 1 + k);
      push_job(FFT, short_plan, 0, 2);
    end
    closing = plan_packet(PACKET_B, 2, 1);
    push_job(EST, closing, 0, 4, GATE_FFT_DONE, base + 4);
  endtask

  task automatic check_report_queue();
    int p;
    int last;
    int behind;
    if (failed)
      return;
    for (int part = 0; part < 2; part++) begin
      p = queue_packets[part];
      last = (part == 0) ? queue_packets[1] - 2 : open_index - 1;
      behind = 0;
      for (int q = p; q <= last; q++)
        for (int n = 0; n < symbol_slots; n++)
          if (report_cycle[q][n] >= 0 && fate(q, n) != CANCELLED && closed_at[q] < report_start[p][0])
            behind++;
      $display("report_queue: packet %0d symbol 0 started at %0d, packets %0d to %0d closed from %0d to %0d, report began at %0d with %0d not-cancelled reports behind it",
               p, symbol_start[p][0], p, last, closed_at[p], closed_at[last], report_start[p][0], behind);
      if (closed_at[p] < 0 || closed_at[p] >= report_start[p][0])
        fail($sformatf("scenario: packet %0d was closed after the report of its symbol 0 had begun", p));
    end
    if (reports_received != QUEUE_REPORTS)
      fail($sformatf("%0d reports, expected %0d", reports_received, QUEUE_REPORTS));
  endtask

  task automatic run_registers();
    logic [31:0] expected;
    longint idle_start;

    // reset values over the whole address space
    for (int address = 0; address < 256; address++) begin
      case (address)
        REG_CONFIG: expected = CONFIG_DEFAULT;
        REG_LANES: expected = lanes;
        default: expected = 0;
      endcase
      post_expect(address[7:0], expected, "reset value");
    end
    wait_registers();

    // writes to read-only and unlisted addresses, back to back
    post_access(1'b1, REG_SCRATCH, 32'h0bad_cafe);
    foreach (protected_addresses[i]) begin
      post_access(1'b1, protected_addresses[i], 32'hffff_ffff);
      post_expect(protected_addresses[i], (protected_addresses[i] == REG_LANES) ? lanes : 0,
                  "read-only or unlisted register after a write");
    end
    post_expect(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after writes elsewhere");
    post_expect(REG_SCRATCH, 32'h0bad_cafe, "SCRATCH after writes elsewhere");
    wait_registers();

    // read-write registers, each write read back in the next access
    for (int bit_index = 0; bit_index < word_bits; bit_index++) begin
      post_access(1'b1, REG_SCRATCH, 32'h1 << bit_index);
      post_expect(REG_SCRATCH, 32'h1 << bit_index, "SCRATCH read back");
      post_access(1'b1, REG_CONFIG, ~(32'h1 << bit_index));
      post_expect(REG_CONFIG, ~(32'h1 << bit_index) & CONFIG_FIELDS, "CONFIG read back");
    end
    post_access(1'b1, REG_SCRATCH, 32'h0);
    post_access(1'b1, REG_CONFIG, 32'h0);
    post_expect(REG_CONFIG, 32'h0, "CONFIG read back");
    post_expect(REG_SCRATCH, 32'h0, "SCRATCH read back");
    post_access(1'b1, REG_CONFIG, CONFIG_DEFAULT);
    post_expect(REG_LANES, lanes, "LANES");
    wait_registers();
    config_belief = CONFIG_DEFAULT;

    // configuration changes between back-to-back symbols
    last_plan = plan_packet(CONFIG_CASE, 0, case_length[CONFIG_CASE]);
    require_cancelled = 1'b1;
    first_config(last_plan);
    send_packet(last_plan);
    follow_symbols(last_plan, 1'b1);

    // ISSUE_INTERVAL saturates when the next symbol comes 65,536 cycles or more
    // after the last one, and the registers keep working while the block is idle
    reg_read(REG_ISSUE_INTERVAL, expected);
    idle_start = cycle;
    while (cycle < idle_start + 65536) begin
      repeat (16384) @(posedge clk);
      post_access(1'b1, REG_SCRATCH, cycle[31:0]);
      post_expect(REG_SCRATCH, cycle[31:0], "SCRATCH while idle");
      post_expect(REG_ISSUE_INTERVAL, expected, "ISSUE_INTERVAL while idle");
      wait_registers();
    end
    last_plan = plan_packet(CONFIG_CASE, 1, 1);
    first_config(last_plan);
    send_packet(last_plan);
    wait_reports(reports_received + 1);
    wait_cfg_cycles(STATUS_DELAY);
    post_expect(REG_ISSUE_INTERVAL, 32'hffff, "ISSUE_INTERVAL after a long gap");
    post_expect(REG_ISSUE_SPAN, 1023 * tone_cycles, "ISSUE_SPAN after a long gap");
    wait_registers();
  endtask

  // est_ready stays low from the second cycle after a symbol start until the
  // timeout, which cannot come before earliest, and has risen by latest.
  task automatic watch_timeout(longint started, longint earliest, longint latest, output longint rise);
    rise = -1;
    while (rise < 0 && !failed) begin
      @(negedge clk);
      if (cycle >= started + 2 && cycle < earliest && est_ready)
        fail($sformatf("est_ready is high %0d cycles after the symbol started", cycle - started));
      if (cycle >= earliest && est_ready)
        rise = cycle;
      if (cycle > latest)
        fail($sformatf("est_ready is still low %0d cycles after the symbol started", cycle - started));
    end
  endtask

  task automatic run_timeout();
    int first;
    int second;
    first = plan_packet(WORKLOAD, 0, 4);
    second = plan_packet(PACKET_B, 0, 2);
    timeout_flag[0][0] = 1'b1;
    timeout_flag[1][1] = 1'b1;
    scenario_fate[0][0] = TIMED_OUT;
    scenario_fate[0][1] = LATE;
    scenario_fate[0][2] = CLOSED;
    scenario_fate[0][3] = CLOSED;
    scenario_fate[1][0] = CANCELLED;
    scenario_fate[1][1] = TIMED_OUT;
    first_config(first);
    push_job(EST, first);
    push_job(EST, second, 0, -1, GATE_FFT_DONE, 1);
    push_job(FFT, first, 0, -1, GATE_OPENED, 1);
    push_job(FFT, second);
    push_job(DEC, first, 0, 500, GATE_OPENED, 1);
    push_job(DEC, second, 0, TONES + 500, GATE_OPENED, 2);
    push_job(CPE, first, 0, -1, GATE_OPENED, 1);
    push_job(CPE, second);

    // Symbol 0 is in process from its start and times out 16,384 cycles later.
    while (symbol_start[0][0] < 0)
      @(posedge clk);
    timeout_start = symbol_start[0][0];
    watch_timeout(timeout_start, timeout_start + TIMEOUT_CYCLES - 1, timeout_start + PROCESS_LIMIT, timeout_rise);

    // Symbol 1 of the next packet starts behind symbol 0 and is in process only
    // once symbol 0 completes, which takes at least 1023 tone periods.
    while (symbol_start[1][0] < 0 && !failed)
      @(posedge clk);
    standby_start = symbol_start[1][0];
    watch_timeout(standby_start, standby_start + 1023 * tone_cycles + TIMEOUT_CYCLES - 1,
                  standby_start + 2 * PROCESS_LIMIT, standby_rise);
  endtask

  task automatic check_timeout();
    $display("timeout: symbol 0 started at %0d, est_ready rose %0d cycles later, longest FFT wait %0d",
             timeout_start, timeout_rise - timeout_start, fft_wait_max);
    $display("timeout: packet 1 started at %0d and %0d, est_ready rose %0d cycles after the first",
             standby_start, symbol_start[1][1], standby_rise - standby_start);
    if (fft_wait_max < 5000)
      fail("scenario: the FFT was never held up by the stopped symbol");
    if (symbol_start[1][1] < 0 || symbol_start[1][1] >= standby_start + 1023 * tone_cycles)
      fail("scenario: packet 1 symbol 1 did not start while symbol 0 was in process");
    if (report_start[0][0] < timeout_start + TIMEOUT_CYCLES)
      fail("the report of the timed-out packet 0 symbol 0 left before its timeout");
    if (report_start[1][1] < standby_start + 1023 * tone_cycles + TIMEOUT_CYCLES)
      fail("the report of the timed-out packet 1 symbol 1 left before its timeout");
  endtask

  // Next scenario of a run
  // The scenario before is drained and checked, and a compute reset then clears the
  // block and the scoreboard, so the next one starts again from packet 0.
  task automatic next_scenario(string first);
    drain();
    case (first)
      "deadline": check_deadline();
      "overrun_start": check_overrun_start();
      "abandon": check_abandon();
      default: fail($sformatf("no check for scenario %s", first));
    endcase
    check_status();
    if (failed)
      return;
    compute_reset(3);
    wait_compute_exit();
    for (int p = 0; p < packet_slots; p++)
      for (int n = 0; n < symbol_slots; n++) begin
        scenario_fate[p][n] = -1;
        scenario_drop[p][n] = 1'b0;
      end
    for (int s = 0; s < stream_count; s++)
      jobs_done[s] = 0;
    reports_received = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    for (int s = 0; s < stream_count; s++) begin
      hold_at[s] = -1;
      stall_percent[s] = 0;
      jobs_done[s] = 0;
      job_active[s] = 1'b0;
      pending[s] = 1'b0;
      word[s] = 0;
    end
    for (int p = 0; p < packet_slots; p++)
      for (int n = 0; n < symbol_slots; n++) begin
        scenario_fate[p][n] = -1;
        scenario_drop[p][n] = 1'b0;
        timeout_flag[p][n] = 1'b0;
        config_open[p][n] = 1'b0;
      end
    for (int plan = 0; plan < MAX_PLANS; plan++)
      for (int n = 0; n < symbol_slots; n++)
        fft_offered[plan][n] = -1;
    for (int index = 0; index < case_count; index++)
      case_needed[index] = 1'b0;
    clear_scoreboard();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("stray=%d", stray_words));
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0)
      random_state = 1;

    case (test_name)
      "workload", "backpressure": case_needed[WORKLOAD] = 1'b1;
      "stalls", "deadline", "abandon", "reset_compute", "timeout": begin
        case_needed[WORKLOAD] = 1'b1;
        case_needed[PACKET_B] = 1'b1;
      end
      "registers": case_needed[CONFIG_CASE] = 1'b1;
      "reset_config", "config_parity": begin
        case_needed[WORKLOAD] = 1'b1;
        case_needed[CONFIG_CASE] = 1'b1;
      end
      "modulations": case_needed[MODULATIONS] = 1'b1;
      "saturation": case_needed[SATURATION] = 1'b1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    for (int index = 0; index < case_count; index++)
      if (case_needed[index] && !failed)
        load_case(index);
    if (test_name == "stalls" || test_name == "modulations" || test_name == "abandon" || test_name == "registers")
      watchdog_limit = 250000;
    if (test_name == "deadline")
      watchdog_limit = 300000;
    if (test_name == "reset_config")
      watchdog_limit = 350000;

    // both resets released, then the lane count
    while (compute_in_reset || cfg_in_reset)
      @(posedge clk);
    reg_read(REG_LANES, lanes);
    if (lanes != 3 && lanes != 4)
      fail($sformatf("LANES reads %0d", lanes));
    tone_cycles = (32 + lanes - 1) / lanes;

    if (!failed) begin
      case (test_name)
        "workload": run_single(WORKLOAD, 1'b1);
        "stalls": run_stalls();
        "deadline": begin
          run_deadline();
          next_scenario("deadline");
          run_overrun_start();
          next_scenario("overrun_start");
          run_own_start();
        end
        "abandon": begin
          run_abandon();
          next_scenario("abandon");
          run_report_queue();
        end
        "reset_compute": run_reset_compute();
        "reset_config": begin
          run_reset_config();
          run_reset_discard();
        end
        "config_parity": run_config_parity();
        "backpressure": run_backpressure();
        "registers": run_registers();
        "modulations": run_single(MODULATIONS, 1'b0);
        "saturation": run_single(SATURATION, 1'b0);
        "timeout": run_timeout();
        default: ;
      endcase
    end

    drain();
    case (test_name)
      "deadline": check_own_start();
      "abandon": check_report_queue();
      "timeout": check_timeout();
      "backpressure": begin
        if (dropped_count != 3)
          fail($sformatf("%0d reports missing, expected 3", dropped_count));
      end
      "reset_compute": begin
        if (open_index != 0)
          fail("more than one packet after the last compute reset");
      end
      "registers": reg_expect(REG_CONFIG, config_of(last_plan, plan_length[last_plan] - 1), "CONFIG after the packet");
      default: ;
    endcase
    check_status();

    if (test_name == "workload") begin
      $display("FIGURE cycles_per_tone %0d", (measured_span + 511) / 1023);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE symbol_cycles %0d", steady_interval);
    end
    $display("%s: %0d reports checked in %0d cycles", test_name, reports_received, cycle);
    if (failed)
      $display("BENCH FAIL: %s", failure);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
