// Window plan of the bank: descriptors per symbol, base codes for the line and the descriptor queue.
module window_schedule
  import ctx_pkg::*;
#(
  parameter int NUM_CORR = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,

  input  logic [30:0] code_positive,
  input  logic [30:0] code_negative,
  input  logic [7:0]  accumulate_windows,

  input  logic        word_present,
  input  logic [6:0]  word_position,
  input  logic        symbol_start,
  output logic [15:0] line_head,

  input  logic        detect_request,
  input  logic [8:0]  detect_lag,
  input  logic [1:0]  detect_symbol,
  input  logic        end_request,
  input  logic [1:0]  end_symbol,

  output logic        head_valid,
  output window_t     head_window,
  input  logic        head_pop,

  output logic        tracking,
  output logic [8:0]  accumulate_base,
  output logic [8:0]  peak_lag,
  output logic        busy
);

  localparam int GROUPS = (SYMBOL_SAMPLES + NUM_CORR - 1) / NUM_CORR;
  localparam int PEAK_POSITION = NUM_CORR - 8;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_SEARCH = 2'd1;
  localparam logic [1:0] MODE_ACCUMULATE = 2'd2;
  localparam logic [1:0] MODE_TRACK = 2'd3;

  localparam logic [1:0] STEP_WAIT = 2'd0;
  localparam logic [1:0] STEP_ACQUIRE_FIRST = 2'd1;
  localparam logic [1:0] STEP_ACQUIRE_SECOND = 2'd2;
  localparam logic [1:0] STEP_ACCUMULATE = 2'd3;

  // PLAN STATE
  logic [1:0] mode_q;
  logic [4:0] group_q;
  logic [9:0] search_base_q;
  logic [1:0] step_q;
  logic [7:0] accumulate_left_q;
  logic       track_first_q;
  logic [8:0] accumulate_base_q;
  logic [8:0] peak_lag_q;
  logic [1:0] generator_symbol_q;     // low bits of the symbol count since start

  // NEXT WINDOW
  window_t    next_window;
  logic [7:0] accumulate_total;

  assign accumulate_total = (accumulate_windows == 8'd0) ? 8'd1 : accumulate_windows;

  always_comb begin
    next_window = '0;
    case (mode_q)
      MODE_SEARCH: begin
        next_window.active = group_q < 5'(GROUPS);
        next_window.search = group_q < 5'(GROUPS);
        next_window.search_first = group_q == 5'd0;
        next_window.search_last = group_q == 5'(GROUPS - 1);
        next_window.base = search_base_q[8:0];
      end
      MODE_ACCUMULATE: begin
        next_window.active = step_q != STEP_WAIT;
        next_window.acquire_first = step_q == STEP_ACQUIRE_FIRST;
        next_window.acquire_second = step_q == STEP_ACQUIRE_SECOND;
        next_window.accumulate = step_q == STEP_ACCUMULATE;
        next_window.accumulate_first = step_q == STEP_ACCUMULATE && accumulate_left_q == accumulate_total;
        next_window.accumulate_last = step_q == STEP_ACCUMULATE && accumulate_left_q == 8'd1;
        next_window.base = accumulate_base_q;
      end
      MODE_TRACK: begin
        next_window.active = 1'b1;
        next_window.track = 1'b1;
        next_window.track_first = track_first_q;
        next_window.base = accumulate_base_q;
      end
      default: begin
        next_window = '0;
      end
    endcase
  end

  // DECISIONS
  // A decision about window X arrives while the generator is in X+1 or X+2. The plan
  // resumes at X+3, and a window X+2 already started is cancelled before any dump.
  logic       detect_pending_q;
  logic [8:0] detect_lag_q;
  logic [1:0] detect_symbol_q;
  logic       end_pending_q;
  logic [1:0] end_symbol_q;
  logic       apply_detect;
  logic       apply_end;
  logic [1:0] detect_distance;
  logic [1:0] end_distance;
  logic       cancel_current;
  logic [9:0] detect_base_wide;
  logic [8:0] detect_base;

  assign apply_detect = detect_pending_q && !symbol_start;
  assign apply_end = end_pending_q && !symbol_start && !detect_pending_q;
  assign detect_distance = generator_symbol_q - detect_symbol_q;
  assign end_distance = generator_symbol_q - end_symbol_q;
  assign cancel_current = (apply_detect && detect_distance == 2'd2) || (apply_end && end_distance == 2'd2);
  assign detect_base_wide = {1'b0, detect_lag_q} + 10'(SYMBOL_SAMPLES - PEAK_POSITION);
  assign detect_base = (detect_base_wide >= 10'(SYMBOL_SAMPLES)) ? 9'(detect_base_wide - 10'(SYMBOL_SAMPLES)) : detect_base_wide[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_pending_q <= 1'b0;
      detect_lag_q <= 9'd0;
      detect_symbol_q <= 2'd0;
      end_pending_q <= 1'b0;
      end_symbol_q <= 2'd0;
    end else if (start || stop) begin
      detect_pending_q <= 1'b0;
      end_pending_q <= 1'b0;
    end else begin
      if (detect_request) begin
        detect_pending_q <= 1'b1;
        detect_lag_q <= detect_lag;
        detect_symbol_q <= detect_symbol;
      end else if (apply_detect) begin
        detect_pending_q <= 1'b0;
      end
      if (end_request) begin
        end_pending_q <= 1'b1;
        end_symbol_q <= end_symbol;
      end else if (apply_end) begin
        end_pending_q <= 1'b0;
      end
    end
  end

  // PLAN SEQUENCE
  logic advance;

  assign advance = word_present && symbol_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      group_q <= 5'd0;
      search_base_q <= 10'd0;
      step_q <= STEP_WAIT;
      accumulate_left_q <= 8'd0;
      track_first_q <= 1'b0;
      accumulate_base_q <= 9'd0;
      peak_lag_q <= 9'd0;
      generator_symbol_q <= 2'd3;
    end else if (stop) begin
      mode_q <= MODE_IDLE;
    end else if (start) begin
      mode_q <= MODE_SEARCH;
      group_q <= 5'd0;
      search_base_q <= 10'd0;
      generator_symbol_q <= 2'd3;
    end else if (apply_detect) begin
      mode_q <= MODE_ACCUMULATE;
      step_q <= (detect_distance == 2'd2) ? STEP_ACQUIRE_FIRST : STEP_WAIT;
      accumulate_left_q <= accumulate_total;
      accumulate_base_q <= detect_base;
      peak_lag_q <= detect_lag_q;
    end else if (apply_end) begin
      mode_q <= MODE_SEARCH;
      group_q <= (end_distance == 2'd2) ? 5'd0 : 5'(GROUPS);
      search_base_q <= 10'd0;
    end else if (advance) begin
      generator_symbol_q <= generator_symbol_q + 2'd1;
      case (mode_q)
        MODE_SEARCH: begin
          if (group_q == 5'(GROUPS)) begin
            group_q <= 5'd0;
            search_base_q <= 10'd0;
          end else begin
            group_q <= group_q + 5'd1;
            search_base_q <= search_base_q + 10'(NUM_CORR);
          end
        end
        MODE_ACCUMULATE: begin
          if (step_q != STEP_ACCUMULATE) begin
            step_q <= step_q + 2'd1;
          end else if (accumulate_left_q == 8'd1) begin
            mode_q <= MODE_TRACK;
            track_first_q <= 1'b1;
          end else begin
            accumulate_left_q <= accumulate_left_q - 8'd1;
          end
        end
        MODE_TRACK: begin
          track_first_q <= 1'b0;
        end
        default: begin
          mode_q <= MODE_IDLE;
        end
      endcase
    end
  end

  // GENERATOR WINDOWS
  logic    current_active_q;
  logic [8:0] current_base_q;
  logic    previous_active_q;
  logic [8:0] previous_base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active_q <= 1'b0;
      current_base_q <= 9'd0;
      previous_active_q <= 1'b0;
      previous_base_q <= 9'd0;
    end else if (start || stop) begin
      current_active_q <= 1'b0;
      previous_active_q <= 1'b0;
    end else if (advance) begin
      current_active_q <= next_window.active;
      current_base_q <= next_window.base;
      previous_active_q <= current_active_q;
      previous_base_q <= current_base_q;
    end else if (cancel_current) begin
      current_active_q <= 1'b0;
    end
  end

  // BASE CODES
  // Codes are those of position 0; the line delays them by k samples for position k.
  // Within a window, sample d = 4t + lane - B carries chip d / 16 when d is a multiple of
  // 16 from 0 to 480. With t = 4r + s, only lane B[1:0] of a word with s = B[3:2] holds
  // such a sample, and its chip is r - B[8:4], or r + 31 - B[8:4] in the window before.
  // Bit fields of the base thus replace a wide subtraction on the word's own cycle.
  logic             window_active [2];
  logic [8:0]       window_base [2];
  logic [4:0]       word_chip;
  logic [1:0]       word_step;
  logic [1:0]       window_hit;
  logic [4:0]       window_chip [2];
  logic [4:0]       chip_index;
  logic [1:0]       hit_lane;
  logic [1:0]       kind;
  logic             chip_positive;
  logic             chip_negative;

  assign window_active[0] = advance ? next_window.active : current_active_q;
  assign window_base[0] = advance ? next_window.base : current_base_q;
  assign window_active[1] = advance ? current_active_q : previous_active_q;
  assign window_base[1] = advance ? current_base_q : previous_base_q;
  assign word_chip = word_position[6:2];
  assign word_step = word_position[1:0];

  // Current window
  assign window_chip[0] = word_chip - window_base[0][8:4];
  assign window_hit[0] = window_active[0]
                      && word_step == window_base[0][3:2]
                      && word_chip >= window_base[0][8:4]
                      && window_chip[0] != 5'd31;

  // Window before, 31 chips further on
  assign window_chip[1] = word_chip + ~window_base[1][8:4];
  assign window_hit[1] = window_active[1]
                      && word_step == window_base[1][3:2]
                      && word_chip < window_base[1][8:4];

  assign chip_index = window_hit[1] ? window_chip[1] : window_chip[0];
  assign hit_lane = window_hit[1] ? window_base[1][1:0] : window_base[0][1:0];
  assign chip_positive = code_positive[chip_index] & ~code_negative[chip_index];
  assign chip_negative = code_negative[chip_index] & ~code_positive[chip_index];
  assign kind = (chip_index == 5'd0) ? CODE_FIRST : (chip_index == 5'd30) ? CODE_LAST : CODE_MIDDLE;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      line_head[(3 - lane) * 4 +: 4] = (window_hit != 2'b00 && hit_lane == 2'(lane)) ? {kind, chip_positive, chip_negative} : 4'd0;
    end
  end

  // DESCRIPTOR QUEUE
  // Every started window is queued, so that the reader counts symbols
  window_t    queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_active_q;
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;
  logic       push;
  logic       pop;
  logic [1:0] tail_pointer;

  assign push = advance && mode_q != MODE_IDLE;
  assign pop = head_pop && count_q != 3'd0;
  assign tail_pointer = write_pointer_q - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else if (start || stop) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_pointer_q] <= next_window;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_active_q <= '0;
    end else if (push) begin
      queue_active_q[write_pointer_q] <= next_window.active;
    end else if (cancel_current) begin
      queue_active_q[tail_pointer] <= 1'b0;
    end
  end

  always_comb begin
    head_window = queue_q[read_pointer_q];
    head_window.active = queue_active_q[read_pointer_q];
  end

  assign head_valid = count_q != 3'd0;

  assign tracking = mode_q == MODE_TRACK;
  assign accumulate_base = accumulate_base_q;
  assign peak_lag = peak_lag_q;
  assign busy = count_q != 3'd0;

  // CHECKS
  // The checks wait for a falling edge of the reset, since flip-flops behind a
  // closed clock gate take their reset only on that edge in simulation.
  // Nothing but the checks reads this register, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always @(negedge rst_n) begin
    checks_armed <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checks_armed) begin
      assert (!(push && count_q == 3'(QUEUE_DEPTH)));
      assert (!(apply_detect && detect_distance != 2'd1 && detect_distance != 2'd2));
      assert (!(apply_end && end_distance != 2'd1 && end_distance != 2'd2));
      assert (window_hit != 2'b11);
    end
  end

endmodule
