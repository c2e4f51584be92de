// Lane deskew on the alignment marker, aligned word register and word index.
module deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       entry_ready,
  input  logic [3:0][13:0] entry,
  input  logic [3:0]       lane_active,
  input  logic [3:0]       lane_reset_break,
  input  logic [3:0]       overflow_break,
  input  logic             index_write,
  input  logic [31:0]      index_value,
  output logic [3:0]       pop,
  output logic [3:0]       flush,
  output logic             word_strobe,
  output logic             word_valid,
  output logic [47:0]      word_data,
  output logic [31:0]      word_index,
  output logic [31:0]      word_ahead_index,   // word_index + RESYNC_AHEAD, wrapped
  output logic [6:0]       word_position,
  output logic [15:0]      word_symbol,
  output logic             aligned,
  output logic             stream_break,
  output logic [3:0]       break_cause
);

  localparam logic [31:0] WRAP = 32'd4160749568;   // 124 x 2^25 words
  localparam int          WINDOW = 8;              // core cycles a held marker waits
  localparam int          SYMBOL_WORDS = 124;
  localparam int          RESYNC_AHEAD = 5;        // words a resync of replica_sub lands ahead

  // HEADS
  logic [3:0] head_valid;
  logic [3:0] head_marker;
  logic       all_ready;
  logic       all_marker;
  logic       some_marker;
  logic       mismatch;
  logic       break_now;
  logic       divider_busy;
  logic       divider_ending;   // the index is placed within W cycles
  logic       align_now;
  logic       word_out;

  for (genvar n = 0; n < 4; n++) begin : g_head
    assign head_valid[n] = entry[n][13];
    assign head_marker[n] = entry[n][12];
  end

  assign all_ready = &entry_ready;
  assign all_marker = all_ready & (&head_marker);
  assign some_marker = |(entry_ready & head_marker);

  // BREAKS
  // The words a lane pops just before the core sees its reset are cleared
  // entries, which can look like a marker mismatch. A mismatch is therefore
  // reported a few cycles late, and a lane reset seen meanwhile takes its place.
  localparam int MISMATCH_HOLD = 6;

  logic [MISMATCH_HOLD-1:0] mismatch_held;
  logic                     mismatch_report;
  logic                     break_event;

  assign mismatch = aligned & all_ready & some_marker & ~(&head_marker);
  assign break_now = (|lane_reset_break) | (|overflow_break) | index_write | mismatch;
  assign mismatch_report = mismatch_held[MISMATCH_HOLD-1];
  assign break_event = (|lane_reset_break) | (|overflow_break) | index_write | mismatch_report;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_held <= '0;
    end else if (|lane_reset_break) begin
      mismatch_held <= '0;
    end else begin
      mismatch_held <= {mismatch_held[MISMATCH_HOLD-2:0], mismatch};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_break <= 1'b0;
      break_cause <= 4'd0;
    end else begin
      stream_break <= break_event;
      break_cause <= {index_write, mismatch_report, |overflow_break, |lane_reset_break};
    end
  end

  // MARKER SEARCH
  // A held marker ages while alignment waits. A break drops it too: entries
  // behind it may have been lost. No marker is held while a lane is in reset
  // or flushed, nor while a written index is being divided unless the divider
  // ends within W: the lanes ahead would only fill their buffers, which the
  // largest skew leaves little room for.
  logic [3:0][2:0] age;
  logic [3:0]      holding;
  logic [3:0]      discard;
  logic [3:0]      expire;
  logic            holds_allowed;   // markers may be held, a cycle late

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_allowed <= 1'b0;
    end else begin
      holds_allowed <= (&lane_active) & divider_ending & ~index_write;
    end
  end

  assign align_now = ~aligned & all_marker & ~divider_busy & ~break_now;

  for (genvar n = 0; n < 4; n++) begin : g_search
    assign holding[n] = ~aligned & entry_ready[n] & head_marker[n] & holds_allowed;
    assign discard[n] = entry_ready[n] & ~(head_marker[n] & holds_allowed);
    assign expire[n] = holding[n] & (((age[n] == 3'(WINDOW - 1)) & ~align_now) | break_now);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age[n] <= 3'd0;
      end else if (!holding[n] || align_now || expire[n]) begin
        age[n] <= 3'd0;
      end else begin
        age[n] <= age[n] + 3'd1;
      end
    end
  end

  assign pop = aligned ? {4{all_ready}} : ({4{align_now}} | discard | expire);

  // FLUSH
  // The search pops at most one entry per cycle, which outruns a lane by only
  // one entry in about sixteen, so a backlog that a held marker leaves behind
  // would still stand at the next marker and push the heads apart by more
  // than W. Every lane is flushed at every break (lane reset, overflow, INDEX
  // write, mismatch) and whenever a held marker is dropped without alignment,
  // whatever ends the hold. The search after a break therefore starts from
  // empty buffers: the backlog that the skew gives the earliest lane while
  // aligned would otherwise fill its buffer within a hold of W cycles.
  // Flushing only the lane that dropped a marker would let the earliest lane
  // restart empty while the later lanes keep their backlog. The flush is
  // taken from registers, so it adds nothing behind the search's pop. A lane
  // never has two marker entries in a row.
  logic [3:0] held;       // held in the last cycle and not aligned
  logic       dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else begin
      held <= holding & {4{~align_now}};
    end
  end

  assign dropped = |(held & ~holding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 4'd0;
    end else begin
      flush <= {4{dropped | break_now}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (break_now) begin
      aligned <= 1'b0;
    end else if (align_now) begin
      aligned <= 1'b1;
    end
  end

  // ALIGNED WORD
  logic [31:0] next_index;
  logic [31:0] next_ahead;         // next_index + RESYNC_AHEAD, wrapped
  logic [6:0]  next_position;
  logic [15:0] next_symbol;

  assign word_out = ~break_now & (align_now | (aligned & all_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_strobe <= 1'b0;
    end else begin
      word_strobe <= word_out;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_out),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= 48'd0;
      word_index <= 32'd0;
      word_ahead_index <= 32'(RESYNC_AHEAD);
      word_position <= 7'd0;
      word_symbol <= 16'd0;
    end else begin
      word_valid <= &head_valid;
      word_data <= {entry[3][11:0], entry[2][11:0], entry[1][11:0], entry[0][11:0]};
      word_index <= next_index;
      word_ahead_index <= next_ahead;
      word_position <= next_position;
      word_symbol <= next_symbol;
    end
  end

  // WORD INDEX
  // Position and low symbol bits travel with the index, so no unit divides by 124
  logic [31:0] written_index;
  logic [5:0]  divider_count;
  logic [31:0] divider_dividend;
  logic [7:0]  divider_partial;
  logic [6:0]  divider_remainder;
  logic [14:0] divider_quotient;
  logic        divider_subtract;
  logic [3:1]  index_carry;        // bytes below all ones
  logic        index_last;         // index is WRAP - 1
  logic [31:0] index_increment;
  logic [3:1]  ahead_carry;
  logic        ahead_last;
  logic [31:0] ahead_increment;

  assign written_index = (index_value >= WRAP) ? index_value - WRAP : index_value;
  assign divider_busy = divider_count != 6'd0;
  assign divider_ending = divider_count <= 6'(WINDOW);
  assign divider_partial = {divider_remainder, divider_dividend[31]};
  assign divider_subtract = divider_partial >= 8'(SYMBOL_WORDS);

  // The index counts a byte at a time. Each byte's carry in and the wrap are
  // registered beside the index from the value before, because a 32-bit
  // increment as synthesized does not fit the cycle.
  assign index_increment[7:0] = next_index[7:0] + 8'd1;
  for (genvar k = 1; k < 4; k++) begin : g_index_byte
    assign index_increment[8*k +: 8] = next_index[8*k +: 8] + 8'(index_carry[k]);
  end

  // The resync index of replica_sub counts beside the index in the same way.
  // After an index write it is formed from the new index while the divider
  // runs, when no word is sent, and its carries one cycle later.
  assign ahead_increment[7:0] = next_ahead[7:0] + 8'd1;
  for (genvar k = 1; k < 4; k++) begin : g_ahead_byte
    assign ahead_increment[8*k +: 8] = next_ahead[8*k +: 8] + 8'(ahead_carry[k]);
  end

  logic divider_clk;
  logic next_clk;

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (index_write | divider_busy),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_count <= 6'd0;
      divider_dividend <= 32'd0;
      divider_remainder <= 7'd0;
      divider_quotient <= 15'd0;
    end else if (index_write) begin
      divider_count <= 6'd32;
      divider_dividend <= written_index;
      divider_remainder <= 7'd0;
      divider_quotient <= 15'd0;
    end else begin
      divider_count <= divider_count - 6'd1;
      divider_dividend <= {divider_dividend[30:0], 1'b0};
      divider_remainder <= divider_subtract ? 7'(divider_partial - 8'(SYMBOL_WORDS)) : divider_partial[6:0];
      divider_quotient <= {divider_quotient[13:0], divider_subtract};
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (index_write | (divider_count == 6'd2) | (divider_count == 6'd1) | word_out),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 32'd0;
      next_position <= 7'd0;
      next_symbol <= 16'd0;
      index_carry <= 3'd0;
      index_last <= 1'b0;
      next_ahead <= 32'(RESYNC_AHEAD);
      ahead_carry <= 3'd0;
      ahead_last <= 1'b0;
    end else if (index_write) begin
      next_index <= written_index;
      index_carry <= {&written_index[23:0], &written_index[15:0], &written_index[7:0]};
      index_last <= written_index == WRAP - 32'd1;
    end else if (divider_count == 6'd2) begin
      next_ahead <= (next_index >= WRAP - 32'(RESYNC_AHEAD)) ? next_index - (WRAP - 32'(RESYNC_AHEAD)) : next_index + 32'(RESYNC_AHEAD);
    end else if (divider_count == 6'd1) begin
      next_position <= divider_subtract ? 7'(divider_partial - 8'(SYMBOL_WORDS)) : divider_partial[6:0];
      next_symbol <= {divider_quotient[14:0], divider_subtract};
      ahead_carry <= {&next_ahead[23:0], &next_ahead[15:0], &next_ahead[7:0]};
      ahead_last <= next_ahead == WRAP - 32'd1;
    end else begin
      next_index <= index_last ? 32'd0 : index_increment;
      index_carry <= {next_index[23:0] == 24'hFFFFFE, next_index[15:0] == 16'hFFFE, next_index[7:0] == 8'hFE};
      index_last <= next_index == WRAP - 32'd2;
      next_ahead <= ahead_last ? 32'd0 : ahead_increment;
      ahead_carry <= {next_ahead[23:0] == 24'hFFFFFE, next_ahead[15:0] == 16'hFFFE, next_ahead[7:0] == 8'hFE};
      ahead_last <= next_ahead == WRAP - 32'd2;
      next_position <= (next_position == 7'(SYMBOL_WORDS - 1)) ? 7'd0 : next_position + 7'd1;
      next_symbol <= (next_position == 7'(SYMBOL_WORDS - 1)) ? next_symbol + 16'd1 : next_symbol;
    end
  end

endmodule
