// Symbol control: input streams, symbol table, tone staging and reports.
// Every input word is registered at its port and handled in the next cycle, so the rules
// that depend on port cycles (packet switch, existence, start, lateness) are decided together,
// est_sop first. A table in symbol order follows each symbol from its first FFT word until
// its report is pushed or dropped. Tones of started symbols are launched into a four-cycle
// read and mapping pipeline that feeds the engine through a two-entry queue.
module symbol_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            fft_valid,
  output logic            fft_ready,
  input  logic            fft_sop,
  input  logic [63:0]     fft_data,
  input  logic            est_valid,
  output logic            est_ready,
  input  logic            est_sop,
  input  logic [127:0]    est_data,
  input  logic            dec_valid,
  output logic            dec_ready,
  input  logic            dec_sop,
  input  logic [31:0]     dec_data,
  input  logic            cpe_valid,
  output logic            cpe_ready,
  input  logic            cpe_sop,
  input  logic [31:0]     cpe_data,

  input  logic [8:0]      config_word,
  output logic [79:0]     status_word,

  output logic            store_valid,
  output logic            store_pair,
  output logic [9:0]      store_tone,
  output logic [63:0]     store_data,
  output logic            hold_set,
  output logic            hold_pair,
  output logic [1:0]      hold_release,
  input  logic [1:0]      guard,
  input  logic [1:0]      guard_current,
  input  logic [1:0][8:0] guard_words,
  output logic            buffer_read_valid,
  output logic            buffer_read_pair,
  output logic [9:0]      buffer_read_tone,
  input  logic            buffer_read_ready,
  input  logic [63:0]     buffer_read_data,

  output logic            load_valid,
  output logic [9:0]      load_tone,
  output logic [127:0]    load_data,
  output logic            estimate_read_valid,
  output logic [9:0]      estimate_read_tone,
  input  logic [127:0]    estimate_read_data,

  output logic            map_valid,
  output logic [31:0]     map_word,
  input  logic [23:0]     map_point0,
  input  logic [23:0]     map_point1,
  input  logic [1:0]      map_code,

  output logic            tone_valid,
  input  logic            tone_ready,
  output logic            tone_first,
  output logic            tone_last,
  output logic [1:0]      tone_code,
  output logic [63:0]     tone_rx,
  output logic [127:0]    tone_est,
  output logic [23:0]     tone_point0,
  output logic [23:0]     tone_point1,
  output logic [31:0]     tone_phase,
  output logic [3:0]      tone_lane_shift,
  output logic [4:0]      tone_bin_shift,
  input  logic            issue,
  input  logic            issue_first,
  input  logic            issue_last,
  input  logic            symbol_done,
  input  logic [39:0]     residual_energy,
  input  logic [39:0]     received_energy,
  input  logic [3:0]      done_lane_shift,
  input  logic [4:0]      done_bin_shift,

  output logic            envelope_start,
  input  logic            envelope_ready,
  output logic            report_push,
  input  logic            report_ready,
  input  logic            report_stalled,
  output logic [63:0]     report_header,
  output logic [39:0]     report_residual_energy,
  output logic [39:0]     report_received_energy
);

  typedef enum logic [1:0] {
    STREAM_DROP,
    STREAM_ARMED,
    STREAM_ACTIVE,
    STREAM_WAIT
  } stream_mode_t;

  typedef enum logic [1:0] {
    ESTIMATE_IDLE,
    ESTIMATE_LOAD,
    ESTIMATE_DONE
  } estimate_mode_t;

  typedef enum logic [2:0] {
    ENTRY_WAITING,
    ENTRY_STARTED,
    ENTRY_COMPLETE,
    ENTRY_LATE,
    ENTRY_CLOSED,
    ENTRY_TIMED_OUT
  } entry_state_t;

  localparam int ENTRIES = 8;
  localparam logic [13:0] TIMEOUT_LAST = 14'd16383;
  localparam int BUNDLE = 244;

  // A precedes B within half the 16-bit number range
  function automatic logic precedes(input logic [15:0] earlier, input logic [15:0] later);
    logic [15:0] distance;
    distance = later - earlier;
    return (distance != 16'd0) & ~distance[15];
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (value == 16'hffff) ? value : value + 16'd1;
  endfunction

  // Port registers
  // The FFT port holds its word while fft_ready is low, which a start mark that
  // waits for its packet needs for the word behind it. The other ports take every word.
  logic         fft_port_valid;
  logic         fft_port_sop;
  logic [63:0]  fft_port_data;
  logic         fft_consume;
  logic         est_port_valid;
  logic         est_port_sop;
  logic [127:0] est_port_data;
  logic         dec_port_valid;
  logic         dec_port_sop;
  logic [31:0]  dec_port_data;
  logic         cpe_port_valid;
  logic         cpe_port_sop;
  logic [31:0]  cpe_port_data;
  logic         fft_port_clk;
  logic         est_port_clk;
  logic         dec_port_clk;
  logic         cpe_port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_port_valid <= 1'b0;
      fft_port_sop <= 1'b0;
      est_port_valid <= 1'b0;
      est_port_sop <= 1'b0;
      dec_port_valid <= 1'b0;
      dec_port_sop <= 1'b0;
      cpe_port_valid <= 1'b0;
      cpe_port_sop <= 1'b0;
    end else begin
      if (fft_ready) begin
        fft_port_valid <= fft_valid;
        fft_port_sop <= fft_sop;
      end else if (fft_consume) begin
        fft_port_valid <= 1'b0;
      end
      est_port_valid <= est_ready & est_valid;
      est_port_sop <= est_sop;
      dec_port_valid <= dec_ready & dec_valid;
      dec_port_sop <= dec_sop;
      cpe_port_valid <= cpe_ready & cpe_valid;
      cpe_port_sop <= cpe_sop;
    end
  end

  clock_gate u_fft_port_gate (
    .clk        (clk),
    .enable     (fft_ready),
    .test_enable(scan_en),
    .gated_clk  (fft_port_clk)
  );

  clock_gate u_est_port_gate (
    .clk        (clk),
    .enable     (est_ready),
    .test_enable(scan_en),
    .gated_clk  (est_port_clk)
  );

  clock_gate u_dec_port_gate (
    .clk        (clk),
    .enable     (dec_ready),
    .test_enable(scan_en),
    .gated_clk  (dec_port_clk)
  );

  clock_gate u_cpe_port_gate (
    .clk        (clk),
    .enable     (cpe_ready),
    .test_enable(scan_en),
    .gated_clk  (cpe_port_clk)
  );

  always_ff @(posedge fft_port_clk) begin
    fft_port_data <= fft_data;
  end

  always_ff @(posedge est_port_clk) begin
    est_port_data <= est_data;
  end

  always_ff @(posedge dec_port_clk) begin
    dec_port_data <= dec_data;
  end

  always_ff @(posedge cpe_port_clk) begin
    cpe_port_data <= cpe_data;
  end

  // State

  logic [15:0]    packet;
  estimate_mode_t estimate_mode;
  logic [9:0]     estimate_count;
  logic           epoch;

  stream_mode_t   fft_mode;
  logic [9:0]     fft_tone;
  logic [15:0]    fft_symbol;
  logic [63:0]    mark_data;

  stream_mode_t   dec_mode;
  logic [9:0]     dec_tone;
  logic [15:0]    dec_symbol;
  logic [15:0]    dec_started;

  stream_mode_t   cpe_mode;
  logic [15:0]    cpe_symbol;
  logic [15:0]    cpe_count;

  // Symbol table: head is the oldest unreported symbol, start the oldest that has
  // neither started nor ended, tail the next free entry
  entry_state_t   entry_state [ENTRIES];
  logic [15:0]    entry_packet [ENTRIES];
  logic [15:0]    entry_number [ENTRIES];
  logic [3:0]     head;
  logic [3:0]     start;
  logic [3:0]     tail;
  logic [15:0]    start_number;

  // Started symbols: the one in process and at most one behind it
  logic           process_valid;
  logic [2:0]     process_slot;
  logic [15:0]    process_number;
  logic           standby_valid;
  logic [2:0]     standby_slot;
  logic [15:0]    standby_number;
  logic [13:0]    timer;

  // Tone launch
  logic [9:0]     launch_tone;
  logic           launched_all;

  // Input queues

  logic        dec_push;
  logic        dec_push_epoch;
  logic [15:0] dec_push_symbol;
  logic        dec_pop;
  logic [2:0]  dec_count;
  logic        dec_head_live;
  logic        dec_head_epoch;
  logic [15:0] dec_head_symbol;
  logic [31:0] dec_head_data;

  logic        cpe_push;
  logic        cpe_push_epoch;
  logic [15:0] cpe_push_symbol;
  logic        cpe_pop;
  logic [1:0]  cpe_count_queued;
  logic        cpe_head_live;
  logic        cpe_head_epoch;
  logic [15:0] cpe_head_symbol;
  logic [31:0] cpe_head_data;

  logic        packet_switch;

  input_fifo #(
    .DEPTH(4),
    .WIDTH(32)
  ) u_dec_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (dec_push),
    .push_epoch (dec_push_epoch),
    .push_symbol(dec_push_symbol),
    .push_data  (dec_port_data),
    .flush      (packet_switch),
    .flush_epoch(epoch),
    .pop        (dec_pop),
    .count      (dec_count),
    .head_live  (dec_head_live),
    .head_epoch (dec_head_epoch),
    .head_symbol(dec_head_symbol),
    .head_data  (dec_head_data)
  );

  input_fifo #(
    .DEPTH(2),
    .WIDTH(32)
  ) u_cpe_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (cpe_push),
    .push_epoch (cpe_push_epoch),
    .push_symbol(cpe_push_symbol),
    .push_data  (cpe_port_data),
    .flush      (packet_switch),
    .flush_epoch(epoch),
    .pop        (cpe_pop),
    .count      (cpe_count_queued),
    .head_live  (cpe_head_live),
    .head_epoch (cpe_head_epoch),
    .head_symbol(cpe_head_symbol),
    .head_data  (cpe_head_data)
  );

  // Stream and symbol decisions

  logic [15:0]    packet_next;
  estimate_mode_t estimate_mode_next;
  logic [9:0]     estimate_count_next;
  logic           estimate_last;
  logic           epoch_next;

  stream_mode_t   fft_mode_next;
  stream_mode_t   fft_mode_now;
  logic [9:0]     fft_tone_next;
  logic [15:0]    fft_symbol_next;
  logic           mark_load;
  logic           fft_wrapped;
  logic           allocate;
  logic [15:0]    allocate_number;

  stream_mode_t   dec_mode_next;
  stream_mode_t   dec_mode_now;
  logic [9:0]     dec_tone_next;
  logic [15:0]    dec_symbol_next;
  logic [15:0]    dec_started_next;
  logic           dec_first_now;

  stream_mode_t   cpe_mode_next;
  stream_mode_t   cpe_mode_now;
  logic [15:0]    cpe_symbol_next;
  logic [15:0]    cpe_count_next;
  logic           cpe_now;

  entry_state_t   entry_state_next [ENTRIES];
  logic [3:0]     start_base;
  logic [3:0]     start_next;
  logic [3:0]     tail_next;
  logic [15:0]    start_number_next;
  logic [3:0]     pending;
  logic           late;
  logic           symbol_start;
  logic           phase_present;
  logic           decoded_present;
  logic           estimates_present;

  logic           complete;
  logic           timeout;
  logic           process_valid_next;
  logic [2:0]     process_slot_next;
  logic [15:0]    process_number_next;
  logic           standby_valid_next;
  logic [2:0]     standby_slot_next;
  logic [15:0]    standby_number_next;
  logic [13:0]    timer_next;

  logic           launch;
  logic           launch_first;
  logic           launch_last;
  logic [9:0]     launch_tone_next;
  logic           launched_all_next;

  always_comb begin
    // Estimate stream and packet switch
    packet_switch = est_port_valid & est_port_sop;
    estimate_last = est_port_valid & ~est_port_sop & (estimate_mode == ESTIMATE_LOAD) & (estimate_count == 10'd1023);
    load_valid = est_port_valid & (est_port_sop | (estimate_mode == ESTIMATE_LOAD));
    load_tone = est_port_sop ? 10'd0 : estimate_count;
    packet_next = packet;
    estimate_mode_next = estimate_mode;
    estimate_count_next = estimate_count;
    epoch_next = epoch;
    if (packet_switch) begin
      packet_next = packet + 16'd1;
      estimate_mode_next = ESTIMATE_LOAD;
      estimate_count_next = 10'd1;
      epoch_next = ~epoch;
    end else if (load_valid) begin
      estimate_count_next = estimate_count + 10'd1;
      if (estimate_last) begin
        estimate_mode_next = ESTIMATE_DONE;
      end
    end

    // A new packet closes every symbol that has not started, and the symbols that
    // started in the cycle before the est_sop, which est_ready could not yet refuse
    for (int i = 0; i < ENTRIES; i++) begin
      entry_state_next[i] = entry_state[i];
    end
    start_base = start;
    if (packet_switch) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if ({1'b0, 3'(i) - start[2:0]} < (tail - start)) begin
          entry_state_next[i] = ENTRY_CLOSED;
        end
      end
      if (process_valid) begin
        entry_state_next[process_slot] = ENTRY_CLOSED;
      end
      if (standby_valid) begin
        entry_state_next[standby_slot] = ENTRY_CLOSED;
      end
      start_base = tail;
    end

    // FFT stream
    fft_mode_next = fft_mode;
    fft_mode_now = fft_mode;
    fft_tone_next = fft_tone;
    fft_symbol_next = fft_symbol;
    fft_consume = 1'b0;
    fft_wrapped = 1'b0;
    mark_load = 1'b0;
    store_valid = 1'b0;
    store_pair = fft_symbol[0];
    store_tone = fft_tone;
    store_data = fft_port_data;
    allocate = 1'b0;
    allocate_number = fft_symbol;
    if (packet_switch) begin
      if (fft_mode == STREAM_WAIT) begin
        // The waiting mark becomes tone 0 of symbol 0. The word behind it stays in the
        // port register until the next cycle.
        store_valid = 1'b1;
        store_pair = 1'b0;
        store_tone = 10'd0;
        store_data = mark_data;
        allocate = 1'b1;
        allocate_number = 16'd0;
        fft_mode_next = STREAM_ACTIVE;
        fft_tone_next = 10'd1;
        fft_symbol_next = 16'd0;
      end else begin
        fft_mode_now = STREAM_ARMED;
        fft_mode_next = STREAM_ARMED;
      end
    end
    if (fft_port_valid) begin
      case (fft_mode_now)
        STREAM_DROP: begin
          fft_consume = 1'b1;
        end
        STREAM_ARMED: begin
          fft_consume = 1'b1;
          if (fft_port_sop) begin
            store_valid = 1'b1;
            store_pair = 1'b0;
            store_tone = 10'd0;
            allocate = 1'b1;
            allocate_number = 16'd0;
            fft_mode_next = STREAM_ACTIVE;
            fft_tone_next = 10'd1;
            fft_symbol_next = 16'd0;
          end
        end
        STREAM_ACTIVE: begin
          fft_consume = 1'b1;
          if (fft_port_sop) begin
            mark_load = 1'b1;
            fft_mode_next = STREAM_WAIT;
          end else begin
            store_valid = 1'b1;
            allocate = (fft_tone == 10'd0);
            fft_tone_next = fft_tone + 10'd1;
            if (fft_tone == 10'd1023) begin
              fft_wrapped = 1'b1;
              fft_symbol_next = fft_symbol + 16'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end

    // Existence and lateness: the first word of symbol n+2 makes n late
    pending = tail - start_base;
    late = allocate & (pending == 4'd2);
    tail_next = tail;
    start_next = start_base;
    start_number_next = packet_switch ? 16'd0 : start_number;
    if (allocate) begin
      entry_state_next[tail[2:0]] = ENTRY_WAITING;
      tail_next = tail + 4'd1;
    end
    if (late) begin
      entry_state_next[start[2:0]] = ENTRY_LATE;
      start_next = start + 4'd1;
      start_number_next = start_number + 16'd1;
    end

    // Decoded-tone stream. A mark that waits for est_sop is queued with the other epoch.
    dec_mode_next = dec_mode;
    dec_mode_now = dec_mode;
    dec_tone_next = dec_tone;
    dec_symbol_next = dec_symbol;
    dec_started_next = dec_started;
    dec_first_now = 1'b0;
    dec_push = 1'b0;
    dec_push_epoch = epoch_next;
    dec_push_symbol = dec_symbol;
    if (packet_switch) begin
      if (dec_mode == STREAM_WAIT) begin
        dec_mode_now = STREAM_ACTIVE;
        dec_mode_next = STREAM_ACTIVE;
        dec_started_next = 16'd1;
      end else begin
        dec_mode_now = STREAM_ARMED;
        dec_mode_next = STREAM_ARMED;
        dec_started_next = 16'd0;
      end
    end
    if (dec_port_valid) begin
      case (dec_mode_now)
        STREAM_ARMED: begin
          if (dec_port_sop) begin
            dec_push = 1'b1;
            dec_push_symbol = 16'd0;
            dec_first_now = 1'b1;
            dec_started_next = 16'd1;
            dec_mode_next = STREAM_ACTIVE;
            dec_symbol_next = 16'd0;
            dec_tone_next = 10'd1;
          end
        end
        STREAM_ACTIVE: begin
          dec_push = 1'b1;
          if (dec_port_sop) begin
            dec_push_epoch = ~epoch_next;
            dec_push_symbol = 16'd0;
            dec_mode_next = STREAM_WAIT;
            dec_symbol_next = 16'd0;
            dec_tone_next = 10'd1;
          end else begin
            if (dec_tone == 10'd0) begin
              dec_first_now = 1'b1;
              dec_started_next = dec_symbol + 16'd1;
            end
            dec_tone_next = dec_tone + 10'd1;
            if (dec_tone == 10'd1023) begin
              dec_symbol_next = dec_symbol + 16'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end

    // Phase stream
    cpe_mode_next = cpe_mode;
    cpe_mode_now = cpe_mode;
    cpe_symbol_next = cpe_symbol;
    cpe_count_next = cpe_count;
    cpe_now = 1'b0;
    cpe_push = 1'b0;
    cpe_push_epoch = epoch_next;
    cpe_push_symbol = cpe_symbol;
    if (packet_switch) begin
      if (cpe_mode == STREAM_WAIT) begin
        cpe_mode_now = STREAM_ACTIVE;
        cpe_mode_next = STREAM_ACTIVE;
        cpe_count_next = cpe_symbol;
      end else begin
        cpe_mode_now = STREAM_ARMED;
        cpe_mode_next = STREAM_ARMED;
        cpe_count_next = 16'd0;
      end
    end
    if (cpe_port_valid) begin
      case (cpe_mode_now)
        STREAM_ARMED: begin
          if (cpe_port_sop) begin
            cpe_push = 1'b1;
            cpe_push_symbol = 16'd0;
            cpe_now = 1'b1;
            cpe_mode_next = STREAM_ACTIVE;
            cpe_symbol_next = 16'd1;
            cpe_count_next = 16'd1;
          end
        end
        STREAM_ACTIVE: begin
          cpe_push = 1'b1;
          if (cpe_port_sop) begin
            cpe_push_epoch = ~epoch_next;
            cpe_push_symbol = 16'd0;
            cpe_mode_next = STREAM_WAIT;
            cpe_symbol_next = 16'd1;
          end else begin
            cpe_now = 1'b1;
            cpe_symbol_next = cpe_symbol + 16'd1;
            cpe_count_next = cpe_symbol + 16'd1;
          end
        end
        default: begin
        end
      endcase
    end

    // Start: the last of the first FFT word, the phase, the first decoded word and the
    // 1024th estimate word. Lateness in the same cycle wins.
    phase_present = precedes(start_number, cpe_count) | (cpe_now & (cpe_push_symbol == start_number));
    decoded_present = precedes(start_number, dec_started) | (dec_first_now & (dec_push_symbol == start_number));
    estimates_present = (estimate_mode == ESTIMATE_DONE) | estimate_last;
    symbol_start = ~packet_switch & ~late & ((start != tail) | allocate) & phase_present & decoded_present & estimates_present;
    hold_set = symbol_start;
    hold_pair = start_number[0];
    if (symbol_start) begin
      entry_state_next[start[2:0]] = ENTRY_STARTED;
      start_next = start + 4'd1;
      start_number_next = start_number + 16'd1;
    end

    // Completion at the last tone issue, timeout while tones are still to be launched
    complete = issue & issue_last;
    timeout = process_valid & ~launched_all & (timer == TIMEOUT_LAST);
    if (complete) begin
      entry_state_next[process_slot] = ENTRY_COMPLETE;
    end
    if (timeout) begin
      entry_state_next[process_slot] = ENTRY_TIMED_OUT;
    end

    hold_release = 2'b00;
    if (packet_switch) begin
      if (process_valid) begin
        hold_release[process_number[0]] = 1'b1;
      end
      if (standby_valid) begin
        hold_release[standby_number[0]] = 1'b1;
      end
    end else if (timeout) begin
      hold_release[process_number[0]] = 1'b1;
    end

    process_valid_next = process_valid;
    process_slot_next = process_slot;
    process_number_next = process_number;
    standby_valid_next = standby_valid;
    standby_slot_next = standby_slot;
    standby_number_next = standby_number;
    timer_next = (timer == TIMEOUT_LAST) ? timer : timer + 14'd1;
    if (packet_switch) begin
      process_valid_next = 1'b0;
      standby_valid_next = 1'b0;
    end else begin
      if (complete | timeout) begin
        process_valid_next = standby_valid;
        process_slot_next = standby_slot;
        process_number_next = standby_number;
        standby_valid_next = 1'b0;
        timer_next = 14'd0;
      end
      if (symbol_start) begin
        if (process_valid_next) begin
          standby_valid_next = 1'b1;
          standby_slot_next = start[2:0];
          standby_number_next = start_number;
        end else begin
          process_valid_next = 1'b1;
          process_slot_next = start[2:0];
          process_number_next = start_number;
          timer_next = 14'd0;
        end
      end
    end
  end

  // Tone launch

  logic        target_valid;
  logic [15:0] target_number;
  logic        decoded_match;
  logic        phase_match;
  logic        decoded_dead;
  logic        phase_dead;
  logic        credit;
  logic [3:0]  pipe_valid;
  logic [3:0]  pipe_first;
  logic [3:0]  pipe_last;
  logic [2:0]  pipe_count;
  logic [1:0]  queue_count;
  logic [31:0] symbol_phase;
  logic [8:0]  symbol_config;
  logic        phase_clk;

  // Words of a symbol that ended before starting, or that timed out, are dropped at the
  // head of their queue
  function automatic logic symbol_dead(input logic [15:0] number);
    return precedes(number, start_number) & ~(process_valid & (process_number == number)) & ~(standby_valid & (standby_number == number));
  endfunction

  assign target_valid = process_valid & (~launched_all | standby_valid);
  assign target_number = launched_all ? standby_number : process_number;
  assign launch_first = (launch_tone == 10'd0);
  assign launch_last = (launch_tone == 10'd1023);
  assign pipe_count = 3'(pipe_valid[0]) + 3'(pipe_valid[1]) + 3'(pipe_valid[2]) + 3'(pipe_valid[3]);
  assign credit = ({1'b0, queue_count} + pipe_count) < 3'd2;

  assign decoded_match = (dec_count != 3'd0) & dec_head_live & (dec_head_epoch == epoch) & (dec_head_symbol == target_number);
  assign phase_match = (cpe_count_queued != 2'd0) & cpe_head_live & (cpe_head_epoch == epoch) & (cpe_head_symbol == target_number);
  assign decoded_dead = (dec_count != 3'd0) & (~dec_head_live | ((dec_head_epoch == epoch) & symbol_dead(dec_head_symbol)));
  assign phase_dead = (cpe_count_queued != 2'd0) & (~cpe_head_live | ((cpe_head_epoch == epoch) & symbol_dead(cpe_head_symbol)));

  assign buffer_read_pair = target_number[0];
  assign buffer_read_tone = launch_tone;
  assign launch = target_valid & credit & decoded_match & (~launch_first | phase_match) & buffer_read_ready & ~packet_switch & ~timeout;

  assign buffer_read_valid = launch;
  assign estimate_read_valid = launch;
  assign estimate_read_tone = launch_tone;
  assign map_valid = launch;
  assign map_word = dec_head_data;
  assign dec_pop = launch | decoded_dead;
  assign cpe_pop = (launch & launch_first) | phase_dead;

  // Launch bookkeeping
  always_comb begin
    launch_tone_next = launch_tone;
    launched_all_next = launched_all;
    if (packet_switch | timeout) begin
      launch_tone_next = 10'd0;
      launched_all_next = 1'b0;
    end else begin
      if (launch) begin
        launch_tone_next = launch_tone + 10'd1;
        if (launch_last) begin
          launched_all_next = 1'b1;
        end
      end
      if (complete) begin
        launched_all_next = 1'b0;
      end
    end
  end

  // The phase and shifts of a symbol are held beside the queue, because the engine
  // reads them only with tone 0 and the next tone 0 is at least a symbol away
  clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (launch & launch_first),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    symbol_phase <= cpe_head_data;
    symbol_config <= config_word;
  end

  // Read and mapping pipeline: the tone buffer, channel store and mapper all deliver
  // in the fourth cycle after the launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 4'd0;
      pipe_first <= 4'd0;
      pipe_last <= 4'd0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], launch};
      pipe_first <= {pipe_first[2:0], launch_first};
      pipe_last <= {pipe_last[2:0], launch_last};
    end
  end

  logic [BUNDLE-1:0] bundle;
  logic [BUNDLE-1:0] queue_head;

  assign bundle = {pipe_first[3], pipe_last[3], map_code, buffer_read_data, estimate_read_data, map_point0, map_point1};

  tone_queue #(
    .WIDTH(BUNDLE)
  ) u_tone_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (pipe_valid[3]),
    .push_data(bundle),
    .pop      (tone_valid & tone_ready),
    .count    (queue_count),
    .head_data(queue_head)
  );

  assign tone_valid = (queue_count != 2'd0);
  assign {tone_first, tone_last, tone_code, tone_rx, tone_est, tone_point0, tone_point1} = queue_head;
  assign tone_phase = symbol_phase;
  assign tone_lane_shift = symbol_config[3:0];
  assign tone_bin_shift = symbol_config[8:4];

  // Reports in symbol order

  entry_state_t head_state;
  logic         head_present;
  logic         head_ended;
  logic         head_done;
  logic         head_cancelled;
  logic         report_drop;
  logic [1:0]   head_reason;
  logic [3:0]   head_next;

  // A not-cancelled report that finds the queue full waits here while the report
  // stream moves, since a cancelled report can hold a queue place for a whole
  // envelope pass. It is dropped once rpt_ready has refused a beat, and whenever
  // a completed symbol is on its way to the head, which must reach it before
  // symbol_done (at least T + 6 cycles after the completion).
  logic         finishing;
  logic         head_wait;
  logic         head_leave;

  assign head_state = entry_state[head[2:0]];
  assign head_present = (head != tail);
  assign head_ended = head_present & ((head_state == ENTRY_LATE) | (head_state == ENTRY_CLOSED) | (head_state == ENTRY_TIMED_OUT));
  assign head_done = head_present & (head_state == ENTRY_COMPLETE) & symbol_done;
  assign head_cancelled = head_done & report_ready & envelope_ready;
  assign head_wait = head_ended & ~report_ready & ~report_stalled & ~finishing;
  assign report_push = (head_ended & report_ready) | head_cancelled;
  assign envelope_start = head_cancelled;
  assign report_drop = (head_ended & ~report_ready & ~head_wait) | (head_done & ~head_cancelled);
  assign head_leave = (head_ended & ~head_wait) | head_done;
  assign head_next = head + 4'(head_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else if (symbol_done) begin
      finishing <= 1'b0;
    end else if (complete) begin
      finishing <= 1'b1;
    end
  end

  always_comb begin
    case (head_state)
      ENTRY_LATE:      head_reason = 2'd1;
      ENTRY_CLOSED:    head_reason = 2'd2;
      ENTRY_TIMED_OUT: head_reason = 2'd3;
      default:         head_reason = 2'd0;
    endcase
  end

  assign report_header = {19'd0, head_cancelled ? done_bin_shift : 5'd0, head_cancelled ? done_lane_shift : 4'd0, 1'b0, head_reason, head_cancelled, entry_packet[head[2:0]], entry_number[head[2:0]]};
  assign report_residual_energy = head_cancelled ? residual_energy : 40'd0;
  assign report_received_energy = head_cancelled ? received_energy : 40'd0;

  // Ready outputs for the next cycle
  // A ready register can allow one more word before it sees the word taken in the
  // current cycle, so each check covers the next two words.
  logic       fft_ready_next;
  logic       est_ready_next;
  logic       dec_ready_next;
  logic       cpe_ready_next;
  logic       table_room;
  logic       follower;
  logic [9:0] base_tone;
  logic [8:0] after_word;
  logic       base_pair;
  logic       began;
  logic       began_base;
  logic       began_after;
  logic       base_safe;
  logic       after_safe;
  logic [2:0] dec_count_next;
  logic [1:0] cpe_count_queued_next;
  logic       dec_room;
  logic       cpe_room;
  logic       est_sop_taken;
  logic       dec_mark_taken;
  logic       cpe_mark_taken;

  // A word may overwrite its location unless a started symbol from an earlier pass
  // through the pair still has to read it. The buffer sets a guard at the end of
  // its symbol's start cycle, so a symbol starting in this cycle counts as guarded
  // with no word read, against every position of a later symbol in its pair. The
  // positions of the starting symbol itself are its own words, whatever the
  // stream's state in the start cycle, so number, the symbol that the position
  // belongs to, is compared with the starting symbol's.
  function automatic logic location_free(input logic pair, input logic [8:0] word, input logic begun,
                                         input logic [15:0] number);
    logic older;
    logic starting;
    older = guard[pair] & (~begun | ~guard_current[pair]);
    starting = hold_set & (hold_pair == pair) & (number != start_number);
    return (~older | (guard_words[pair] > word)) & ~(starting & ~begun);
  endfunction

  always_comb begin
    table_room = (tail_next - head_next) <= 4'd6;
    follower = packet_switch & (fft_mode == STREAM_WAIT) & fft_port_valid;
    base_tone = fft_tone_next + 10'(follower);
    base_pair = fft_symbol_next[0];
    began = (fft_mode == STREAM_ACTIVE) & (fft_tone != 10'd0) & ~packet_switch;
    began_base = began & ~fft_wrapped;
    began_after = began_base & (base_tone != 10'd1023);
    base_safe = location_free(base_pair, base_tone[9:1], began_base, fft_symbol_next);
    after_word = base_tone[9:1] + 9'(base_tone[0]);
    after_safe = location_free((base_tone == 10'd1023) ? ~base_pair : base_pair, after_word, began_after,
                               fft_symbol_next + 16'(base_tone == 10'd1023));
    case (fft_mode_next)
      STREAM_DROP:   fft_ready_next = 1'b1;
      STREAM_ARMED:  fft_ready_next = table_room;
      STREAM_ACTIVE: fft_ready_next = table_room & base_safe & (~fft_ready | after_safe);
      default:       fft_ready_next = 1'b0;
    endcase

    est_ready_next = ~process_valid_next & ~standby_valid_next;

    // A launch frees its word one cycle later here, which keeps the launch decision
    // out of these ready paths.
    dec_count_next = dec_count + 3'(dec_push) - 3'(decoded_dead);
    cpe_count_queued_next = cpe_count_queued + 2'(cpe_push) - 2'(phase_dead);
    dec_room = ({1'b0, dec_count_next} + 4'(dec_ready)) < 4'd4;
    cpe_room = ({1'b0, cpe_count_queued_next} + 3'(cpe_ready)) < 3'd2;

    // A mark taken at this edge by an active stream waits for est_sop, so ready must
    // fall at the next edge. The stream mode sees the mark a cycle too late, so we
    // decode it from the port pins. An est_sop taken at the same edge opens the packet
    // for the mark, and the stream stays open.
    est_sop_taken = est_ready & est_valid & est_sop;
    dec_mark_taken = dec_ready & dec_valid & dec_sop & ~est_sop_taken;
    cpe_mark_taken = cpe_ready & cpe_valid & cpe_sop & ~est_sop_taken;
    case (dec_mode_next)
      STREAM_DROP:   dec_ready_next = 1'b1;
      STREAM_ARMED:  dec_ready_next = dec_room;
      STREAM_ACTIVE: dec_ready_next = dec_room & ~dec_mark_taken;
      default:       dec_ready_next = 1'b0;
    endcase
    case (cpe_mode_next)
      STREAM_DROP:   cpe_ready_next = 1'b1;
      STREAM_ARMED:  cpe_ready_next = cpe_room;
      STREAM_ACTIVE: cpe_ready_next = cpe_room & ~cpe_mark_taken;
      default:       cpe_ready_next = 1'b0;
    endcase
  end

  // Registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_ready <= 1'b0;
      est_ready <= 1'b0;
      dec_ready <= 1'b0;
      cpe_ready <= 1'b0;
      packet <= 16'hffff;
      estimate_mode <= ESTIMATE_IDLE;
      estimate_count <= 10'd0;
      epoch <= 1'b0;
      fft_mode <= STREAM_DROP;
      fft_tone <= 10'd0;
      fft_symbol <= 16'd0;
      dec_mode <= STREAM_DROP;
      dec_tone <= 10'd0;
      dec_symbol <= 16'd0;
      dec_started <= 16'd0;
      cpe_mode <= STREAM_DROP;
      cpe_symbol <= 16'd0;
      cpe_count <= 16'd0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_WAITING;
      end
      head <= 4'd0;
      start <= 4'd0;
      tail <= 4'd0;
      start_number <= 16'd0;
      process_valid <= 1'b0;
      process_slot <= 3'd0;
      process_number <= 16'd0;
      standby_valid <= 1'b0;
      standby_slot <= 3'd0;
      standby_number <= 16'd0;
      timer <= 14'd0;
      launch_tone <= 10'd0;
      launched_all <= 1'b0;
    end else begin
      fft_ready <= fft_ready_next;
      est_ready <= est_ready_next;
      dec_ready <= dec_ready_next;
      cpe_ready <= cpe_ready_next;
      packet <= packet_next;
      estimate_mode <= estimate_mode_next;
      estimate_count <= estimate_count_next;
      epoch <= epoch_next;
      fft_mode <= fft_mode_next;
      fft_tone <= fft_tone_next;
      fft_symbol <= fft_symbol_next;
      dec_mode <= dec_mode_next;
      dec_tone <= dec_tone_next;
      dec_symbol <= dec_symbol_next;
      dec_started <= dec_started_next;
      cpe_mode <= cpe_mode_next;
      cpe_symbol <= cpe_symbol_next;
      cpe_count <= cpe_count_next;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= entry_state_next[i];
      end
      head <= head_next;
      start <= start_next;
      tail <= tail_next;
      start_number <= start_number_next;
      process_valid <= process_valid_next;
      process_slot <= process_slot_next;
      process_number <= process_number_next;
      standby_valid <= standby_valid_next;
      standby_slot <= standby_slot_next;
      standby_number <= standby_number_next;
      timer <= timer_next;
      launch_tone <= launch_tone_next;
      launched_all <= launched_all_next;
    end
  end

  // Start mark waiting for its packet
  logic mark_clk;

  clock_gate u_mark_gate (
    .clk        (clk),
    .enable     (mark_load),
    .test_enable(scan_en),
    .gated_clk  (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_data <= fft_port_data;
  end

  // Packet and symbol number of each table entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored_packet;
    logic [15:0] stored_number;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate & (tail[2:0] == 3'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_packet <= packet_next;
      stored_number <= allocate_number;
    end

    assign entry_packet[i] = stored_packet;
    assign entry_number[i] = stored_number;
  end

  // Status counters

  logic        drop_seen;
  logic [15:0] dropped_count;
  logic [15:0] late_count;
  logic [15:0] timed_out_count;
  logic [15:0] issue_span;
  logic [15:0] issue_interval;
  logic [15:0] span_counter;
  logic [15:0] interval_counter;
  logic        interval_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      dropped_count <= 16'd0;
      late_count <= 16'd0;
      timed_out_count <= 16'd0;
      issue_span <= 16'd0;
      issue_interval <= 16'd0;
      span_counter <= 16'd0;
      interval_counter <= 16'd0;
      interval_armed <= 1'b0;
    end else begin
      drop_seen <= report_drop;
      if (drop_seen) begin
        dropped_count <= saturating_increment(dropped_count);
      end
      if (late) begin
        late_count <= saturating_increment(late_count);
      end
      if (timeout) begin
        timed_out_count <= saturating_increment(timed_out_count);
      end

      if (issue & issue_first) begin
        span_counter <= 16'd1;
        interval_counter <= 16'd1;
        interval_armed <= 1'b1;
        if (interval_armed) begin
          issue_interval <= interval_counter;
        end
      end else begin
        span_counter <= saturating_increment(span_counter);
        interval_counter <= saturating_increment(interval_counter);
      end
      if (issue & issue_last) begin
        issue_span <= span_counter;
      end
    end
  end

  assign status_word = {issue_interval, issue_span, timed_out_count, late_count, dropped_count};

  assign load_data = est_port_data;

  // Checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      fft_word_kept: assert (~fft_ready | ~fft_port_valid | fft_consume);
      done_at_head: assert (~symbol_done | (head_present & (head_state == ENTRY_COMPLETE)));
      complete_in_process: assert (~complete | (process_valid & launched_all));
      pair_free_at_start: assert (~hold_set | ~guard[hold_pair]);
      standby_not_launched: assert (~(launch & launch_last & launched_all));
      table_not_full: assert (~allocate | ((tail - head) < 4'd8));
      dec_mark_alone: assert (~dec_port_valid | (dec_mode_now != STREAM_WAIT));
      cpe_mark_alone: assert (~cpe_port_valid | (cpe_mode_now != STREAM_WAIT));
    end
  end

endmodule
