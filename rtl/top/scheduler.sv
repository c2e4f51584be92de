// Context scheduler, report arbiter and clock gate enables.
module scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             command_valid,
  input  logic [1:0]       command_context,
  input  logic [1:0]       command_code,
  input  logic             auto_sub,
  input  logic [3:0]       sub_contexts,
  input  logic [16:0]      strong_threshold,
  input  logic [16:0]      strong_threshold_next,
  input  logic             code_write,
  input  logic [1:0]       code_write_context,
  input  logic             code_write_negative,
  input  logic [30:0]      code_write_value,
  input  logic [3:0]       config_busy,
  input  logic             stream_break,
  input  logic [1:0]       slot_loaded,
  input  logic             replay_running,
  input  logic             replay_start,
  input  logic             replay_first_word,
  input  logic             replay_rewind,
  input  logic [31:0]      rewind_end,
  input  logic [31:0]      replay_due_index,
  input  logic             str_sub_strobe,
  input  logic [31:0]      str_sub_index,
  input  logic [3:0]       sts_busy,
  input  logic [3:0][2:0]  sts_state,
  input  logic [3:0]       sts_stream,
  input  logic [3:0][8:0]  sts_lag,
  input  logic [3:0][16:0] sts_peak,
  input  logic [3:0]       sts_detect,
  input  logic [3:0]       sts_retired,
  input  logic [3:0]       ctx_rpt_valid,
  input  logic [3:0][63:0] ctx_rpt_data,
  input  logic [3:0]       ctx_rpt_last,
  output logic [3:0]       ctx_rpt_ready,
  output logic [3:0]       ctl_start,
  output logic [3:0]       ctl_stream,
  output logic [3:0]       ctl_retire,
  output logic [3:0]       ctl_abort,
  output logic [3:0]       ctl_load,
  output logic [3:0]       ctl_slot,
  output logic [3:0][2:0]  ctl_excl_valid,
  output logic [3:0][26:0] ctl_excl_lag,
  output logic             slot_load,
  output logic             slot_load_slot,
  output logic [1:0]       slot_load_owner,
  output logic             owner_retire,
  output logic [1:0]       owner_retire_context,
  output logic             replay_request,
  output logic             report_valid,
  output logic [63:0]      report_data,
  input  logic             report_ready,
  output logic             datapath_enable,
  output logic             datapath_restart,
  output logic [3:0]       partition_enable,
  output logic [7:0]       epoch,
  output logic [3:0][2:0]  context_state,
  output logic [3:0]       context_stream,
  output logic [3:0]       context_busy
);

  localparam logic [1:0] COMMAND_LIVE = 2'd1;
  localparam logic [1:0] COMMAND_SUB = 2'd2;
  localparam logic [1:0] COMMAND_RETIRE = 2'd3;
  localparam logic [2:0] STATE_SEARCH = 3'd1;
  localparam logic [2:0] STATE_ACCUMULATE = 3'd2;
  localparam logic [2:0] STATE_DETECT = 3'd3;
  localparam logic [2:0] STATE_REPORT = 3'd4;
  localparam logic [2:0] STATE_TRACK = 3'd5;
  localparam logic [31:0] WRAP = 32'd4160749568;
  localparam logic [31:0] HALF_WRAP = 32'd2080374784;
  localparam logic [7:0]  END_MARGIN = 8'd8;

  // Modular order of two word indices: a at or after b
  function automatic logic at_or_after(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[32] ? (difference[31:0] < HALF_WRAP + (32'hFFFFFFFF - WRAP + 32'd1)) : (difference[31:0] < HALF_WRAP);
  endfunction

  // at_or_after(a, b - 1) without the decrement: a is at or after the index
  // before b when a - b is below HALF_WRAP - 1, or is exactly one index back
  function automatic logic at_or_after_previous(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[32] ? ((difference[31:0] < HALF_WRAP - 32'd1 + (32'hFFFFFFFF - WRAP + 32'd1)) | (difference[31:0] == 32'hFFFFFFFF))
                          : ((difference[31:0] < HALF_WRAP - 32'd1) | (difference[31:0] == WRAP - 32'd1));
  endfunction

  function automatic logic [31:0] index_back(input logic [31:0] a, input logic [7:0] step);
    return (a >= 32'(step)) ? a - 32'(step) : a + (WRAP - 32'(step));
  endfunction

  // STATUS FROM THE PARTITIONS
  logic [3:0]       busy_q;
  logic [3:0][2:0]  state_q;
  logic [3:0]       stream_q;
  logic [3:0][8:0]  lag_q;
  logic [3:0][16:0] peak_q;
  logic [3:0]       detect_q;
  logic [3:0]       retired_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 4'd0;
      state_q <= '0;
      stream_q <= 4'd0;
      lag_q <= '0;
      peak_q <= '0;
      detect_q <= 4'd0;
      retired_q <= 4'd0;
    end else begin
      busy_q <= sts_busy;
      state_q <= sts_state;
      stream_q <= sts_stream;
      lag_q <= sts_lag;
      peak_q <= sts_peak;
      detect_q <= sts_detect;
      retired_q <= sts_retired;
    end
  end

  // The break from deskew is taken a cycle later here, where it fans out
  // into the context, slot and epoch logic.
  logic break_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_seen <= 1'b0;
    end else begin
      break_seen <= stream_break;
    end
  end

  assign context_state = state_q;
  assign context_stream = stream_q;
  assign context_busy = busy_q;

  // COMMANDS
  // A command from the register port is registered here first, since it
  // fans out into every context's start and retire. The register is kept,
  // because synthesis otherwise merges it with the configuration bus
  // register of the same data, which stands by the partitions.
  logic       command_seen;
  logic [1:0] command_seen_context;
  logic [1:0] command_seen_code;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      command_seen_context <= 2'd0;
      command_seen_code <= 2'd0;
    end else begin
      command_seen <= command_valid;
      command_seen_context <= command_context;
      command_seen_code <= command_code;
    end
  end

  // Assigned from the start until the retire or abort is acknowledged
  logic [3:0] assigned;
  logic [3:0] retiring;
  logic [3:0] software_start;
  logic [3:0] software_retire;
  logic [3:0] abort_now;

  for (genvar c = 0; c < 4; c++) begin : g_command
    assign software_start[c] = command_seen & (command_seen_context == 2'(c)) & ((command_seen_code == COMMAND_LIVE) | (command_seen_code == COMMAND_SUB)) & ~assigned[c];
    assign software_retire[c] = command_seen & (command_seen_context == 2'(c)) & (command_seen_code == COMMAND_RETIRE) & assigned[c] & ~retiring[c];
    assign abort_now[c] = break_seen & assigned[c];
  end

  // STRONG DETECTIONS
  // One detection served a cycle
  logic [3:0] detect_pending;
  logic [3:0] detect_eligible;
  logic [1:0] detect_context;
  logic       detect_serve;
  logic       detect_strong;
  logic [1:0] slot_free;
  logic       load_now;
  logic       load_slot_number;
  logic [3:0] scheduler_candidates;
  logic [3:0] scheduler_start;

  for (genvar c = 0; c < 4; c++) begin : g_detect
    assign detect_eligible[c] = detect_pending[c] & assigned[c] & ~retiring[c] & ~software_retire[c] & ~break_seen;
  end

  always_comb begin
    detect_context = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (detect_eligible[c]) begin
        detect_context = 2'(c);
      end
    end
  end

  // Each context's strength is compared a cycle ahead, from the partition's
  // peak and the threshold's next value, so that the registered result equals
  // peak_q >= strong_threshold in every cycle and the compare does not lie
  // between the threshold register and the start decision
  logic [3:0] peak_strong;
  logic [3:0] detect_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_strong <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        peak_strong[c] <= sts_peak[c] >= strong_threshold_next;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_strong
    assign detect_first[c] = detect_eligible[c] & ~|(detect_eligible & ((4'd1 << c) - 4'd1));
  end

  assign detect_serve = |detect_eligible;
  assign detect_strong = auto_sub & |(detect_first & peak_strong);
  assign slot_free = ~slot_loaded;
  assign load_now = detect_serve & detect_strong & (|slot_free);
  assign load_slot_number = ~slot_free[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_pending <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (detect_q[c]) begin
          detect_pending[c] <= 1'b1;
        end else if (detect_serve && detect_context == 2'(c)) begin
          detect_pending[c] <= 1'b0;
        end else if (!assigned[c] || break_seen) begin
          detect_pending[c] <= 1'b0;
        end
      end
    end
  end

  // The lowest idle context of sub_contexts follows a slot load, unless
  // software starts it in the same cycle. When the load starts a replay, that
  // start waits for the replay's first word: both reach the partition pins in
  // the same cycle, so this word is the first the context takes.
  logic start_pending;
  logic replay_refused;
  logic scheduler_trigger;

  assign replay_refused = replay_request & ~replay_start;
  assign scheduler_trigger = (load_now & (replay_running | replay_request)) | (start_pending & (replay_first_word | replay_refused));
  assign scheduler_candidates = sub_contexts & ~assigned & ~software_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (break_seen) begin
      start_pending <= 1'b0;
    end else if (load_now && !replay_running && !replay_request) begin
      start_pending <= 1'b1;
    end else if (replay_first_word || replay_refused) begin
      start_pending <= 1'b0;
    end
  end

  always_comb begin
    scheduler_start = 4'd0;
    for (int c = 3; c >= 0; c--) begin
      if (scheduler_trigger && scheduler_candidates[c]) begin
        scheduler_start = 4'd1 << c;
      end
    end
  end

  // CONTEXT STATE
  logic [3:0]      start_now;
  logic [3:0]      start_stream;
  logic [3:0][7:0] run_epoch;
  logic [7:0]      epoch_next;

  assign epoch_next = break_seen ? epoch + 8'd1 : epoch;

  for (genvar c = 0; c < 4; c++) begin : g_context
    assign start_now[c] = software_start[c] | scheduler_start[c];
    assign start_stream[c] = software_start[c] ? (command_seen_code == COMMAND_SUB) : 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        assigned[c] <= 1'b0;
        retiring[c] <= 1'b0;
        run_epoch[c] <= 8'd0;
      end else if (start_now[c]) begin
        assigned[c] <= 1'b1;
        retiring[c] <= 1'b0;
        run_epoch[c] <= epoch_next;
      end else if (retired_q[c]) begin
        assigned[c] <= 1'b0;
        retiring[c] <= 1'b0;
      end else if (software_retire[c] || abort_now[c]) begin
        retiring[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 8'd0;
    end else begin
      epoch <= epoch_next;
    end
  end

  // SLOT AND REPLAY REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_load <= 1'b0;
      slot_load_slot <= 1'b0;
      slot_load_owner <= 2'd0;
      owner_retire <= 1'b0;
      owner_retire_context <= 2'd0;
      replay_request <= 1'b0;
    end else begin
      slot_load <= load_now;
      slot_load_slot <= load_slot_number;
      slot_load_owner <= detect_context;
      owner_retire <= |software_retire;
      owner_retire_context <= command_seen_context;
      replay_request <= load_now & ~replay_running & ~replay_request;
    end
  end

  // SAME CODE
  // Lags are excluded only between contexts running the same code
  logic [3:0][30:0] written_positive;
  logic [3:0][30:0] written_negative;
  logic [3:0][30:0] running_positive;
  logic [3:0][30:0] running_negative;
  logic [3:0][3:0]  same_code;
  logic [3:0]       code_take_a;
  logic [3:0]       code_take;

  // The record takes the code two cycles after start_now, as ctl_start
  // reaches the partition pins. A write reaches the registers here a cycle
  // before the partition's, and the partition copies them a cycle after
  // ctl_start, so the record and the partition copy the same write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_take_a <= 4'd0;
      code_take <= 4'd0;
    end else begin
      code_take_a <= start_now;
      code_take <= code_take_a;
    end
  end

  // A chip with both bits set is zero, as a chip with neither
  for (genvar c = 0; c < 4; c++) begin : g_running_code
    logic        positive_clk;
    logic        negative_clk;
    logic        running_clk;
    logic [30:0] positive_q;
    logic [30:0] negative_q;
    logic [30:0] running_positive_q;
    logic [30:0] running_negative_q;

    clock_gate u_positive_gate (
      .clk         (clk),
      .enable      (code_write & (code_write_context == 2'(c)) & ~code_write_negative),
      .test_enable (scan_en),
      .gated_clk   (positive_clk)
    );

    clock_gate u_negative_gate (
      .clk         (clk),
      .enable      (code_write & (code_write_context == 2'(c)) & code_write_negative),
      .test_enable (scan_en),
      .gated_clk   (negative_clk)
    );

    always_ff @(posedge positive_clk or negedge rst_n) begin
      if (!rst_n) begin
        positive_q <= 31'd0;
      end else begin
        positive_q <= code_write_value;
      end
    end

    always_ff @(posedge negative_clk or negedge rst_n) begin
      if (!rst_n) begin
        negative_q <= 31'd0;
      end else begin
        negative_q <= code_write_value;
      end
    end

    clock_gate u_running_gate (
      .clk         (clk),
      .enable      (code_take[c]),
      .test_enable (scan_en),
      .gated_clk   (running_clk)
    );

    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        running_positive_q <= 31'd0;
        running_negative_q <= 31'd0;
      end else begin
        running_positive_q <= written_positive[c] & ~written_negative[c];
        running_negative_q <= written_negative[c] & ~written_positive[c];
      end
    end

    assign written_positive[c] = positive_q;
    assign written_negative[c] = negative_q;
    assign running_positive[c] = running_positive_q;
    assign running_negative[c] = running_negative_q;

    for (genvar d = 0; d < 4; d++) begin : g_pair
      assign same_code[c][d] = (running_positive[c] == running_positive[d]) & (running_negative[c] == running_negative[d]);
    end
  end

  // EXCLUDED LAGS
  logic [3:0]       holds_lag;
  logic [3:0][2:0]  excl_valid;
  logic [3:0][26:0] excl_lag;

  for (genvar c = 0; c < 4; c++) begin : g_holds
    assign holds_lag[c] = assigned[c] & (state_q[c] >= STATE_ACCUMULATE) & (state_q[c] <= STATE_TRACK);
  end

  for (genvar c = 0; c < 4; c++) begin : g_exclude
    for (genvar k = 0; k < 3; k++) begin : g_other
      localparam int OTHER = (k < c) ? k : k + 1;

      assign excl_valid[c][k] = holds_lag[OTHER] & same_code[c][OTHER];
      assign excl_lag[c][9*k +: 9] = lag_q[OTHER];
    end
  end

  // CONTROL TO THE PARTITIONS
  // Two register stages: one here and one in the band below each partition
  logic [3:0]       start_a;
  logic [3:0]       stream_a;
  logic [3:0]       retire_a;
  logic [3:0]       abort_a;
  logic [3:0]       load_a;
  logic [3:0]       slot_a;
  logic [3:0][2:0]  excl_valid_a;
  logic [3:0][26:0] excl_lag_a;

  // END RESTART
  // A context on sub gets a start pulse if it has taken a word at or after
  // E - 8, and the partition ignores the pulse in track. Each record follows
  // the broadcast sub stream from the first word that a start meets at the
  // partition. It stands still in detect and report, so that it keeps the
  // newest word of the finished CIR, up to about 40 words late.
  logic             sub_seen;
  logic [31:0]      sub_seen_index;
  logic [3:0]       taken_valid;
  logic [3:0][31:0] taken_index;
  logic [3:0]       record_clear;
  logic [3:0]       record_follow;
  logic [1:0]       rewind_wait;
  logic [31:0]      rewind_threshold;    // E - 8
  logic [31:0]      rewind_threshold_q;
  logic [31:0]      rewind_end_q;        // end index behind rewind_threshold_q
  logic [31:0]      rewind_first_q;      // the replay's first index
  logic [3:0]       gap_ahead;
  logic             rewind_judge;
  logic [3:0]       restart_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_seen <= 1'b0;
      sub_seen_index <= 32'd0;
    end else begin
      sub_seen <= str_sub_strobe;
      sub_seen_index <= str_sub_index;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_record
    assign record_clear[c] = start_now[c] | restart_now[c] | start_a[c] | ctl_start[c];
    assign record_follow[c] = sub_seen & assigned[c] & stream_a[c] & (state_q[c] != STATE_DETECT) & (state_q[c] != STATE_REPORT);

    // A clear leaves the index as it is, since no judgement reads it before
    // the next word sets it again. The clear then stays off the index enables.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_valid[c] <= 1'b0;
      end else if (record_clear[c]) begin
        taken_valid[c] <= 1'b0;
      end else if (record_follow[c]) begin
        taken_valid[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_index[c] <= 32'd0;
      end else if (record_follow[c] && (!taken_valid[c] || at_or_after(sub_seen_index, taken_index[c]))) begin
        taken_index[c] <= sub_seen_index;
      end
    end
  end

  // The judgement waits three cycles after the replay start, until the last
  // word of the old stream is in the records. A second start within them
  // judges once, against the older end index. The replay's first index is
  // its due index in the cycle after the start. Both thresholds lie the same
  // distance behind their end indices, so the end indices are compared
  // instead, beside the subtraction rather than after it.
  assign rewind_threshold = index_back(rewind_end, END_MARGIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_wait <= 2'd0;
      rewind_threshold_q <= 32'd0;
      rewind_end_q <= 32'(END_MARGIN);
      rewind_first_q <= 32'd1;
    end else if (break_seen) begin
      rewind_wait <= 2'd0;
    end else if (replay_rewind) begin
      rewind_wait <= 2'd3;
      if (rewind_wait == 2'd0 || !at_or_after(rewind_end, rewind_end_q)) begin
        rewind_threshold_q <= rewind_threshold;
        rewind_end_q <= rewind_end;
      end
    end else if (rewind_wait != 2'd0) begin
      rewind_wait <= rewind_wait - 2'd1;
      if (rewind_wait == 2'd3) begin
        rewind_first_q <= replay_due_index;
      end
    end
  end

  assign rewind_judge = (rewind_wait == 2'd1) & ~break_seen;

  // A replay held at the ring limit can start after the word that a context
  // needs next. A context in search or accumulate then restarts too, rather
  // than take a stream with a gap.
  for (genvar c = 0; c < 4; c++) begin : g_restart
    assign gap_ahead[c] = !at_or_after_previous(taken_index[c], rewind_first_q)
                        & ((state_q[c] == STATE_SEARCH) | (state_q[c] == STATE_ACCUMULATE));
    assign restart_now[c] = rewind_judge & assigned[c] & ~retiring[c] & stream_a[c] & taken_valid[c]
                          & (at_or_after(taken_index[c], rewind_threshold_q) | gap_ahead[c]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_a <= 4'd0;
      stream_a <= 4'd0;
      retire_a <= 4'd0;
      abort_a <= 4'd0;
      load_a <= 4'd0;
      slot_a <= 4'd0;
      excl_valid_a <= '0;
      excl_lag_a <= '0;
      ctl_start <= 4'd0;
      ctl_stream <= 4'd0;
      ctl_retire <= 4'd0;
      ctl_abort <= 4'd0;
      ctl_load <= 4'd0;
      ctl_slot <= 4'd0;
      ctl_excl_valid <= '0;
      ctl_excl_lag <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        start_a[c] <= start_now[c] | restart_now[c];
        stream_a[c] <= start_now[c] ? start_stream[c] : stream_a[c];
        retire_a[c] <= software_retire[c];
        abort_a[c] <= abort_now[c];
        load_a[c] <= load_now & (detect_context == 2'(c));
        slot_a[c] <= (load_now && detect_context == 2'(c)) ? load_slot_number : slot_a[c];
      end
      excl_valid_a <= excl_valid;
      excl_lag_a <= excl_lag;
      ctl_start <= start_a;
      ctl_stream <= stream_a;
      ctl_retire <= retire_a;
      ctl_abort <= abort_a;
      ctl_load <= load_a;
      ctl_slot <= slot_a;
      ctl_excl_valid <= excl_valid_a;
      ctl_excl_lag <= excl_lag_a;
    end
  end

  // CLOCK GATE ENABLES
  // The gates stay open while the core is held in reset, so that every gated
  // register sees clock edges during reset, in simulation as on silicon.
  logic reset_hold;
  logic datapath_enable_previous;

  assign datapath_enable = reset_hold | (|assigned) | (|slot_loaded) | replay_running;
  assign partition_enable = {4{reset_hold}} | assigned | busy_q | config_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
      datapath_enable_previous <= 1'b0;
      datapath_restart <= 1'b0;
    end else begin
      reset_hold <= 1'b0;
      datapath_enable_previous <= datapath_enable;
      datapath_restart <= break_seen | (datapath_enable & ~datapath_enable_previous);
    end
  end

  // REPORT SLICES
  // One word per context in the band, so that rpt_ready into a far partition
  // comes from a flip-flop. Each word takes its run's epoch with it, since the
  // context can retire and start again while the word waits.
  logic [3:0]       slice_valid;
  logic [3:0][63:0] slice_data;
  logic [3:0][7:0]  slice_epoch;
  logic [3:0]       slice_last;
  logic [3:0]       slice_take;

  assign ctx_rpt_ready = ~slice_valid;

  for (genvar c = 0; c < 4; c++) begin : g_slice
    logic        slice_clk;
    logic [63:0] data_q;
    logic [7:0]  epoch_q;
    logic        last_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_valid[c] <= 1'b0;
      end else if (!slice_valid[c]) begin
        slice_valid[c] <= ctx_rpt_valid[c];
      end else if (slice_take[c]) begin
        slice_valid[c] <= 1'b0;
      end
    end

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (~slice_valid[c] & ctx_rpt_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= 64'd0;
        epoch_q <= 8'd0;
        last_q <= 1'b0;
      end else begin
        data_q <= ctx_rpt_data[c];
        epoch_q <= run_epoch[c];
        last_q <= ctx_rpt_last[c];
      end
    end

    assign slice_data[c] = data_q;
    assign slice_epoch[c] = epoch_q;
    assign slice_last[c] = last_q;
  end

  // ARBITER
  // Round robin, held until rpt_last. The slices lie beside their partitions,
  // so a word crosses the band in two register steps: the grant picks a pair
  // register on its low bit, then one of the two pairs. The grant is made a
  // cycle before the words move, and a word moves once it has sat in its
  // slice and in its pair register for a cycle each.
  logic [1:0]       last_grant;
  logic             granted;
  logic             pair_fresh;
  logic [1:0]       grant;
  logic             grant_first;
  logic [1:0]       pick;
  logic             pick_valid;
  logic [3:0]       slice_aged;
  logic             transfer;
  logic             output_free;
  logic             pair_clk;
  logic [1:0][63:0] pair_data;
  logic [1:0][7:0]  pair_epoch;
  logic             output_clk;
  logic [63:0]      chosen_data;

  always_comb begin
    pick = last_grant;
    pick_valid = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (slice_valid[2'(last_grant + 2'(k))]) begin
        pick = 2'(last_grant + 2'(k));
        pick_valid = 1'b1;
      end
    end
  end

  assign output_free = ~report_valid | report_ready;
  assign transfer = granted & pair_fresh & slice_aged[grant] & output_free;

  for (genvar c = 0; c < 4; c++) begin : g_take
    assign slice_take[c] = transfer & (grant == 2'(c));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      granted <= 1'b0;
      pair_fresh <= 1'b0;
      grant <= 2'd0;
      grant_first <= 1'b0;
      slice_aged <= 4'd0;
    end else begin
      slice_aged <= slice_valid & ~slice_take;
      pair_fresh <= granted & ~(transfer & slice_last[grant]);
      if (!granted) begin
        granted <= pick_valid;
        grant <= pick;
        grant_first <= 1'b1;
      end else if (transfer) begin
        granted <= ~slice_last[grant];
        last_grant <= grant;
        grant_first <= 1'b0;
      end
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= '0;
      pair_epoch <= '0;
    end else begin
      pair_data[0] <= grant[0] ? slice_data[1] : slice_data[0];
      pair_data[1] <= grant[0] ? slice_data[3] : slice_data[2];
      pair_epoch[0] <= grant[0] ? slice_epoch[1] : slice_epoch[0];
      pair_epoch[1] <= grant[0] ? slice_epoch[3] : slice_epoch[2];
    end
  end

  // The partitions are identical and do not know their number, so word 0
  // gets the context number here together with the epoch.
  always_comb begin
    chosen_data = pair_data[grant[1]];
    if (grant_first) begin
      chosen_data[59:58] = grant;
      chosen_data[57:50] = pair_epoch[grant[1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (output_free) begin
      report_valid <= transfer;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_data <= 64'd0;
    end else begin
      report_data <= chosen_data;
    end
  end

  // CHECKS
  // Armed on the reset's falling edge, as in sample_buf: gate-level runs
  // start from random register values. Nothing but the check reads this
  // register, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always @(negedge rst_n) begin
    checks_armed <= 1'b1;
  end

  // Model of the partition's code registers and start copies. A write reaches
  // them a cycle after code_write, and a start copies them a cycle after
  // ctl_start. Only the checks read the models, so synthesis leaves them out.
  logic [3:0]       check_write;
  logic             check_write_negative;
  logic [30:0]      check_write_value;
  logic [3:0]       check_copy;
  logic [3:0][30:0] check_positive;
  logic [3:0][30:0] check_negative;
  logic [3:0][30:0] check_positive_copy;
  logic [3:0][30:0] check_negative_copy;

  // Epoch of the run that queued each slice's word
  logic [3:0][7:0]  check_queued_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_write <= 4'd0;
      check_write_negative <= 1'b0;
      check_write_value <= 31'd0;
      check_copy <= 4'd0;
      check_positive <= '0;
      check_negative <= '0;
      check_positive_copy <= '0;
      check_negative_copy <= '0;
      check_queued_epoch <= '0;
    end else begin
      check_write <= {4{code_write}} & (4'd1 << code_write_context);
      check_write_negative <= code_write_negative;
      check_write_value <= code_write_value;
      check_copy <= code_take;
      for (int c = 0; c < 4; c++) begin
        if (check_write[c] && !check_write_negative) begin
          check_positive[c] <= check_write_value;
        end
        if (check_write[c] && check_write_negative) begin
          check_negative[c] <= check_write_value;
        end
        if (check_copy[c]) begin
          check_positive_copy[c] <= check_positive[c];
          check_negative_copy[c] <= check_negative[c];
        end
        if (ctx_rpt_valid[c] && ctx_rpt_ready[c]) begin
          check_queued_epoch[c] <= run_epoch[c];
        end
      end
    end
  end

  // The compare taken a cycle ahead equals the compare of the registers
  strength_retimed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) peak_strong == {peak_q[3] >= strong_threshold, peak_q[2] >= strong_threshold, peak_q[1] >= strong_threshold, peak_q[0] >= strong_threshold});

  // A report word enters its slice while its run is assigned, and word 0
  // leaves with the epoch of that run
  for (genvar c = 0; c < 4; c++) begin : g_report_checks
    report_within_run: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(ctx_rpt_valid[c] && ctx_rpt_ready[c]) || assigned[c]);
  end
  report_epoch_of_run: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(transfer && grant_first) || (chosen_data[57:50] == check_queued_epoch[grant]));

  // Once a start has reached the partition, the same-code record holds the
  // code that the partition copied
  for (genvar c = 0; c < 4; c++) begin : g_code_checks
    code_record_as_partition: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) code_take_a[c] || code_take[c] || check_copy[c]
      || (running_positive[c] == (check_positive_copy[c] & ~check_negative_copy[c]) && running_negative[c] == (check_negative_copy[c] & ~check_positive_copy[c])));
  end

endmodule
