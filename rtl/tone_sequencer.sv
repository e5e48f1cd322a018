// Fixed per-tone schedule of the compute engine.
// A tone bundle is written into staging entries of the register file, one pair of words a
// cycle on write ports 0 and 1, as soon as no earlier tone still has to read those entries.
// A free-running slot counter divides time into periods of T cycles, and a staged tone is
// issued at the start of a period. Every read, write and unit control is then decoded from
// the slot and the tones of the current and previous periods, so each tone runs exactly the
// same schedule, and the lanes follow one tone behind on their own slot counter.
module tone_sequencer #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 tone_valid,
  output logic                 tone_ready,
  input  logic                 tone_first,
  input  logic                 tone_last,
  input  logic [1:0]           tone_code,
  input  logic [63:0]          tone_rx,
  input  logic [127:0]         tone_est,
  input  logic [23:0]          tone_point0,
  input  logic [23:0]          tone_point1,
  input  logic [31:0]          tone_phase,
  input  logic [3:0]           tone_lane_shift,
  input  logic [4:0]           tone_bin_shift,

  output logic                 issue,
  output logic                 issue_first,
  output logic                 issue_last,

  output logic [2:0]           write_enable,
  output logic [2:0][5:0]      write_address,
  output logic [1:0][31:0]     stage_data,
  output logic [7:0]           read_enable,
  output logic [7:0][5:0]      read_address,

  output logic                 mul_valid,
  output logic                 mul_second,
  output logic                 mul_rotate,
  output logic                 mul_chain,
  output logic                 mul_null,

  output logic                 energy_valid,
  output logic                 energy_residual,
  output logic                 energy_clear,
  output logic                 energy_mask,
  output logic                 energy_last,

  output logic [LANES-1:0]     lane_valid,
  output logic [LANES-1:0]     lane_zero,
  output logic [3:0]           lane_index,
  output logic                 lane_clear,
  output logic [3:0]           lane_shift,

  output logic                 symbol_done,
  output logic [3:0]           done_lane_shift,
  output logic [4:0]           done_bin_shift
);

  // Schedule
  // Offsets are cycles from the issue of a tone to a read of its operands. The six
  // multiplier reads of a tone fall in distinct slots modulo T. A rotation comes at least
  // five cycles after the second rebuild read of its chain, when z has left stage 4 and
  // can be forwarded into the read port, and chain 1 rotates SPACING cycles after chain 0,
  // so that its residual is written just as the lanes turn to chain 1. A residual is
  // written, and read by the lanes, five cycles after its rotation.
  localparam int T = (32 + LANES - 1) / LANES;
  localparam int SPACING = 16 / LANES;
  localparam int REBUILD00 = 0;
  localparam int REBUILD01 = 1;
  localparam int REBUILD10 = (LANES == 3) ? 3 : 4;
  localparam int REBUILD11 = REBUILD10 + 1;
  localparam int ROTATE0 = (LANES == 3) ? 8 : 6;
  localparam int ROTATE1 = ROTATE0 + SPACING;
  localparam int SUBTRACT0 = ROTATE0 + 3;
  localparam int SUBTRACT1 = ROTATE1 + 3;
  localparam int RECEIVED0 = ROTATE0 + 4;
  localparam int RECEIVED1 = ROTATE1 + 4;
  localparam int RESIDUAL0 = ROTATE0 + 5;
  localparam int RESIDUAL1 = ROTATE1 + 5;

  // Register file map
  // Entries 0-15 and 16-31 are the residual history of chains 0 and 1. H00 and H01 are
  // read first and have one pair of entries; the rest of a tone is double-buffered by the
  // parity of its staging, so the next tone can be staged while this one is read.
  localparam logic [5:0] ESTIMATE_ENTRY = 6'd32;
  localparam logic [5:0] POINT_ENTRY = 6'd34;
  localparam logic [5:0] RECEIVED_ENTRY = 6'd42;
  localparam logic [5:0] PHASE_ENTRY = 6'd46;

  localparam int MUL_A_PORT = 0;
  localparam int MUL_B_PORT = 1;
  localparam int SUBTRACT_PORT = 2;
  localparam int LANE_PORT = 3;
  localparam int NEWEST_PORTS = (LANES == 3) ? 2 : 1;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       null_tone;
    logic       parity;
    logic       phase_select;
    logic [3:0] lane_shift;
    logic [4:0] bin_shift;
    logic [3:0] newest;
    logic [3:0] depth;
  } tone_t;

  // True while a staged or issued tone has still to read an entry group whose last read
  // is at the given offset
  function automatic logic group_busy(input int last_read, input logic [3:0] at_slot,
                                      input logic staged_match, input logic current_match,
                                      input logic previous_match);
    logic current_reads;
    logic previous_reads;
    current_reads = last_read >= T || at_slot <= 4'(last_read);
    previous_reads = last_read >= T && at_slot <= 4'(last_read - T);
    return staged_match || (current_match && current_reads) || (previous_match && previous_reads);
  endfunction

  function automatic logic [5:0] point_entry(input logic parity, input int word);
    return POINT_ENTRY + 6'(4 * int'(parity) + word);
  endfunction

  function automatic logic [31:0] point_word(input logic [23:0] point);
    return {{4{point[23]}}, point[23:12], {4{point[11]}}, point[11:0]};
  endfunction

  // Slots
  logic [3:0] slot;
  logic [3:0] slot_next;
  logic [3:0] lane_slot;
  logic [3:0] lane_slot_next;
  logic       period_end;

  assign period_end = slot == 4'(T - 1);
  assign slot_next = period_end ? '0 : slot + 4'd1;
  assign lane_slot_next = (lane_slot == 4'(T - 1)) ? '0 : lane_slot + 4'd1;

  // Staging
  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_POINTS,
    STAGE_CHAIN1,
    STAGE_PHASE,
    STAGE_CHAIN0,
    STAGE_RECEIVED
  } stage_t;

  stage_t     stage;
  stage_t     stage_next;
  logic       stage_write;
  logic       stage_write_next;
  logic       stage_parity;
  logic       symbol_select;
  logic [3:0] symbol_lane_shift;
  logic [4:0] symbol_bin_shift;
  logic       accept;

  assign tone_ready = stage == STAGE_RECEIVED && stage_write;
  assign accept = tone_valid && tone_ready;

  always_comb begin
    stage_next = stage;
    unique case (stage)
      STAGE_IDLE: begin
        if (tone_valid) begin
          stage_next = STAGE_POINTS;
        end
      end
      STAGE_POINTS: begin
        if (stage_write) begin
          stage_next = STAGE_CHAIN1;
        end
      end
      STAGE_CHAIN1: begin
        if (stage_write && tone_first) begin
          stage_next = STAGE_PHASE;
        end else if (stage_write) begin
          stage_next = STAGE_CHAIN0;
        end
      end
      STAGE_PHASE: begin
        if (stage_write) begin
          stage_next = STAGE_CHAIN0;
        end
      end
      STAGE_CHAIN0: begin
        if (stage_write) begin
          stage_next = STAGE_RECEIVED;
        end
      end
      STAGE_RECEIVED: begin
        if (stage_write) begin
          stage_next = STAGE_IDLE;
        end
      end
    endcase
  end

  // Tones in flight
  // period[0] holds the tone issued in the current period and period[1] the one before,
  // so the tone at offset d of its schedule is period[d / T] in slot d % T.
  tone_t       staged;
  tone_t [1:0] period;
  tone_t       lane_tone;
  tone_t       staged_next;
  tone_t [1:0] period_next;
  tone_t       lane_tone_next;
  logic [3:0] last_newest;
  logic [3:0] last_depth;
  logic       issue_now;

  assign issue_now = period_end && staged.valid;

  always_comb begin
    staged_next = staged;
    period_next = period;
    if (period_end) begin
      period_next[1] = period[0];
      period_next[0] = '0;
      if (staged.valid) begin
        period_next[0] = staged;
        period_next[0].newest = last_newest + 4'd1;
        if (staged.first) begin
          period_next[0].depth = '0;
        end else if (last_depth != 4'd15) begin
          period_next[0].depth = last_depth + 4'd1;
        end else begin
          period_next[0].depth = last_depth;
        end
        staged_next.valid = 1'b0;
      end
    end
    if (accept) begin
      staged_next = '0;
      staged_next.valid = 1'b1;
      staged_next.first = tone_first;
      staged_next.last = tone_last;
      staged_next.null_tone = tone_code == 2'd2 || tone_code == 2'd3;
      staged_next.parity = stage_parity;
      staged_next.phase_select = tone_first ? !symbol_select : symbol_select;
      staged_next.lane_shift = tone_first ? tone_lane_shift : symbol_lane_shift;
      staged_next.bin_shift = tone_first ? tone_bin_shift : symbol_bin_shift;
    end
  end

  always_comb begin
    lane_tone_next = lane_tone;
    if (lane_slot_next == '0) begin
      lane_tone_next = period_next[RESIDUAL0 / T];
    end
  end

  // Entry groups free for staging in the next cycle
  logic points_busy;
  logic phase_busy;
  logic estimate_busy;
  logic received_busy;

  always_comb begin
    points_busy = group_busy(REBUILD11, slot_next,
                             staged_next.valid && staged_next.parity == stage_parity,
                             period_next[0].valid && period_next[0].parity == stage_parity,
                             period_next[1].valid && period_next[1].parity == stage_parity);
    phase_busy = group_busy(ROTATE1, slot_next,
                            staged_next.valid && staged_next.phase_select != symbol_select,
                            period_next[0].valid && period_next[0].phase_select != symbol_select,
                            period_next[1].valid && period_next[1].phase_select != symbol_select);
    estimate_busy = group_busy(1, slot_next, staged_next.valid, period_next[0].valid,
                             period_next[1].valid);
    received_busy = group_busy(SUBTRACT1, slot_next,
                               staged_next.valid && staged_next.parity == stage_parity,
                               period_next[0].valid && period_next[0].parity == stage_parity,
                               period_next[1].valid && period_next[1].parity == stage_parity);
    case (stage_next)
      STAGE_POINTS: stage_write_next = !points_busy;
      STAGE_CHAIN1: stage_write_next = !points_busy;
      STAGE_PHASE: stage_write_next = !phase_busy;
      STAGE_CHAIN0: stage_write_next = !estimate_busy;
      STAGE_RECEIVED: stage_write_next = !received_busy;
      default: stage_write_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      lane_slot <= 4'((T - RESIDUAL0 % T) % T);
      stage <= STAGE_IDLE;
      stage_write <= 1'b0;
      stage_parity <= 1'b0;
      symbol_select <= 1'b0;
      symbol_lane_shift <= '0;
      symbol_bin_shift <= '0;
      staged <= '0;
      period <= '0;
      lane_tone <= '0;
      last_newest <= '0;
      last_depth <= '0;
      issue <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      slot <= slot_next;
      lane_slot <= lane_slot_next;
      stage <= stage_next;
      stage_write <= stage_write_next;
      staged <= staged_next;
      period <= period_next;
      lane_tone <= lane_tone_next;
      if (accept) begin
        stage_parity <= !stage_parity;
        symbol_select <= staged_next.phase_select;
        symbol_lane_shift <= staged_next.lane_shift;
        symbol_bin_shift <= staged_next.bin_shift;
      end
      if (issue_now) begin
        last_newest <= period_next[0].newest;
        last_depth <= period_next[0].depth;
      end
      issue <= issue_now;
      issue_first <= issue_now && staged.first;
      issue_last <= issue_now && staged.last;
    end
  end

  // Staging writes
  logic [1:0]      stage_enable;
  logic [1:0][5:0] stage_address;

  always_comb begin
    stage_enable[0] = stage_write;
    stage_enable[1] = stage_write && stage != STAGE_PHASE;
    stage_address[0] = ESTIMATE_ENTRY;
    stage_address[1] = ESTIMATE_ENTRY + 6'd1;
    stage_data[0] = tone_est[31:0];
    stage_data[1] = tone_est[63:32];
    case (stage)
      STAGE_POINTS: begin
        stage_address[0] = point_entry(stage_parity, 0);
        stage_address[1] = point_entry(stage_parity, 1);
        stage_data[0] = point_word(tone_point0);
        stage_data[1] = point_word(tone_point1);
      end
      STAGE_CHAIN1: begin
        stage_address[0] = point_entry(stage_parity, 2);
        stage_address[1] = point_entry(stage_parity, 3);
        stage_data[0] = tone_est[95:64];
        stage_data[1] = tone_est[127:96];
      end
      STAGE_PHASE: begin
        stage_address[0] = PHASE_ENTRY + 6'(!symbol_select);
        stage_data[0] = tone_phase;
      end
      STAGE_RECEIVED: begin
        stage_address[0] = RECEIVED_ENTRY + {4'd0, stage_parity, 1'b0};
        stage_address[1] = RECEIVED_ENTRY + {4'd0, stage_parity, 1'b1};
        stage_data[0] = tone_rx[31:0];
        stage_data[1] = tone_rx[63:32];
      end
      default: begin
      end
    endcase
  end

  logic       residual_enable;
  logic [5:0] residual_address;

  assign write_enable = {residual_enable, stage_enable};
  assign write_address = {residual_address, stage_address};

  // Multiplier, subtract and energy events of the next cycle
  // Every unit control is decoded from the next state and registered, so that the read
  // addresses reach the register file straight from flops. The read through the forwarding
  // path into the port registers is the critical path of the engine.
  function automatic logic occurs(input int offset, input logic [3:0] at_slot, input logic [1:0] valid);
    return valid[offset / T] && at_slot == 4'(offset % T);
  endfunction

  logic [1:0] period_valid;
  logic       rebuild00;
  logic       rebuild01;
  logic       rebuild10;
  logic       rebuild11;
  logic       rotate0;
  logic       rotate1;
  logic       subtract0;
  logic       subtract1;
  logic       received0;
  logic       residual0;
  logic       received1;
  logic       residual1;

  assign period_valid = {period_next[1].valid, period_next[0].valid};
  assign rebuild00 = occurs(REBUILD00, slot_next, period_valid);
  assign rebuild01 = occurs(REBUILD01, slot_next, period_valid);
  assign rebuild10 = occurs(REBUILD10, slot_next, period_valid);
  assign rebuild11 = occurs(REBUILD11, slot_next, period_valid);
  assign rotate0 = occurs(ROTATE0, slot_next, period_valid);
  assign rotate1 = occurs(ROTATE1, slot_next, period_valid);
  assign subtract0 = occurs(SUBTRACT0, slot_next, period_valid);
  assign subtract1 = occurs(SUBTRACT1, slot_next, period_valid);
  assign received0 = occurs(RECEIVED0, slot_next, period_valid);
  assign residual0 = occurs(RESIDUAL0, slot_next, period_valid);
  assign received1 = occurs(RECEIVED1, slot_next, period_valid);
  assign residual1 = occurs(RESIDUAL1, slot_next, period_valid);

  logic [7:0]      read_enable_next;
  logic [7:0][5:0] read_address_next;
  logic            residual_write_next;
  logic [5:0]      residual_address_next;
  logic            mul_valid_next;
  logic            mul_second_next;
  logic            mul_rotate_next;
  logic            mul_chain_next;
  logic            mul_null_next;
  logic            energy_valid_next;
  logic            energy_residual_next;
  logic            energy_clear_next;
  logic            energy_mask_next;
  logic            energy_last_next;

  always_comb begin
    read_enable_next = '0;
    read_address_next = '0;
    mul_valid_next = 1'b0;
    mul_second_next = 1'b0;
    mul_rotate_next = 1'b0;
    mul_chain_next = 1'b0;
    mul_null_next = 1'b0;

    // Rebuild, two products a chain
    if (rebuild00) begin
      read_address_next[MUL_A_PORT] = ESTIMATE_ENTRY;
      read_address_next[MUL_B_PORT] = point_entry(period_next[REBUILD00 / T].parity, 0);
    end
    if (rebuild01) begin
      read_address_next[MUL_A_PORT] = ESTIMATE_ENTRY + 6'd1;
      read_address_next[MUL_B_PORT] = point_entry(period_next[REBUILD01 / T].parity, 1);
      mul_second_next = 1'b1;
    end
    if (rebuild10) begin
      read_address_next[MUL_A_PORT] = point_entry(period_next[REBUILD10 / T].parity, 2);
      read_address_next[MUL_B_PORT] = point_entry(period_next[REBUILD10 / T].parity, 0);
      mul_chain_next = 1'b1;
    end
    if (rebuild11) begin
      read_address_next[MUL_A_PORT] = point_entry(period_next[REBUILD11 / T].parity, 3);
      read_address_next[MUL_B_PORT] = point_entry(period_next[REBUILD11 / T].parity, 1);
      mul_second_next = 1'b1;
      mul_chain_next = 1'b1;
    end
    if (rebuild00 || rebuild01 || rebuild10 || rebuild11) begin
      read_enable_next[MUL_A_PORT] = 1'b1;
      read_enable_next[MUL_B_PORT] = 1'b1;
      mul_valid_next = 1'b1;
    end

    // Rotation, with the held z forwarded into port 0
    if (rotate0) begin
      read_address_next[MUL_B_PORT] = PHASE_ENTRY + 6'(period_next[ROTATE0 / T].phase_select);
      mul_null_next = period_next[ROTATE0 / T].null_tone;
    end
    if (rotate1) begin
      read_address_next[MUL_B_PORT] = PHASE_ENTRY + 6'(period_next[ROTATE1 / T].phase_select);
      mul_null_next = period_next[ROTATE1 / T].null_tone;
      mul_chain_next = 1'b1;
    end
    if (rotate0 || rotate1) begin
      read_enable_next[MUL_A_PORT] = 1'b1;
      read_enable_next[MUL_B_PORT] = 1'b1;
      mul_valid_next = 1'b1;
      mul_rotate_next = 1'b1;
    end

    // Received tone for the subtract
    if (subtract0) begin
      read_enable_next[SUBTRACT_PORT] = 1'b1;
      read_address_next[SUBTRACT_PORT] = RECEIVED_ENTRY + {4'd0, period_next[SUBTRACT0 / T].parity, 1'b0};
    end
    if (subtract1) begin
      read_enable_next[SUBTRACT_PORT] = 1'b1;
      read_address_next[SUBTRACT_PORT] = RECEIVED_ENTRY + {4'd0, period_next[SUBTRACT1 / T].parity, 1'b1};
    end

    // Lane operands
    for (int j = 0; j < LANES; j++) begin
      int   product;
      int   newest_port;
      int   older_port;
      logic chain;
      logic [3:0] lag;
      product = LANES * int'(lane_slot_next) + j;
      chain = product >= 16;
      lag = 4'(product % 16);
      newest_port = LANE_PORT + ((LANES == 3 && j > 0) ? 1 : 0);
      older_port = LANE_PORT + NEWEST_PORTS + j;
      if (lane_tone_next.valid && product < 32) begin
        read_enable_next[newest_port] = 1'b1;
        read_address_next[newest_port] = {1'b0, chain, lane_tone_next.newest};
        read_enable_next[older_port] = 1'b1;
        read_address_next[older_port] = {1'b0, chain, lane_tone_next.newest - lag};
      end
    end
  end

  always_comb begin
    residual_write_next = 1'b0;
    residual_address_next = {2'b00, lane_tone_next.newest};
    if (lane_tone_next.valid && lane_slot_next == 4'd0) begin
      residual_write_next = 1'b1;
    end
    if (lane_tone_next.valid && lane_slot_next == 4'(SPACING)) begin
      residual_write_next = 1'b1;
      residual_address_next = {2'b01, lane_tone_next.newest};
    end
  end

  always_comb begin
    energy_valid_next = received0 || residual0 || received1 || residual1;
    energy_residual_next = residual0 || residual1;
    energy_clear_next = (received0 && period_next[RECEIVED0 / T].first)
                     || (residual0 && period_next[RESIDUAL0 / T].first);
    energy_mask_next = (received0 && period_next[RECEIVED0 / T].null_tone)
                    || (received1 && period_next[RECEIVED1 / T].null_tone);
    energy_last_next = residual1 && period_next[RESIDUAL1 / T].last;
  end

  // Lane controls of the next cycle
  logic [LANES-1:0] lane_valid_next;
  logic [LANES-1:0] lane_zero_next;
  logic             done_start_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      int product;
      product = LANES * int'(lane_slot_next) + j;
      lane_valid_next[j] = lane_tone_next.valid && product < 32;
      // an older residual from before tone 0 of the symbol counts as zero
      lane_zero_next[j] = 4'(product % 16) > lane_tone_next.depth;
    end
    done_start_next = lane_tone_next.valid && lane_tone_next.last && lane_slot_next == 4'(T - 1);
  end

  // Registered controls
  // symbol_done follows the last lane read of a symbol by the five lane stages and one
  // cycle, in which every lag sum holds its final value.
  logic       done_start;
  logic [5:0] done_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_enable <= 1'b0;
      residual_address <= '0;
      read_enable <= '0;
      read_address <= '0;
      mul_valid <= 1'b0;
      mul_second <= 1'b0;
      mul_rotate <= 1'b0;
      mul_chain <= 1'b0;
      mul_null <= 1'b0;
      energy_valid <= 1'b0;
      energy_residual <= 1'b0;
      energy_clear <= 1'b0;
      energy_mask <= 1'b0;
      energy_last <= 1'b0;
      lane_valid <= '0;
      lane_zero <= '0;
      lane_clear <= 1'b0;
      lane_shift <= '0;
      done_start <= 1'b0;
      done_delay <= '0;
      done_lane_shift <= '0;
      done_bin_shift <= '0;
    end else begin
      residual_enable <= residual_write_next;
      residual_address <= residual_address_next;
      read_enable <= read_enable_next;
      read_address <= read_address_next;
      mul_valid <= mul_valid_next;
      mul_second <= mul_second_next;
      mul_rotate <= mul_rotate_next;
      mul_chain <= mul_chain_next;
      mul_null <= mul_null_next;
      energy_valid <= energy_valid_next;
      energy_residual <= energy_residual_next;
      energy_clear <= energy_clear_next;
      energy_mask <= energy_mask_next;
      energy_last <= energy_last_next;
      lane_valid <= lane_valid_next;
      lane_zero <= lane_zero_next;
      lane_clear <= lane_tone_next.first;
      lane_shift <= lane_tone_next.lane_shift;
      done_start <= done_start_next;
      done_delay <= {done_delay[4:0], done_start};
      if (done_start_next) begin
        done_lane_shift <= lane_tone_next.lane_shift;
        done_bin_shift <= lane_tone_next.bin_shift;
      end
    end
  end

  assign lane_index = lane_slot;
  assign symbol_done = done_delay[5];

  // Checks
  // Read ports: the multiplier takes ports 0 and 1, the subtract port 2 and the lanes
  // ports 3 to 7. Each unit must find every operand that it needs on its own ports.
  function automatic int count_ones(input logic [7:0] bits);
    int total;
    total = 0;
    for (int k = 0; k < 8; k++) begin
      total += int'(bits[k]);
    end
    return total;
  endfunction

  function automatic int lane_entries(input logic [7:0] active, input logic [7:0][5:0] entry);
    int total;
    total = 0;
    for (int k = 0; k < 8; k++) begin
      logic repeated;
      repeated = 1'b0;
      for (int m = 0; m < k; m++) begin
        if (active[m] && entry[m] == entry[k]) begin
          repeated = 1'b1;
        end
      end
      if (active[k] && !repeated) begin
        total += 1;
      end
    end
    return total;
  endfunction

  logic [7:0]      lane_wanted;
  logic [7:0][5:0] lane_wanted_entry;

  always_comb begin
    lane_wanted = '0;
    lane_wanted_entry = '0;
    for (int j = 0; j < LANES; j++) begin
      int product;
      product = LANES * int'(lane_slot_next) + j;
      if (lane_valid_next[j]) begin
        lane_wanted[2 * j] = 1'b1;
        lane_wanted[2 * j + 1] = 1'b1;
        lane_wanted_entry[2 * j] = {1'b0, product >= 16, lane_tone_next.newest};
        lane_wanted_entry[2 * j + 1] = {1'b0, product >= 16, lane_tone_next.newest - 4'(product % 16)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_ones(read_enable_next) <= 8);
      assert (count_ones({6'd0, read_enable_next[MUL_B_PORT:MUL_A_PORT]}) <= 2);
      assert (count_ones({2'd0, rebuild00, rebuild01, rebuild10, rebuild11, rotate0, rotate1}) <= 1);
      assert (count_ones({6'd0, subtract0, subtract1}) <= 1);
      assert (count_ones({4'd0, received0, residual0, received1, residual1}) <= 1);
      assert (count_ones({3'd0, read_enable_next[7:LANE_PORT]}) <= 5);
      assert (lane_entries(lane_wanted, lane_wanted_entry) <= 5);
      for (int j = 0; j < LANES; j++) begin
        if (lane_valid_next[j]) begin
          assert (read_address_next[LANE_PORT + ((LANES == 3 && j > 0) ? 1 : 0)] == lane_wanted_entry[2 * j]);
          assert (read_address_next[LANE_PORT + NEWEST_PORTS + j] == lane_wanted_entry[2 * j + 1]);
        end
      end
    end
  end

  // History: the lag-15 product of chain c reads the entry that the next residual of
  // chain c replaces, and it must have been read in an earlier cycle than that write,
  // or the forwarding path would hand it the new residual.
  logic [1:0]      history_written;
  logic [1:0]      lag15_read;
  logic [1:0][5:0] lag15_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_written <= '0;
      lag15_read <= '0;
      lag15_entry <= '0;
    end else begin
      if (residual_enable) begin
        assert (!history_written[residual_address[4]]
                || (lag15_read[residual_address[4]] && lag15_entry[residual_address[4]] == residual_address));
        history_written[residual_address[4]] <= 1'b1;
        lag15_read[residual_address[4]] <= 1'b0;
      end
      for (int j = 0; j < LANES; j++) begin
        int         product;
        logic [5:0] older;
        product = LANES * int'(lane_index) + j;
        older = read_address[LANE_PORT + NEWEST_PORTS + j];
        if (lane_valid[j] && product % 16 == 15) begin
          lag15_read[product / 16] <= 1'b1;
          lag15_entry[product / 16] <= older;
        end
      end
    end
  end

endmodule
