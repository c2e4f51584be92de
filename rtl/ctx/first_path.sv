// First-path search over the finished CIR of the bank, with noise, peak, fraction and the 16 strongest taps.
module first_path #(
  parameter int NUM_CORR = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abandon,

  input  logic [8:0]   base,
  input  logic [7:0]   threshold_multiplier,
  input  logic [15:0]  tap_gain,
  input  logic [4:0]   nonzero_chips,

  output logic         read_valid,
  output logic [8:0]   read_lag,
  input  logic         read_data_valid,
  input  logic [31:0]  read_data,

  output logic         busy,
  output logic         done,
  output logic [5:0]   first_path_position,
  output logic [5:0]   peak_position,
  output logic [5:0]   fraction,
  output logic [16:0]  peak_magnitude,
  output logic [16:0]  noise,
  output logic [24:0]  tap_head,
  input  logic         tap_rotate,
  output logic signed [12:0] addback_i,
  output logic signed [12:0] addback_q
);

  localparam int PEAK_POSITION = NUM_CORR - 8;
  localparam int TAPS = 16;
  localparam int FIRST_PATH_PASS = TAPS;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_PASS = 3'd1;
  localparam logic [2:0] STATE_NEXT = 3'd2;
  localparam logic [2:0] STATE_DIVIDE = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;
  localparam logic [2:0] STATE_ADDBACK = 3'd5;

  logic [2:0] state_q;
  logic [4:0] pass_q;
  logic       tap_pass;
  logic       first_path_pass;
  logic       tap_busy;
  logic       tap_done;
  logic [7:0] addback_tap_i_q;
  logic [7:0] addback_tap_q_q;
  logic       divide_done;
  logic [5:0] pass_first_next;
  logic [5:0] pass_last_next;

  assign tap_pass = pass_q < 5'(TAPS);
  assign first_path_pass = pass_q == 5'(FIRST_PATH_PASS);

  // READ ISSUE
  // Each pass reads a run of bank positions, one a cycle, and each magnitude follows three cycles later
  logic [5:0]  issue_position_q;
  logic        issuing_q;
  logic [5:0]  pass_last_q;
  logic [9:0]  issue_offset;
  logic [5:0]  pass_first;
  logic [5:0]  search_low;

  assign issue_offset = {1'b0, base} + {4'd0, issue_position_q};
  assign read_valid = issuing_q;
  assign read_lag = (issue_offset >= 10'd496) ? 9'(issue_offset - 10'd496) : issue_offset[8:0];

  // RETURN
  // The magnitude is registered, since the SRAM data arrives from a register of its own
  logic [5:0]  return_position_q;
  logic [15:0] read_i;
  logic [15:0] read_q;
  logic        return_valid_q;
  logic [15:0] return_i_q;
  logic [15:0] return_q_q;
  logic [16:0] magnitude_q;
  logic        pass_end;

  assign read_i = read_data[31:16];
  assign read_q = read_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= read_data_valid && !abandon;
    end
  end

  always_ff @(posedge clk) begin
    return_i_q <= read_i;
    return_q_q <= read_q;
    magnitude_q <= (read_i[15] ? 17'd0 - {1'b1, read_i} : {1'b0, read_i})
               + (read_q[15] ? 17'd0 - {1'b1, read_q} : {1'b0, read_q});
  end

  assign pass_end = return_valid_q && return_position_q == pass_last_q;

  // TAP CANDIDATE
  // Taps are taken in order of magnitude, the lower position first on a tie, so each pass
  // looks for the largest entry below the one taken last
  logic        candidate_found_q;
  logic [16:0] candidate_magnitude_q;
  logic [5:0]  candidate_position_q;
  logic [15:0] candidate_i_q;
  logic [15:0] candidate_q_q;
  logic [16:0] previous_magnitude_q;
  logic [5:0]  previous_position_q;
  logic        below_previous;
  logic        take_candidate;

  assign below_previous = pass_q == 5'd0
                       || magnitude_q < previous_magnitude_q
                       || (magnitude_q == previous_magnitude_q && return_position_q > previous_position_q);
  assign take_candidate = return_valid_q && tap_pass && below_previous
                       && (!candidate_found_q || magnitude_q > candidate_magnitude_q);

  // NOISE AND PEAK
  logic [19:0] noise_sum_q;
  logic [16:0] noise_q;
  logic [5:0]  peak_position_q;
  logic [16:0] peak_magnitude_q;
  logic        scan_pass;

  assign scan_pass = return_valid_q && pass_q == 5'd0;

  // THRESHOLD
  logic        threshold_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] threshold_product;     // noise times an 8-bit multiplier uses 25 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] threshold_scaled;
  logic [16:0] threshold_q;

  serial_multiplier #(
    .MULTIPLICAND_WIDTH(18),
    .MULTIPLIER_WIDTH(8)
  ) u_threshold_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .start(state_q == STATE_NEXT && pass_q == 5'd0),
    .multiplicand({1'b0, noise_q}),
    .multiplier(threshold_multiplier),
    .done(threshold_done),
    .product(threshold_product)
  );

  assign threshold_scaled = threshold_product[24:2];

  always_ff @(posedge clk) begin
    if (threshold_done) begin
      threshold_q <= (threshold_scaled < {6'd0, peak_magnitude_q}) ? threshold_scaled[16:0] : peak_magnitude_q;
    end
  end

  // FIRST PATH SCAN
  logic        first_path_found_q;
  logic [5:0]  first_path_position_q;
  logic [16:0] before_magnitude_q;
  logic [16:0] path_before_q;
  logic [16:0] path_at_q;
  logic        first_path_return;

  assign search_low = (peak_position_q >= 6'd40) ? peak_position_q - 6'd32 : 6'd8;
  assign first_path_return = return_valid_q && first_path_pass;

  always_ff @(posedge clk) begin
    if (first_path_return) begin
      before_magnitude_q <= magnitude_q;
      if (return_position_q != pass_first && !first_path_found_q && magnitude_q >= threshold_q) begin
        first_path_position_q <= return_position_q;
        path_before_q <= before_magnitude_q;
        path_at_q <= magnitude_q;
      end
    end
  end

  // PASS SEQUENCE
  assign pass_first = first_path_pass ? search_low - 6'd1 : 6'd0;

  logic divide_start;
  logic divide_skip;

  assign divide_skip = path_before_q >= threshold_q;
  assign divide_start = state_q == STATE_NEXT && first_path_pass && !divide_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      pass_q <= 5'd0;
      issuing_q <= 1'b0;
      issue_position_q <= 6'd0;
      pass_last_q <= 6'd0;
      return_position_q <= 6'd0;
      candidate_found_q <= 1'b0;
      first_path_found_q <= 1'b0;
    end else if (abandon) begin
      state_q <= STATE_IDLE;
      issuing_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_PASS;
            pass_q <= 5'd0;
            issuing_q <= 1'b1;
            issue_position_q <= 6'd0;
            pass_last_q <= 6'(NUM_CORR - 1);
            return_position_q <= 6'd0;
            candidate_found_q <= 1'b0;
          end
        end
        STATE_PASS: begin
          if (issuing_q && issue_position_q == pass_last_q) begin
            issuing_q <= 1'b0;
          end else if (issuing_q) begin
            issue_position_q <= issue_position_q + 6'd1;
          end
          if (return_valid_q) begin
            return_position_q <= return_position_q + 6'd1;
          end
          if (take_candidate) begin
            candidate_found_q <= 1'b1;
          end
          if (first_path_return && return_position_q != pass_first && magnitude_q >= threshold_q) begin
            first_path_found_q <= 1'b1;
          end
          if (pass_end) begin
            state_q <= STATE_NEXT;
          end
        end
        STATE_NEXT: begin
          if (first_path_pass) begin
            state_q <= divide_skip ? STATE_FINISH : STATE_DIVIDE;
          end else begin
            state_q <= STATE_PASS;
            pass_q <= pass_q + 5'd1;
            issuing_q <= 1'b1;
            issue_position_q <= pass_first_next;
            pass_last_q <= pass_last_next;
            return_position_q <= pass_first_next;
            candidate_found_q <= 1'b0;
            first_path_found_q <= 1'b0;
          end
        end
        STATE_DIVIDE: begin
          if (divide_done) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (!tap_busy) begin
            state_q <= STATE_ADDBACK;
          end
        end
        STATE_ADDBACK: begin
          if (tap_done) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign pass_first_next = (pass_q == 5'(TAPS - 1)) ? search_low - 6'd1 : 6'd0;
  assign pass_last_next = (pass_q == 5'(TAPS - 1)) ? peak_position_q : 6'(NUM_CORR - 1);

  // SCAN RESULTS AND CANDIDATES
  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE && start) begin
      noise_sum_q <= 20'd0;
    end else if (scan_pass && return_position_q < 6'd8) begin
      noise_sum_q <= noise_sum_q + {3'd0, magnitude_q};
    end
    if (scan_pass && return_position_q == 6'd7) begin
      noise_q <= 17'((noise_sum_q + {3'd0, magnitude_q}) >> 3);
    end
    if (scan_pass && (return_position_q == 6'd8 || (return_position_q > 6'd8 && magnitude_q > peak_magnitude_q))) begin
      peak_position_q <= return_position_q;
      peak_magnitude_q <= magnitude_q;
    end
    if (take_candidate) begin
      candidate_magnitude_q <= magnitude_q;
      candidate_position_q <= return_position_q;
      candidate_i_q <= return_i_q;
      candidate_q_q <= return_q_q;
    end
    if (state_q == STATE_NEXT && tap_pass) begin
      previous_magnitude_q <= candidate_magnitude_q;
      previous_position_q <= candidate_position_q;
    end
  end

  // TAP SCALING
  logic               tap_start;
  logic               tap_done_i;
  logic               tap_done_q;
  logic               tap_busy_q;
  logic signed [31:0] scaled_product_i;
  logic signed [31:0] scaled_product_q;
  logic [5:0]         tap_position_q;

  // After the taps the same multipliers form K * a_t of the tap at the tracked position
  logic               addback_start;
  logic signed [15:0] multiplicand_i;
  logic signed [15:0] multiplicand_q;
  logic [15:0]        multiplier;

  assign tap_start = state_q == STATE_NEXT && tap_pass;
  assign addback_start = state_q == STATE_FINISH && !tap_busy;
  assign multiplicand_i = addback_start ? 16'(signed'(addback_tap_i_q)) : candidate_i_q;
  assign multiplicand_q = addback_start ? 16'(signed'(addback_tap_q_q)) : candidate_q_q;
  assign multiplier = addback_start ? {11'd0, nonzero_chips} : tap_gain;

  serial_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(16)
  ) u_tap_multiplier_i (
    .clk(clk),
    .rst_n(rst_n),
    .start(tap_start || addback_start),
    .multiplicand(multiplicand_i),
    .multiplier(multiplier),
    .done(tap_done_i),
    .product(scaled_product_i)
  );

  serial_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH(16)
  ) u_tap_multiplier_q (
    .clk(clk),
    .rst_n(rst_n),
    .start(tap_start || addback_start),
    .multiplicand(multiplicand_q),
    .multiplier(multiplier),
    .done(tap_done_q),
    .product(scaled_product_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_busy_q <= 1'b0;
    end else if (tap_start) begin
      tap_busy_q <= 1'b1;
    end else if (tap_done_i) begin
      tap_busy_q <= 1'b0;
    end
  end

  assign tap_busy = tap_busy_q;

  always_ff @(posedge clk) begin
    if (tap_start) begin
      tap_position_q <= candidate_position_q;
    end
  end

  // Rounded to 16 bits, then saturated to 8
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] rounded_i;      // the low half is the rounded-off part
  logic signed [32:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic [7:0]         saturated_i;
  logic [7:0]         saturated_q;

  assign rounded_i = scaled_product_i + 33'sd32768;
  assign rounded_q = scaled_product_q + 33'sd32768;
  assign shifted_i = rounded_i[32:16];
  assign shifted_q = rounded_q[32:16];
  assign saturated_i = (shifted_i > 17'sd127) ? 8'h7f : (shifted_i < -17'sd128) ? 8'h80 : shifted_i[7:0];
  assign saturated_q = (shifted_q > 17'sd127) ? 8'h7f : (shifted_q < -17'sd128) ? 8'h80 : shifted_q[7:0];

  // TAP STORE
  // Taps enter in order and leave in order, and an export rotates the store once round
  logic [16*22-1:0] tap_store_q;
  logic             tap_written;
  logic [9:0]       head_offset;

  assign tap_done = tap_done_i && tap_done_q;
  assign tap_written = tap_done && state_q != STATE_ADDBACK;

  always_ff @(posedge clk) begin
    if (tap_written) begin
      tap_store_q <= {tap_position_q, saturated_i, saturated_q, tap_store_q[16*22-1:22]};
    end else if (tap_rotate) begin
      tap_store_q <= {tap_store_q[21:0], tap_store_q[16*22-1:22]};
    end
  end

  assign head_offset = {1'b0, base} + {4'd0, tap_store_q[21:16]};
  assign tap_head = {(head_offset >= 10'd496) ? 9'(head_offset - 10'd496) : head_offset[8:0], tap_store_q[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addback_tap_i_q <= 8'd0;
      addback_tap_q_q <= 8'd0;
    end else if (state_q == STATE_IDLE && start) begin
      addback_tap_i_q <= 8'd0;
      addback_tap_q_q <= 8'd0;
    end else if (tap_written && tap_position_q == 6'(PEAK_POSITION)) begin
      addback_tap_i_q <= saturated_i;
      addback_tap_q_q <= saturated_q;
    end
  end

  // ADD-BACK PRODUCT
  logic signed [12:0] addback_i_q;
  logic signed [12:0] addback_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addback_i_q <= 13'sd0;
      addback_q_q <= 13'sd0;
    end else if (tap_done && state_q == STATE_ADDBACK) begin
      addback_i_q <= scaled_product_i[12:0];
      addback_q_q <= scaled_product_q[12:0];
    end
  end

  // FRACTION
  logic [22:0] divide_quotient;
  logic [16:0] threshold_excess;
  logic [16:0] path_rise;
  logic [5:0]  fraction_q;

  assign threshold_excess = threshold_q - path_before_q;
  assign path_rise = path_at_q - path_before_q;

  serial_divider #(
    .NUMERATOR_WIDTH(23),
    .DIVISOR_WIDTH(17)
  ) u_fraction_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .numerator({threshold_excess, 6'd0}),
    .divisor(path_rise),
    .done(divide_done),
    .quotient(divide_quotient)
  );

  always_ff @(posedge clk) begin
    if (state_q == STATE_NEXT && first_path_pass && divide_skip) begin
      fraction_q <= 6'd0;
    end else if (divide_done) begin
      fraction_q <= (divide_quotient > 23'd63) ? 6'd63 : divide_quotient[5:0];
    end
  end

  // RESULTS
  logic done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= state_q == STATE_ADDBACK && tap_done && !abandon;
    end
  end

  assign busy = state_q != STATE_IDLE || done_q;
  assign done = done_q;
  assign first_path_position = first_path_position_q;
  assign peak_position = peak_position_q;
  assign fraction = fraction_q;
  assign peak_magnitude = peak_magnitude_q;
  assign noise = noise_q;
  assign addback_i = addback_i_q;
  assign addback_q = addback_q_q;

endmodule
