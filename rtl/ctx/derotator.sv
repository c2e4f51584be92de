// Dump reader, carrier derotation of every dump and the carrier loop of one context.
module derotator
  import ctx_pkg::*;
#(
  parameter int NUM_CORR = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               flush,

  input  logic                      dump_valid,
  input  logic [2*DUMP_WIDTH-1:0]    dump_data,

  input  logic               head_valid,
  input  window_t            head_window,
  output logic               head_pop,

  input  logic               first_symbol_valid,
  input  logic [24:0]        first_symbol,

  input  logic [7:0]         loop_shifts,
  input  logic               loop_reset,
  input  logic               addback_enable,   // the context owns the slot and follows sub
  input  logic signed [12:0] addback_i,
  input  logic signed [12:0] addback_q,

  output logic               sample_valid,
  output logic               sample_search,
  output logic               sample_search_first,
  output logic               sample_search_last,
  output logic               sample_accumulate,
  output logic               sample_accumulate_first,
  output logic [5:0]         sample_position,
  output logic [9:0]         sample_offset,     // base plus position, not reduced
  output logic [8:0]         sample_lag,
  output logic [1:0]         sample_symbol,
  output logic signed [DUMP_WIDTH:0] sample_i,
  output logic signed [DUMP_WIDTH:0] sample_q,

  output logic               window_done,
  output logic               accumulate_done,
  output logic [24:0]        accumulate_symbol,

  output logic               loop_update,
  output logic [15:0]        loop_phase,
  output logic [15:0]        loop_step,
  output logic [24:0]        loop_symbol,

  output logic               end_found,
  output logic [31:0]        end_index,
  output logic [1:0]         end_symbol,

  output logic               pipeline_busy,
  output logic               busy
);

  localparam int PEAK_POSITION = NUM_CORR - 8;
  localparam int PRODUCT_WIDTH = DUMP_WIDTH + 9;
  localparam int LOOP_WIDTH = DUMP_WIDTH + 3;

  // READER
  logic [5:0]  reader_position_q;
  logic [24:0] reader_symbol_q;
  logic [1:0]  reader_relative_q;
  logic [15:0] window_phase_q;
  logic [15:0] loop_phase_q;
  logic        skip_window;
  logic        last_dump;
  logic [15:0] dump_phase;

  assign skip_window = head_valid && !head_window.active;
  assign last_dump = dump_valid && reader_position_q == 6'(NUM_CORR - 1);
  assign head_pop = skip_window || last_dump;

  // The phase of a window is taken with its first dump, after the loop has used the window before
  assign dump_phase = (reader_position_q != 6'd0) ? window_phase_q : head_window.search ? 16'd0 : loop_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_position_q <= 6'd0;
      reader_symbol_q <= 25'd0;
      reader_relative_q <= 2'd0;
      window_phase_q <= 16'd0;
    end else if (start || flush) begin
      reader_position_q <= 6'd0;
      reader_relative_q <= 2'd0;
    end else begin
      if (dump_valid) begin
        reader_position_q <= last_dump ? 6'd0 : reader_position_q + 6'd1;
        window_phase_q <= dump_phase;
      end
      if (first_symbol_valid) begin
        reader_symbol_q <= first_symbol;
      end else if (head_pop) begin
        reader_symbol_q <= reader_symbol_q + 25'd1;
      end
      if (head_pop) begin
        reader_relative_q <= reader_relative_q + 2'd1;
      end
    end
  end

  logic [24:0] accumulate_symbol_q;
  logic [24:0] loop_window_symbol_q;

  always_ff @(posedge clk) begin
    if (dump_valid && reader_position_q == 6'd0 && head_window.accumulate_first) begin
      accumulate_symbol_q <= reader_symbol_q;
    end
    if (dump_valid && reader_position_q == 6'(PEAK_POSITION)) begin
      loop_window_symbol_q <= reader_symbol_q;
    end
  end

  logic window_done_q;
  logic accumulate_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done_q <= 1'b0;
      accumulate_done_q <= 1'b0;
    end else begin
      window_done_q <= last_dump && !flush;
      accumulate_done_q <= last_dump && !flush && head_window.accumulate_last;
    end
  end

  assign window_done = window_done_q;
  assign accumulate_done = accumulate_done_q;
  assign accumulate_symbol = accumulate_symbol_q;

  // TRIG LOOKUP
  logic signed [8:0] cosine;
  logic signed [8:0] sine;

  trig_table u_trig_table (
    .phase(dump_phase[15:8]),
    .cosine(cosine),
    .sine(sine)
  );

  // READ STAGE
  // The rotation uses three products: k1 = C (dI + dQ), k2 = dI (-S - C) and k3 = dQ (C - S)
  // give dI C + dQ S = k1 - k3 and dQ C - dI S = k1 + k2. |C| + |S| stays at 182 or less,
  // so both table sums fit nine bits.
  logic signed [DUMP_WIDTH-1:0] dump_i;
  logic signed [DUMP_WIDTH-1:0] dump_q;

  assign dump_i = dump_data[2*DUMP_WIDTH-1:DUMP_WIDTH];
  assign dump_q = dump_data[DUMP_WIDTH-1:0];

  logic               read_valid_q;
  logic signed [DUMP_WIDTH-1:0] read_i_q;
  logic signed [DUMP_WIDTH-1:0] read_q_q;
  logic signed [DUMP_WIDTH:0]   read_sum_q;
  logic signed [8:0]  read_cosine_q;
  logic signed [8:0]  read_negative_sum_q;
  logic signed [8:0]  read_difference_q;
  window_t            read_window_q;
  logic [5:0]         read_position_q;
  logic [9:0]         read_offset_q;
  logic [1:0]         read_symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= dump_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    read_i_q <= dump_i;
    read_q_q <= dump_q;
    read_sum_q <= (DUMP_WIDTH + 1)'(dump_i) + (DUMP_WIDTH + 1)'(dump_q);
    read_cosine_q <= cosine;
    read_negative_sum_q <= -sine - cosine;
    read_difference_q <= cosine - sine;
    read_window_q <= head_window;
    read_position_q <= reader_position_q;
    read_offset_q <= {1'b0, head_window.base} + {4'd0, reader_position_q};
    read_symbol_q <= reader_relative_q;
  end

  // MULTIPLY STAGE
  logic               multiply_valid_q;
  logic signed [PRODUCT_WIDTH:0]   product_sum_q;
  logic signed [PRODUCT_WIDTH-1:0] product_i_q;
  logic signed [PRODUCT_WIDTH-1:0] product_q_q;
  window_t            multiply_window_q;
  logic [5:0]         multiply_position_q;
  logic [9:0]         multiply_offset_q;
  logic [1:0]         multiply_symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
    end else begin
      multiply_valid_q <= read_valid_q && !flush;
    end
  end

  always_ff @(posedge clk) begin
    product_sum_q <= read_sum_q * read_cosine_q;
    product_i_q <= read_i_q * read_negative_sum_q;
    product_q_q <= read_q_q * read_difference_q;
    multiply_window_q <= read_window_q;
    multiply_position_q <= read_position_q;
    multiply_offset_q <= read_offset_q;
    multiply_symbol_q <= read_symbol_q;
  end

  // SUM STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_WIDTH:0] rotated_i;      // rounding bits and unused range
  logic signed [PRODUCT_WIDTH:0] rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          sum_valid_q;
  logic signed [DUMP_WIDTH:0]    sum_i_q;
  logic signed [DUMP_WIDTH:0]    sum_q_q;
  /* verilator lint_off UNUSEDSIGNAL */
  window_t            sum_window_q;       // active, base and accumulate_last are spent at the read stage
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         sum_position_q;
  logic [9:0]         sum_offset_q;
  logic [8:0]         sum_lag_q;
  logic [1:0]         sum_symbol_q;

  assign rotated_i = product_sum_q - (PRODUCT_WIDTH + 1)'(product_q_q) + (PRODUCT_WIDTH + 1)'(64);
  assign rotated_q = product_sum_q + (PRODUCT_WIDTH + 1)'(product_i_q) + (PRODUCT_WIDTH + 1)'(64);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= multiply_valid_q && !flush;
    end
  end

  // The result gains one bit over the dump
  always_ff @(posedge clk) begin
    sum_i_q <= rotated_i[DUMP_WIDTH+7:7];
    sum_q_q <= rotated_q[DUMP_WIDTH+7:7];
    sum_window_q <= multiply_window_q;
    sum_position_q <= multiply_position_q;
    sum_offset_q <= multiply_offset_q;
    sum_lag_q <= (multiply_offset_q >= 10'd496) ? 9'(multiply_offset_q - 10'd496) : multiply_offset_q[8:0];
    sum_symbol_q <= multiply_symbol_q;
  end

  assign sample_valid = sum_valid_q;
  assign sample_search = sum_window_q.search;
  assign sample_search_first = sum_window_q.search_first;
  assign sample_search_last = sum_window_q.search_last;
  assign sample_accumulate = sum_window_q.accumulate;
  assign sample_accumulate_first = sum_window_q.accumulate_first;
  assign sample_position = sum_position_q;
  assign sample_offset = sum_offset_q;
  assign sample_lag = sum_lag_q;
  assign sample_symbol = sum_symbol_q;
  assign sample_i = sum_i_q;
  assign sample_q = sum_q_q;

  // LOOP SAMPLE
  logic               loop_candidate;
  logic               loop_addback;
  logic               loop_ended_q;
  logic               loop_valid_q;
  logic signed [LOOP_WIDTH-1:0] loop_i_q;
  logic signed [LOOP_WIDTH-1:0] loop_q_q;
  logic               loop_acquire_first_q;
  logic               loop_acquire_second_q;
  logic               loop_track_q;
  logic               loop_track_first_q;
  logic [7:0]         loop_word_offset_q;
  logic [1:0]         loop_relative_q;

  assign loop_candidate = sum_valid_q && !flush && !loop_ended_q && sum_position_q == 6'(PEAK_POSITION)
                       && (sum_window_q.acquire_first || sum_window_q.acquire_second || sum_window_q.accumulate || sum_window_q.track);
  // The slot has removed K * a_t from the dump at the tracked lag, so it is restored. Ownership
  // is read as the dump is derotated, not when its window started: a load that starts a replay
  // makes the context the owner during a window, and the words it takes after the replay carry
  // the slot's replica.
  assign loop_addback = sum_window_q.track && addback_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid_q <= 1'b0;
    end else begin
      loop_valid_q <= loop_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_candidate) begin
      loop_i_q <= LOOP_WIDTH'(sum_i_q) + (loop_addback ? LOOP_WIDTH'(addback_i) : LOOP_WIDTH'(0));
      loop_q_q <= LOOP_WIDTH'(sum_q_q) + (loop_addback ? LOOP_WIDTH'(addback_q) : LOOP_WIDTH'(0));
      loop_acquire_first_q <= sum_window_q.acquire_first;
      loop_acquire_second_q <= sum_window_q.acquire_second;
      loop_track_q <= sum_window_q.track;
      loop_track_first_q <= sum_window_q.track_first;
      loop_word_offset_q <= sum_offset_q[9:2];
      loop_relative_q <= sum_symbol_q;
    end
  end

  // PREAMBLE END
  // The first track window ends the preamble on an I part of zero or less, and a later one
  // when its I part falls below a quarter of the first window's
  logic signed [LOOP_WIDTH-1:0] reference_i_q;
  logic signed [LOOP_WIDTH+1:0] loop_i_scaled;
  logic               first_window_ended;
  logic               later_window_ended;
  logic               preamble_ended;

  assign loop_i_scaled = {loop_i_q, 2'b00};
  assign first_window_ended = loop_i_q[LOOP_WIDTH-1] || loop_i_q == '0;
  assign later_window_ended = loop_i_scaled < (LOOP_WIDTH + 2)'(reference_i_q);
  assign preamble_ended = loop_valid_q && loop_track_q && (loop_track_first_q ? first_window_ended : later_window_ended);

  always_ff @(posedge clk) begin
    if (loop_valid_q && loop_track_first_q) begin
      reference_i_q <= loop_i_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_ended_q <= 1'b0;
    end else if (start || loop_reset) begin
      loop_ended_q <= 1'b0;
    end else if (preamble_ended) begin
      loop_ended_q <= 1'b1;
    end
  end

  // E is 4 * (31 n + offset / 4) + offset mod 4. It passes the wrap by less than 140,
  // and every index at or above the wrap has its top five bits set.
  logic        end_stage_valid_q;
  logic [29:0] end_symbol_times31_q;
  logic [7:0]  end_word_offset_q;
  logic [1:0]  end_relative_q;
  logic        end_found_q;
  logic [31:0] end_index_q;
  logic [1:0]  end_symbol_q;
  logic [31:0] end_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_stage_valid_q <= 1'b0;
      end_found_q <= 1'b0;
    end else begin
      end_stage_valid_q <= preamble_ended && !flush;
      end_found_q <= end_stage_valid_q && !flush;
    end
  end

  assign end_sum = {end_symbol_times31_q + {24'd0, end_word_offset_q[7:2]}, end_word_offset_q[1:0]};

  always_ff @(posedge clk) begin
    end_symbol_times31_q <= {loop_window_symbol_q, 5'd0} - {5'd0, loop_window_symbol_q};
    end_word_offset_q <= loop_word_offset_q;
    end_relative_q <= loop_relative_q;
    end_index_q <= (end_sum[31:27] == 5'b11111) ? {5'd0, end_sum[26:0]} : end_sum;
    end_symbol_q <= end_relative_q;
  end

  assign end_found = end_found_q;
  assign end_index = end_index_q;
  assign end_symbol = end_symbol_q;

  // CORDIC
  logic               cordic_start;
  logic               cordic_busy;
  logic               cordic_done;
  logic signed [15:0] angle;
  logic               cordic_pending_q;
  logic               update_acquire_first_q;
  logic               update_acquire_second_q;

  assign cordic_start = loop_valid_q && !preamble_ended && !flush;

  // The loop sample is below 2^13 and the CORDIC gain below 1.65, so x and y stay within
  // 16 bits and give the same angle as a 20-bit datapath
  cordic #(
    .WIDTH(16)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .x_in(16'(loop_i_q)),
    .y_in(16'(loop_q_q)),
    .busy(cordic_busy),
    .done(cordic_done),
    .angle(angle)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_pending_q <= 1'b0;
    end else if (flush || start || loop_reset) begin
      cordic_pending_q <= 1'b0;
    end else if (cordic_start) begin
      cordic_pending_q <= 1'b1;
    end else if (cordic_done) begin
      cordic_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_start) begin
      update_acquire_first_q <= loop_acquire_first_q;
      update_acquire_second_q <= loop_acquire_second_q;
    end
  end

  // LOOP UPDATE
  logic [15:0] step_correction;
  logic [15:0] phase_correction;
  logic [15:0] step_next;
  logic [15:0] loop_step_q;
  logic [24:0] loop_symbol_q;
  logic        loop_update_q;
  logic        apply_update;

  assign step_correction = 16'(angle >>> loop_shifts[7:4]);
  assign phase_correction = 16'(angle >>> loop_shifts[3:0]);
  assign step_next = loop_step_q + step_correction;
  assign apply_update = cordic_done && cordic_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_phase_q <= 16'd0;
      loop_step_q <= 16'd0;
      loop_symbol_q <= 25'd0;
      loop_update_q <= 1'b0;
    end else begin
      loop_update_q <= apply_update;
      if (start || loop_reset) begin
        loop_phase_q <= 16'd0;
        loop_step_q <= 16'd0;
      end else if (apply_update) begin
        loop_symbol_q <= loop_window_symbol_q + 25'd1;
        if (update_acquire_first_q) begin
          loop_phase_q <= loop_phase_q + angle;
          loop_step_q <= 16'd0;
        end else if (update_acquire_second_q) begin
          loop_phase_q <= loop_phase_q + {angle[14:0], 1'b0};
          loop_step_q <= angle;
        end else begin
          loop_phase_q <= loop_phase_q + step_next + phase_correction;
          loop_step_q <= step_next;
        end
      end
    end
  end

  assign loop_update = loop_update_q;
  assign loop_phase = loop_phase_q;
  assign loop_step = loop_step_q;
  assign loop_symbol = loop_symbol_q;

  assign pipeline_busy = read_valid_q || multiply_valid_q || sum_valid_q;
  assign busy = pipeline_busy || loop_valid_q || cordic_busy || end_stage_valid_q || end_found_q;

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
    end else if (checks_armed && !flush) begin
      assert (!(dump_valid && !(head_valid && head_window.active)));
      assert (!(dump_valid && reader_position_q == 6'd0 && !head_window.search && cordic_pending_q));
      assert (!(first_symbol_valid && head_pop));
    end
  end

  // End test against the plan's form, with the first window's I part as the reference there
  logic signed [LOOP_WIDTH+1:0] check_reference_i;

  assign check_reference_i = loop_track_first_q ? (LOOP_WIDTH + 2)'(loop_i_q) : (LOOP_WIDTH + 2)'(reference_i_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checks_armed && loop_valid_q && loop_track_q) begin
      end_test_exact: assert (preamble_ended == (check_reference_i <= 0 || loop_i_scaled < check_reference_i));
    end
  end

endmodule
