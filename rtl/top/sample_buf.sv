// Sample ring of the last 1024 words in four SRAMs, and the replay source of the subtracted stream.
module sample_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        restart,
  input  logic        live_strobe,
  input  logic        live_valid,
  input  logic [47:0] live_data,
  input  logic [31:0] live_index,
  input  logic [6:0]  live_position,
  input  logic [15:0] live_symbol,
  input  logic        replay_request,
  input  logic        rewind_request,
  input  logic        replica_ready,
  output logic        source_strobe,
  output logic        source_valid,
  output logic [47:0] source_data,
  output logic [31:0] source_index,
  output logic        source_live,
  output logic        source_live_strobe,
  output logic [31:0] replay_due_index,
  output logic        replay_running,
  output logic        replay_start,
  output logic        replay_rewind,
  output logic        replay_first_word,
  output logic [31:0] replay_first_index,
  output logic [6:0]  replay_first_position,
  output logic [15:0] replay_first_symbol,
  output logic [15:0] replay_next_symbol,    // replay_first_symbol plus one
  output logic [15:0] replay_prior_symbol    // replay_first_symbol minus one
);

  localparam logic [31:0] WRAP = 32'd4160749568;
  localparam int          REPLAY_WORDS = 992;     // eight symbols
  localparam int          REWIND_WORDS = 868;     // seven symbols, for an end restart
  localparam int          REWIND_LIMIT = 952;     // farthest end restart start, lane aside
  localparam int          RING_WORDS = 1024;
  localparam int          SYMBOL_WORDS = 124;
  localparam int          FIFO_ROWS = 4;
  localparam int          ROWS_IN_FLIGHT = 5;     // the read register and the FIFO
  localparam logic [5:0]  INVALID_CODE = 6'b100000;

  // STORED FORM
  // A valid sample is clipped to -31..31, so that -32 in every field can mark
  // an invalid word.
  function automatic logic [47:0] stored_word(input logic valid, input logic [47:0] data);
    logic [47:0] result;
    for (int f = 0; f < 8; f++) begin
      if (!valid) begin
        result[6*f +: 6] = INVALID_CODE;
      end else if (data[6*f +: 6] == INVALID_CODE) begin
        result[6*f +: 6] = INVALID_CODE + 6'd1;
      end else begin
        result[6*f +: 6] = data[6*f +: 6];
      end
    end
    return result;
  endfunction

  // WRITE ROW
  logic [3:0][47:0] row_data;
  logic [31:0]      last_index;
  logic [6:0]       last_position;
  logic [15:0]      last_symbol;
  logic [4:0][15:0] last_symbol_back;   // last_symbol minus 6 to 10
  logic [10:0]      words_written;
  logic [10:0]      invalid_run;
  logic             row_writable;
  logic             word_writable;
  logic             row_writable_next;
  logic             write_request;
  logic             row_complete;
  logic [1:0]       live_lane;

  assign live_lane = live_index[1:0];
  assign row_complete = live_strobe & (live_lane == 2'd3);
  assign word_writable = live_valid | (invalid_run < 11'(RING_WORDS));
  assign row_writable_next = ((live_lane != 2'd0) & row_writable) | word_writable;
  assign write_request = row_complete & row_writable_next;

  // Banks behind clock gates
  logic [47:0] live_stored;

  assign live_stored = stored_word(live_valid, live_data);

  for (genvar k = 0; k < 4; k++) begin : g_row_word
    logic        word_clk;
    logic [47:0] word_q;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (live_strobe & (live_lane == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= 48'd0;
      end else begin
        word_q <= live_stored;
      end
    end

    assign row_data[k] = word_q;
  end

  logic last_clk;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (live_strobe),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= 32'd0;
      last_position <= 7'd0;
      last_symbol <= 16'd0;
      for (int k = 0; k < 5; k++) begin
        last_symbol_back[k] <= 16'd0 - 16'(6 + k);
      end
      row_writable <= 1'b0;
    end else begin
      last_index <= live_index;
      last_position <= live_position;
      last_symbol <= live_symbol;
      for (int k = 0; k < 5; k++) begin
        last_symbol_back[k] <= live_symbol - 16'(6 + k);
      end
      row_writable <= row_writable_next;
    end
  end

  // COMPLETED ROWS
  // The last two complete rows are held, the newer one also for the SRAM
  // write. Near the end of a replay the replay takes its words from here
  // while the rows' own reads would still be on their way; with one row only,
  // a live stream at full rate keeps it a few words behind for good.
  logic [3:0][47:0] held_data;
  logic [9:0]       held_row;
  logic [3:0][47:0] older_data;
  logic [9:0]       older_row;
  logic             held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (row_complete),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
      held_row <= 10'd0;
      older_data <= '0;
      older_row <= 10'd0;
    end else begin
      held_data <= {live_stored, row_data[2], row_data[1], row_data[0]};
      held_row <= live_index[11:2];
      older_data <= held_data;
      older_row <= held_row;
    end
  end

  // Written words and invalid run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_written <= 11'd0;
      invalid_run <= 11'd0;
    end else if (restart) begin
      words_written <= 11'd0;
      invalid_run <= 11'd0;
    end else if (live_strobe) begin
      words_written <= (words_written == 11'(RING_WORDS)) ? words_written : words_written + 11'd1;
      invalid_run <= live_valid ? 11'd0 : ((invalid_run == 11'(RING_WORDS)) ? invalid_run : invalid_run + 11'd1);
    end
  end

  // REPLAY STATE
  logic        replay_active;
  logic        start_replay;
  logic [31:0] due_index;          // next word the replay owes the subtracted stream
  logic [11:0] due_gap;            // last written index minus due_index
  logic [9:0]  fetch_row;
  logic [10:0] invalid_remaining;
  logic [2:0]  rows_outstanding;
  logic [1:0]  start_lane;
  logic [31:0] start_offset;
  logic [31:0] start_index;
  logic [10:0] start_words;
  logic        emit_replay;
  logic        rewind_start;
  logic        caught_up;
  logic        fetch_issue;
  logic        fifo_pop;

  // END RESTART START
  // An end restart goes back one symbol less. Both slots then wait for a
  // rotation job before the first word, about 60 cycles in all, which the
  // 32 words of slack left by an eight-symbol start would not cover. Behind a
  // running replay that lags more, it starts at the row of the word that
  // replay owes next, so that no index is skipped. The limit keeps row 6 of
  // the replay in the ring for a fill of up to 85 cycles.
  logic [8:0]  lag_rows;             // due_gap in whole rows
  logic [11:0] due_rows;             // one word more, rounded up to whole rows
  logic [9:0]  rewind_words;         // start offset of an end restart, lane aside
  logic [10:0] rewind_offset;

  always_comb begin
    if (start_replay) begin
      lag_rows = start_offset[10:2];
    end else if (!replay_active || due_gap[11]) begin
      lag_rows = 9'd0;
    end else begin
      lag_rows = due_gap[10:2];
    end
  end

  assign due_rows = {10'(lag_rows) + 10'd1, 2'b00};

  // Taken a cycle ahead, off the start path. The live index moves by one word
  // at most in that cycle, and a replay start in it gives its own offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_words <= 10'(REWIND_WORDS);
    end else if (due_rows >= 12'(REWIND_LIMIT)) begin
      rewind_words <= 10'(REWIND_LIMIT);
    end else if (due_rows >= 12'(REWIND_WORDS)) begin
      rewind_words <= due_rows[9:0];
    end else begin
      rewind_words <= 10'(REWIND_WORDS);
    end
  end

  assign rewind_offset = 11'(rewind_words) + 11'(start_lane);

  assign start_lane = last_index[1:0];
  assign start_offset = rewind_request ? 32'(rewind_offset) : 32'(REPLAY_WORDS) + 32'(start_lane);

  // Both offsets are whole symbols plus a remainder below one symbol
  logic [6:0] start_remainder;
  logic [4:0] start_symbols;

  assign start_remainder = rewind_request ? 7'(rewind_words - 10'(REWIND_WORDS)) + 7'(start_lane) : 7'(start_lane);
  assign start_symbols = (rewind_request ? 5'd7 : 5'd8) + 5'(last_position < start_remainder);
  assign start_index = (last_index >= start_offset) ? last_index - start_offset : last_index + (WRAP - start_offset);
  assign start_words = 11'(start_offset) + 11'd1;
  // An end restart replaces a running replay
  assign start_replay = ((replay_request & ~replay_active) | rewind_request) & (words_written != 11'd0) & ~restart;
  assign caught_up = replay_active & live_strobe & (due_gap == 12'hFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
    end else if (restart) begin
      replay_active <= 1'b0;
    end else if (start_replay) begin
      replay_active <= 1'b1;
    end else if (caught_up) begin
      replay_active <= 1'b0;
    end
  end

  // due_index + 1 in four 8-bit segments. A segment takes the carry when every
  // segment below it is all ones, which registered flags tell, so no carry
  // runs through more than one segment in a cycle. Synthesis had turned a
  // prefix tree over the whole index back into a 31-stage ripple chain, the
  // worst path of the top at global route in R11 (-1.43 ns).
  logic [3:0]  due_segment_ones;   // segment k of due_index is all ones
  logic [3:0]  due_segment_carry;
  logic [3:0]  due_next_ones;      // the flags of due_increment
  logic [31:0] due_increment;
  logic        due_wrap;           // due_index is WRAP - 1

  for (genvar k = 0; k < 4; k++) begin : g_due_segment
    if (k == 0) begin : g_first
      assign due_segment_carry[k] = 1'b1;
    end else begin : g_upper
      assign due_segment_carry[k] = &due_segment_ones[k-1:0];
    end
    assign due_increment[8*k +: 8] = due_segment_carry[k] ? due_index[8*k +: 8] + 8'd1 : due_index[8*k +: 8];
    assign due_next_ones[k] = due_segment_carry[k] ? (due_index[8*k +: 8] == 8'hFE) : due_segment_ones[k];
  end

  // WRAP is a whole number of top segments, so WRAP - 1 is all ones below them
  if (WRAP[23:0] != 24'd0) begin : g_wrap_segments
    $error("due_wrap needs WRAP to be a multiple of 2**24");
  end
  assign due_wrap = (&due_segment_ones[2:0]) & (due_index[31:24] == 8'(WRAP >> 24) - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_segment_ones <= 4'b0000;
    end else if (start_replay) begin
      for (int k = 0; k < 4; k++) begin
        due_segment_ones[k] <= &start_index[8*k +: 8];
      end
    end else if (emit_replay) begin
      due_segment_ones <= due_wrap ? 4'b0000 : due_next_ones;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_index <= 32'd0;
      due_gap <= 12'd0;
      invalid_remaining <= 11'd0;
    end else if (start_replay) begin
      due_index <= start_index;
      due_gap <= 12'(start_offset) + 12'(live_strobe);
      invalid_remaining <= (start_words > words_written) ? start_words - words_written : 11'd0;
    end else begin
      due_index <= emit_replay ? (due_wrap ? 32'd0 : due_increment) : due_index;
      due_gap <= due_gap + 12'(live_strobe) - 12'(emit_replay);
      invalid_remaining <= (emit_replay && invalid_remaining != 11'd0) ? invalid_remaining - 11'd1 : invalid_remaining;
    end
  end

  // The first replayed word, which a context started with the replay takes first
  logic first_word_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word_due <= 1'b0;
    end else if (restart) begin
      first_word_due <= 1'b0;
    end else if (start_replay) begin
      first_word_due <= 1'b1;
    end else if (emit_replay || caught_up) begin
      first_word_due <= 1'b0;
    end
  end

  // An end restart offers no word in its start cycle, so that a context
  // started then takes the new replay's first word and not the old stream's.
  assign rewind_start = start_replay & rewind_request;
  assign replay_first_word = first_word_due & emit_replay & ~rewind_start;
  assign replay_running = replay_active;
  assign replay_start = start_replay;
  assign replay_rewind = rewind_start;
  assign replay_first_index = start_index;
  assign replay_first_position = (last_position >= start_remainder) ? last_position - start_remainder : last_position + 7'(SYMBOL_WORDS) - start_remainder;

  // The first symbol and its neighbours are chosen from differences formed
  // as the live word is taken, since the choice comes late from the rewind
  // request and the replica generator still adds its fill words behind it
  assign replay_next_symbol = last_symbol_back[start_symbols - 5'd7];
  assign replay_first_symbol = last_symbol_back[start_symbols - 5'd6];
  assign replay_prior_symbol = last_symbol_back[start_symbols - 5'd5];

  // ROW FETCH
  // A row is read once the write row has moved past it
  logic [9:0] current_row;
  logic [9:0] due_row;
  logic [9:0] rows_behind_current;
  logic [9:0] fetch_lag;
  logic       fetch_committed;
  logic       fetch_behind_due;

  assign current_row = last_index[11:2];
  assign due_row = due_index[11:2];
  assign rows_behind_current = current_row - fetch_row;
  assign fetch_lag = due_row - fetch_row;
  assign fetch_committed = (rows_behind_current != 10'd0) & ~rows_behind_current[9];
  assign fetch_behind_due = (fetch_lag != 10'd0) & ~fetch_lag[9];
  // A read issued as an end restart starts would land in the emptied FIFO
  assign fetch_issue = replay_active & ~restart & ~start_replay & ~write_request & fetch_committed & ~fetch_behind_due & (rows_outstanding < 3'(ROWS_IN_FLIGHT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row <= 10'd0;
    end else if (start_replay) begin
      fetch_row <= start_index[11:2];
    end else if (fetch_behind_due) begin
      fetch_row <= due_row;
    end else if (fetch_issue) begin
      fetch_row <= fetch_row + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_outstanding <= 3'd0;
    end else if (restart || start_replay) begin
      rows_outstanding <= 3'd0;
    end else begin
      rows_outstanding <= rows_outstanding + 3'(fetch_issue) - 3'(fifo_pop);
    end
  end

  // SRAM PORT
  // The macro pins are driven from flip-flops, because the outer macros sit
  // far from this logic. The write data comes from the completed row.
  logic            sram_enable_q;
  logic            sram_write_q;
  logic [7:0]      sram_address_q;
  logic [9:0]      sram_row_q;
  logic            sram_read_q;
  logic            read_pending_q;
  logic [9:0]      read_pending_row_q;
  logic [3:0][47:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      sram_address_q <= 8'd0;
      sram_row_q <= 10'd0;
      sram_read_q <= 1'b0;
    end else begin
      sram_enable_q <= write_request | fetch_issue;
      sram_write_q <= write_request;
      sram_address_q <= write_request ? live_index[9:2] : fetch_row[7:0];
      sram_row_q <= fetch_row;
      sram_read_q <= fetch_issue;
    end
  end

  // The enable register freezes with the datapath clock, so the macro enable
  // also follows the gate: an access due when the gate closes is not left on.
  logic sram_enable;

  assign sram_enable = sram_enable_q & clock_enable;

  for (genvar k = 0; k < 4; k++) begin : g_sram
    sram_256x48 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (sram_enable),
      .write      (sram_write_q),
      .address    (sram_address_q),
      .write_data (held_data[k]),
      .read_data  (sram_read_data[k])
    );
  end

  // READ REGISTER
  // Placed beside the macros: the access takes most of the cycle.
  logic [3:0][47:0] read_data_q;
  logic [9:0]       read_row_q;
  logic             read_full_q;
  logic             read_move;
  logic             read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_pending_row_q <= 10'd0;
    end else if (restart || start_replay) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= sram_read_q;
      read_pending_row_q <= sram_row_q;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
      read_row_q <= 10'd0;
    end else begin
      read_data_q <= sram_read_data;
      read_row_q <= read_pending_row_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_full_q <= 1'b0;
    end else if (restart || start_replay) begin
      read_full_q <= 1'b0;
    end else begin
      read_full_q <= read_pending_q | (read_full_q & ~read_move);
    end
  end

  // REPLAY FIFO
  logic [FIFO_ROWS-1:0][3:0][47:0] fifo_data;
  logic [FIFO_ROWS-1:0][9:0]       fifo_row;
  logic [1:0]                      fifo_head;
  logic [FIFO_ROWS-1:0]            fifo_head_select;  // one-hot
  logic [1:0]                      fifo_tail;
  logic [2:0]                      fifo_count;
  logic                            fifo_match;
  logic                            fifo_stale;
  logic [9:0]                      head_lag;
  logic [9:0]                      head_row;        // row of the head entry
  logic [1:0]                      head_next;
  logic [9:0]                      head_row_next;

  assign read_move = read_full_q & (fifo_count != 3'(FIFO_ROWS));
  assign head_lag = due_row - head_row;
  assign fifo_match = (fifo_count != 3'd0) & (head_row == due_row);
  assign fifo_stale = replay_active & (fifo_count != 3'd0) & (head_lag != 10'd0) & ~head_lag[9];

  for (genvar r = 0; r < FIFO_ROWS; r++) begin : g_fifo_row
    logic             row_clk;
    logic [3:0][47:0] data_q;
    logic [9:0]       row_q;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (read_move & (fifo_tail == 2'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        row_q <= 10'd0;
      end else begin
        data_q <= read_data_q;
        row_q <= read_row_q;
      end
    end

    assign fifo_data[r] = data_q;
    assign fifo_row[r] = row_q;
  end

  // The head row is kept in its own register, off the late pop decision
  assign head_next = fifo_pop ? fifo_head + 2'd1 : fifo_head;
  assign head_row_next = (read_move && fifo_tail == head_next) ? read_row_q : fifo_row[head_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= 2'd0;
      fifo_head_select <= FIFO_ROWS'(1);
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
      head_row <= 10'd0;
    end else if (restart || start_replay) begin
      fifo_head <= 2'd0;
      fifo_head_select <= FIFO_ROWS'(1);
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_head <= head_next;
      fifo_head_select <= fifo_pop ? {fifo_head_select[FIFO_ROWS-2:0], fifo_head_select[FIFO_ROWS-1]} : fifo_head_select;
      fifo_tail <= read_move ? fifo_tail + 2'd1 : fifo_tail;
      fifo_count <= fifo_count + 3'(read_move) - 3'(fifo_pop);
      head_row <= head_row_next;
    end
  end

  // EMISSION
  // Live word, FIFO head row, completed rows or write row
  logic        from_live;
  logic        held_ready;
  logic        older_ready;
  logic        bypass_ready;
  logic        replay_available;
  logic [3:0][47:0] head_data;
  logic [47:0]      replay_word;
  logic             replay_invalid;

  always_comb begin
    head_data = '0;
    for (int r = 0; r < FIFO_ROWS; r++) begin
      head_data = head_data | (fifo_data[r] & {192{fifo_head_select[r]}});
    end
  end
  assign held_ready = (held_row == due_row) & ~due_gap[11];
  assign older_ready = (older_row == due_row) & ~due_gap[11] & (due_gap < 12'd16);
  assign bypass_ready = (due_gap[11:2] == 10'd0);
  assign from_live = ~replay_active | caught_up;
  assign replay_available = replay_active & ~caught_up & (fifo_match | held_ready | older_ready | bypass_ready);
  assign emit_replay = replay_available & replica_ready;
  assign fifo_pop = (emit_replay & fifo_match & (due_index[1:0] == 2'd3)) | fifo_stale;

  always_comb begin
    if (fifo_match) begin
      replay_word = head_data[due_index[1:0]];
    end else if (held_ready) begin
      replay_word = held_data[due_index[1:0]];
    end else if (older_ready) begin
      replay_word = older_data[due_index[1:0]];
    end else begin
      replay_word = row_data[due_index[1:0]];
    end
  end

  assign replay_invalid = (replay_word[11:6] == INVALID_CODE) | (invalid_remaining != 11'd0);

  assign source_live = from_live;
  // A live word's strobe alone, free of the replay's emit decision, for the
  // replica generator's resync
  assign source_live_strobe = from_live & live_strobe & ~rewind_start;
  assign source_strobe = (from_live ? live_strobe : emit_replay) & ~rewind_start;
  assign source_valid = from_live ? live_valid : ~replay_invalid;
  assign source_data = from_live ? live_data : (replay_invalid ? 48'd0 : replay_word);
  assign source_index = from_live ? live_index : due_index;
  assign replay_due_index = due_index;

  // CHECKS
  // The checks wait for a falling edge of the reset, since gate-level runs
  // start from random register values, and flip-flops behind a closed clock
  // gate take their reset only on that edge in simulation. A reset that is
  // low from time 0 is no such edge. Nothing but the checks reads this
  // register, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always @(negedge rst_n) begin
    checks_armed <= 1'b1;
  end

  row_word_in_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(emit_replay && !fifo_match && !held_ready && !older_ready) || (due_gap <= 12'd3));
  // The chosen symbols equal the differences they replace
  first_symbol_chosen: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !start_replay || (replay_first_symbol == last_symbol - 16'(start_symbols) && replay_next_symbol == replay_first_symbol + 16'd1 && replay_prior_symbol == replay_first_symbol - 16'd1));
  // The segment flags follow the index, and the segmented increment and the
  // wrap test equal their plain forms
  due_segments_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) due_segment_ones == {&due_index[31:24], &due_index[23:16], &due_index[15:8], &due_index[7:0]});
  due_increment_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) due_increment == due_index + 32'd1 && due_wrap == (due_index == WRAP - 32'd1));
  // The next row to fetch has not been overwritten by the live side
  fetch_within_ring: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(replay_active && !fetch_behind_due) || (rows_behind_current <= 10'(RING_WORDS / 4)));

endmodule
