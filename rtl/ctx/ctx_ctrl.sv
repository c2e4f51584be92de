// Context control: state, configuration registers, report words, slot export and status.
module ctx_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctl_start,
  input  logic         ctl_stream,
  input  logic         ctl_retire,
  input  logic         ctl_abort,
  input  logic         ctl_load,
  output logic         sts_busy,
  output logic [2:0]   sts_state,
  output logic         sts_stream,
  output logic [8:0]   sts_lag,
  output logic [16:0]  sts_peak,
  output logic         sts_detect,
  output logic         sts_retired,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,         // no register uses bit 31
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  cfg_rdata,

  output logic         tap_valid,
  output logic [4:0]   tap_addr,
  output logic [31:0]  tap_data,

  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  input  logic         rpt_ready,

  output logic         start,
  output logic         stop,
  output logic         taking,
  output logic         stream,
  output logic         bank_enable,
  output logic         detect_allow,
  output logic         addback_enable,
  output logic         first_path_start,
  output logic [30:0]  code_positive,
  output logic [30:0]  code_negative,
  output logic [16:0]  detect_threshold,
  output logic [7:0]   accumulate_windows,
  output logic [7:0]   threshold_multiplier,
  output logic [15:0]  tap_gain,
  output logic [7:0]   loop_shifts,
  output logic [4:0]   nonzero_chips,

  input  logic         bank_busy,
  input  logic         schedule_busy,
  input  logic         derotator_pipeline_busy,
  input  logic         derotator_busy,
  input  logic         cir_busy,
  input  logic         tracking,
  input  logic [8:0]   peak_lag,
  input  logic [8:0]   accumulate_base,
  input  logic         detect,
  input  logic         window_done,
  input  logic         accumulate_done,
  input  logic [24:0]  accumulate_symbol,
  input  logic         loop_update,
  input  logic [15:0]  loop_phase,
  input  logic [15:0]  loop_step,
  input  logic [24:0]  loop_symbol,
  input  logic         end_found,
  input  logic [31:0]  end_index,

  input  logic         first_path_busy,
  input  logic         first_path_done,
  input  logic [5:0]   first_path_position,
  input  logic [5:0]   peak_position,
  input  logic [5:0]   fraction,
  input  logic [16:0]  peak_magnitude,
  input  logic [16:0]  noise,
  input  logic [24:0]  tap_head,
  output logic         tap_rotate
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_SEARCH = 3'd1;
  localparam logic [2:0] STATE_ACCUMULATE = 3'd2;
  localparam logic [2:0] STATE_DETECT = 3'd3;
  localparam logic [2:0] STATE_REPORT = 3'd4;
  localparam logic [2:0] STATE_TRACK = 3'd5;

  localparam logic [3:0] REPORT_DETECTION = 4'd1;
  localparam logic [3:0] REPORT_ABORT = 4'd2;
  localparam logic [3:0] REPORT_END = 4'd3;

  // COMMAND REGISTERS
  logic ctl_start_q;
  logic ctl_stream_q;
  logic ctl_retire_q;
  logic ctl_abort_q;
  logic ctl_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_start_q <= 1'b0;
      ctl_stream_q <= 1'b0;
      ctl_retire_q <= 1'b0;
      ctl_abort_q <= 1'b0;
      ctl_load_q <= 1'b0;
    end else begin
      ctl_start_q <= ctl_start;
      ctl_stream_q <= ctl_stream;
      ctl_retire_q <= ctl_retire;
      ctl_abort_q <= ctl_abort;
      ctl_load_q <= ctl_load;
    end
  end

  // CONFIGURATION REGISTERS
  logic [30:0] code_positive_q;
  logic [30:0] code_negative_q;
  logic [16:0] detect_threshold_q;
  logic [7:0]  accumulate_windows_q;
  logic [7:0]  threshold_multiplier_q;
  logic [15:0] tap_gain_q;
  logic [7:0]  loop_shifts_q;
  logic        register_write;

  assign register_write = cfg_valid && cfg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_positive_q <= 31'd0;
      code_negative_q <= 31'd0;
      detect_threshold_q <= 17'h00100;
      accumulate_windows_q <= 8'd16;
      threshold_multiplier_q <= 8'd12;
      tap_gain_q <= 16'd0;
      loop_shifts_q <= 8'h31;
    end else if (register_write) begin
      case (cfg_addr)
        6'd0: code_positive_q <= cfg_wdata[30:0];
        6'd1: code_negative_q <= cfg_wdata[30:0];
        6'd2: detect_threshold_q <= cfg_wdata[16:0];
        6'd3: accumulate_windows_q <= cfg_wdata[7:0];
        6'd4: threshold_multiplier_q <= cfg_wdata[7:0];
        6'd5: tap_gain_q <= cfg_wdata[15:0];
        6'd6: loop_shifts_q <= cfg_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // CONTEXT STATE
  logic       running_q;
  logic       retiring_q;
  logic       stream_q;
  logic [2:0] frozen_state_q;
  logic       accumulating_q;
  logic       drain_q;
  logic       detection_waiting_q;
  logic       detection_pending_q;
  logic       end_waiting_q;
  logic       end_pending_q;
  logic       abort_pending_q;
  logic       abort_taken_q;
  logic       restarting_q;
  logic       idle;
  logic       start_request;
  logic       stop_request;
  logic       restart_request;
  logic       restart_done;
  logic       datapath_settled;
  logic       abort_request;
  logic       detection_queued;
  logic       report_busy;
  logic       tap_busy;
  logic       settled;
  logic       retire_done;
  logic [2:0] state_code;

  assign idle = !running_q && !retiring_q;
  assign start_request = ctl_start_q && idle && !ctl_retire_q && !ctl_abort_q;
  assign stop_request = running_q && (ctl_retire_q || ctl_abort_q);
  assign abort_request = ctl_abort_q && (running_q || (retiring_q && !abort_taken_q));
  // A start on sub while running there is an end restart. Track ignores it, and so does the cycle
  // that queues a detection, since the slot load that may follow needs the context in track.
  assign restart_request = ctl_start_q && ctl_stream_q && running_q && stream_q && !ctl_retire_q && !ctl_abort_q
                        && state_code != STATE_TRACK && !(detection_waiting_q && !detection_pending_q);
  assign detection_queued = !accumulating_q && !drain_q && !first_path_busy && !detection_waiting_q;

  always_comb begin
    if (!running_q) begin
      state_code = retiring_q ? frozen_state_q : STATE_IDLE;
    end else if (first_path_busy || drain_q) begin
      state_code = STATE_DETECT;
    end else if (detection_waiting_q) begin
      state_code = STATE_REPORT;
    end else if (accumulating_q) begin
      state_code = STATE_ACCUMULATE;
    end else if (tracking) begin
      state_code = STATE_TRACK;
    end else begin
      state_code = STATE_SEARCH;
    end
  end

  // The context returns to idle once every dump, CIR access, report word and slot write is gone
  assign datapath_settled = !bank_busy && !schedule_busy && !derotator_busy && !cir_busy && !first_path_busy;
  assign settled = datapath_settled && !report_busy && !tap_busy;
  assign retire_done = retiring_q && !restarting_q && !stop_request && !abort_request && settled;

  // A restart waits for the datapath only, queued report words go on
  assign restart_done = restarting_q && !ctl_retire_q && !ctl_abort_q && datapath_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      retiring_q <= 1'b0;
      stream_q <= 1'b0;
      frozen_state_q <= STATE_IDLE;
      abort_taken_q <= 1'b0;
      restarting_q <= 1'b0;
    end else if (start_request) begin
      running_q <= 1'b1;
      stream_q <= ctl_stream_q;
      abort_taken_q <= 1'b0;
    end else if (stop_request) begin
      running_q <= 1'b0;
      retiring_q <= 1'b1;
      frozen_state_q <= state_code;
      abort_taken_q <= ctl_abort_q;
    end else if (restart_request) begin
      running_q <= 1'b0;
      retiring_q <= 1'b1;
      restarting_q <= 1'b1;
      frozen_state_q <= STATE_SEARCH;
      abort_taken_q <= 1'b0;
    end else if (abort_request) begin
      abort_taken_q <= 1'b1;
      restarting_q <= 1'b0;
    end else if (restarting_q && ctl_retire_q) begin
      restarting_q <= 1'b0;
    end else if (restart_done) begin
      running_q <= 1'b1;
      retiring_q <= 1'b0;
      restarting_q <= 1'b0;
    end else if (retire_done) begin
      retiring_q <= 1'b0;
    end
  end

  // COPIES TAKEN AT START
  logic [30:0] code_positive_copy_q;
  logic [30:0] code_negative_copy_q;
  logic [16:0] detect_threshold_copy_q;
  logic [7:0]  accumulate_windows_copy_q;
  logic [7:0]  threshold_multiplier_copy_q;
  logic [15:0] tap_gain_copy_q;
  logic [7:0]  loop_shifts_copy_q;
  logic [4:0]  nonzero_chips_q;
  logic [30:0] nonzero_code;
  logic [4:0]  nonzero_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_positive_copy_q <= 31'd0;
      code_negative_copy_q <= 31'd0;
      detect_threshold_copy_q <= 17'd0;
      accumulate_windows_copy_q <= 8'd0;
      threshold_multiplier_copy_q <= 8'd0;
      tap_gain_copy_q <= 16'd0;
      loop_shifts_copy_q <= 8'd0;
    end else if (start_request) begin
      code_positive_copy_q <= code_positive_q;
      code_negative_copy_q <= code_negative_q;
      detect_threshold_copy_q <= detect_threshold_q;
      accumulate_windows_copy_q <= accumulate_windows_q;
      threshold_multiplier_copy_q <= threshold_multiplier_q;
      tap_gain_copy_q <= tap_gain_q;
      loop_shifts_copy_q <= loop_shifts_q;
    end
  end

  // A chip with both bits set is zero
  assign nonzero_code = code_positive_copy_q ^ code_negative_copy_q;

  always_comb begin
    nonzero_count = 5'd0;
    for (int chip = 0; chip < 31; chip++) begin
      nonzero_count = nonzero_count + {4'd0, nonzero_code[chip]};
    end
  end

  always_ff @(posedge clk) begin
    nonzero_chips_q <= nonzero_count;
  end

  // DETECTION SEQUENCE
  logic drain_done;
  logic detection_queue;

  assign detect_allow = running_q && !accumulating_q && detection_queued && !detection_pending_q
                     && !end_waiting_q && !end_pending_q;
  assign drain_done = drain_q && !derotator_pipeline_busy && !cir_busy;
  assign detection_queue = running_q && detection_waiting_q && !detection_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating_q <= 1'b0;
      drain_q <= 1'b0;
      detection_waiting_q <= 1'b0;
      end_waiting_q <= 1'b0;
    end else if (start_request || stop_request || restart_request) begin
      accumulating_q <= 1'b0;
      drain_q <= 1'b0;
      detection_waiting_q <= 1'b0;
      end_waiting_q <= end_waiting_q && restart_request;
    end else begin
      if (detect) begin
        accumulating_q <= 1'b1;
      end else if (accumulate_done) begin
        accumulating_q <= 1'b0;
      end
      if (accumulate_done) begin
        drain_q <= 1'b1;
      end else if (drain_done) begin
        drain_q <= 1'b0;
      end
      if (first_path_done) begin
        detection_waiting_q <= 1'b1;
      end else if (detection_queue) begin
        detection_waiting_q <= 1'b0;
      end
      if (end_found && !detection_queued) begin
        end_waiting_q <= 1'b1;
      end else if (end_waiting_q && detection_queued) begin
        end_waiting_q <= 1'b0;
      end
    end
  end

  assign first_path_start = drain_done && running_q;

  // HELD PACKET
  logic [16:0] held_peak_q;
  logic        taps_valid_q;
  logic [15:0] windows_q;
  logic [31:0] end_index_q;
  logic [8:0]  end_lag_q;
  logic        packet_ended_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_peak_q <= 17'd0;
      taps_valid_q <= 1'b0;
      windows_q <= 16'd0;
      end_index_q <= 32'd0;
      end_lag_q <= 9'd0;
      packet_ended_q <= 1'b0;
    end else if (start_request) begin
      held_peak_q <= 17'd0;
      taps_valid_q <= 1'b0;
      windows_q <= 16'd0;
      packet_ended_q <= 1'b0;
    end else begin
      if (detect) begin
        packet_ended_q <= 1'b0;
      end else if (end_found) begin
        packet_ended_q <= 1'b1;
      end
      if (detection_queue) begin
        held_peak_q <= peak_magnitude;
        taps_valid_q <= 1'b1;
      end
      if (running_q && window_done) begin
        windows_q <= windows_q + 16'd1;
      end
      if (end_found) begin
        end_index_q <= end_index;
        end_lag_q <= peak_lag;
      end
    end
  end

  // REPORT WORDS
  logic        report_load;
  logic        detection_word_q;
  logic        rpt_valid_q;
  logic [63:0] rpt_data_q;
  logic        rpt_last_q;
  logic [2:0]  abort_state_q;
  logic [63:0] detection_word0;
  logic [63:0] detection_word1;
  logic [63:0] end_word;
  logic [63:0] abort_word;

  assign report_load = !rpt_valid_q || rpt_ready;
  assign report_busy = detection_pending_q || end_pending_q || abort_pending_q || rpt_valid_q;

  // Context number and epoch are left zero, the arbiter fills them in
  assign detection_word0 = {REPORT_DETECTION, 2'd0, 8'd0, stream_q, accumulate_base, first_path_position,
                            peak_position, fraction, 22'd0};
  assign detection_word1 = {5'd0, noise, peak_magnitude, accumulate_symbol};
  assign end_word = {REPORT_END, 2'd0, 8'd0, stream_q, end_lag_q, 8'd0, end_index_q};
  assign abort_word = {REPORT_ABORT, 2'd0, 8'd0, stream_q, abort_state_q, 46'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_pending_q <= 1'b0;
      detection_word_q <= 1'b0;
      end_pending_q <= 1'b0;
      abort_pending_q <= 1'b0;
      abort_state_q <= STATE_IDLE;
      rpt_valid_q <= 1'b0;
      rpt_last_q <= 1'b0;
    end else begin
      if (detection_queue) begin
        detection_pending_q <= 1'b1;
      end
      if ((end_found && detection_queued && running_q) || (end_waiting_q && detection_queued && running_q)) begin
        end_pending_q <= 1'b1;
      end
      if (abort_request) begin
        abort_pending_q <= 1'b1;
        abort_state_q <= state_code;
      end
      if (report_load) begin
        rpt_valid_q <= 1'b0;
        rpt_last_q <= 1'b0;
        if (detection_pending_q) begin
          rpt_valid_q <= 1'b1;
          rpt_last_q <= detection_word_q;
          detection_word_q <= !detection_word_q;
          if (detection_word_q) begin
            detection_pending_q <= 1'b0;
          end
        end else if (end_pending_q) begin
          rpt_valid_q <= 1'b1;
          rpt_last_q <= 1'b1;
          end_pending_q <= 1'b0;
        end else if (abort_pending_q) begin
          rpt_valid_q <= 1'b1;
          rpt_last_q <= 1'b1;
          abort_pending_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_load) begin
      if (detection_pending_q) begin
        rpt_data_q <= detection_word_q ? detection_word1 : detection_word0;
      end else if (end_pending_q) begin
        rpt_data_q <= end_word;
      end else if (abort_pending_q) begin
        rpt_data_q <= abort_word;
      end
    end
  end

  assign rpt_valid = rpt_valid_q;
  assign rpt_data = rpt_data_q;
  assign rpt_last = rpt_last_q;

  // SLOT EXPORT
  // Fields 18 and 19 are written as a pair from one snapshot, since field 19 commits the phase
  logic        owner_q;
  logic        load_request;
  logic        load_after_end;
  logic        tap_sequence_q;
  logic [4:0]  tap_field_q;
  logic        phase_pending_q;
  logic        end_field_pending_q;
  logic [24:0] snapshot_symbol_q;
  logic        tap_write;
  logic [4:0]  tap_field;
  logic [31:0] tap_field_data;
  logic        tap_valid_q;
  logic [4:0]  tap_addr_q;
  logic [31:0] tap_data_q;

  // A load during an export lets the export finish, so that the tap store ends in order. A load that
  // meets an end restart is taken as well: the scheduler has marked the slot loaded, the restart
  // keeps the taps, the base and the end index, and the preamble has ended, so the fields and E are
  // written and the context does not own the slot.
  assign load_request = ctl_load_q && (running_q || restarting_q) && taps_valid_q && !ctl_retire_q && !ctl_abort_q
                     && !(tap_sequence_q && tap_field_q < 5'd16);
  // A load that comes once the preamble has ended exports the fields and then E at once, so that the
  // slot's replica stops at E, and the context does not become the owner
  assign load_after_end = packet_ended_q || end_found;
  assign tap_rotate = tap_write && tap_field < 5'd16;
  assign tap_write = tap_sequence_q || phase_pending_q || end_field_pending_q;
  assign tap_field = tap_sequence_q ? tap_field_q : phase_pending_q ? 5'd18 : 5'd20;
  assign tap_busy = tap_write || tap_valid_q;

  always_comb begin
    tap_field_data = 32'd0;
    if (tap_field < 5'd16) begin
      tap_field_data = {7'd0, tap_head};
    end else begin
      case (tap_field)
        5'd16: tap_field_data = {1'b0, code_positive_copy_q};
        5'd17: tap_field_data = {1'b0, code_negative_copy_q};
        5'd18: tap_field_data = {loop_phase, loop_step};
        5'd19: tap_field_data = {7'd0, snapshot_symbol_q};
        default: tap_field_data = end_index_q;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q <= 1'b0;
      tap_sequence_q <= 1'b0;
      tap_field_q <= 5'd0;
      phase_pending_q <= 1'b0;
      end_field_pending_q <= 1'b0;
      tap_valid_q <= 1'b0;
      tap_addr_q <= 5'd0;
    end else if (start_request || stop_request) begin
      owner_q <= 1'b0;
      tap_sequence_q <= 1'b0;
      phase_pending_q <= 1'b0;
      end_field_pending_q <= 1'b0;
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_write;
      tap_addr_q <= tap_field;
      if (load_request) begin
        owner_q <= !load_after_end;
        tap_sequence_q <= 1'b1;
        tap_field_q <= 5'd0;
      end else if (tap_write && tap_field != 5'd20) begin
        tap_sequence_q <= tap_field != 5'd19;
        tap_field_q <= tap_field + 5'd1;
      end
      if (end_found && owner_q) begin
        owner_q <= 1'b0;
      end
      if (end_found && owner_q) begin
        phase_pending_q <= 1'b0;
      end else if (loop_update && owner_q) begin
        phase_pending_q <= 1'b1;
      end else if (tap_write && tap_field == 5'd18) begin
        phase_pending_q <= 1'b0;
      end
      if ((end_found && owner_q) || (load_request && load_after_end)) begin
        end_field_pending_q <= 1'b1;
      end else if (tap_write && tap_field == 5'd20) begin
        end_field_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_write) begin
      tap_data_q <= tap_field_data;
    end
    if (tap_write && tap_field == 5'd18) begin
      snapshot_symbol_q <= loop_symbol;
    end
  end

  assign tap_valid = tap_valid_q;
  assign tap_addr = tap_addr_q;
  assign tap_data = tap_data_q;

  // STATUS
  logic        sts_busy_q;
  logic [2:0]  sts_state_q;
  logic        sts_stream_q;
  logic [8:0]  sts_lag_q;
  logic [16:0] sts_peak_q;
  logic        sts_detect_q;
  logic        sts_retired_q;
  logic        packet_held;

  assign packet_held = state_code == STATE_ACCUMULATE || state_code == STATE_DETECT
                    || state_code == STATE_REPORT || state_code == STATE_TRACK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy_q <= 1'b0;
      sts_state_q <= STATE_IDLE;
      sts_stream_q <= 1'b0;
      sts_lag_q <= 9'd0;
      sts_peak_q <= 17'd0;
      sts_detect_q <= 1'b0;
      sts_retired_q <= 1'b0;
    end else begin
      sts_busy_q <= !settled;
      sts_state_q <= state_code;
      sts_stream_q <= stream_q;
      sts_lag_q <= packet_held ? peak_lag : 9'd0;
      sts_peak_q <= held_peak_q;
      sts_detect_q <= detection_queue;
      sts_retired_q <= retire_done;
    end
  end

  assign sts_busy = sts_busy_q;
  assign sts_state = sts_state_q;
  assign sts_stream = sts_stream_q;
  assign sts_lag = sts_lag_q;
  assign sts_peak = sts_peak_q;
  assign sts_detect = sts_detect_q;
  assign sts_retired = sts_retired_q;

  // REGISTER READ
  logic [31:0] read_value;
  logic [31:0] cfg_rdata_q;

  always_comb begin
    case (cfg_addr)
      6'd0: read_value = {1'b0, code_positive_q};
      6'd1: read_value = {1'b0, code_negative_q};
      6'd2: read_value = {15'd0, detect_threshold_q};
      6'd3: read_value = {24'd0, accumulate_windows_q};
      6'd4: read_value = {24'd0, threshold_multiplier_q};
      6'd5: read_value = {16'd0, tap_gain_q};
      6'd6: read_value = {24'd0, loop_shifts_q};
      6'd8: read_value = {2'd0, sts_peak_q, sts_lag_q, sts_stream_q, sts_state_q};
      6'd9: read_value = {16'd0, windows_q};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata_q <= 32'd0;
    end else begin
      cfg_rdata_q <= (cfg_valid && !cfg_write) ? read_value : 32'd0;
    end
  end

  assign cfg_rdata = cfg_rdata_q;

  // UNIT CONTROLS
  assign start = start_request || restart_done;
  assign stop = stop_request || restart_request;
  assign taking = running_q || start_request || restart_done;
  assign stream = start_request ? ctl_stream_q : stream_q;
  assign bank_enable = running_q || bank_busy || stop_request || restart_request;
  assign addback_enable = owner_q && stream_q;
  assign code_positive = code_positive_copy_q;
  assign code_negative = code_negative_copy_q;
  assign detect_threshold = detect_threshold_copy_q;
  assign accumulate_windows = accumulate_windows_copy_q;
  assign threshold_multiplier = threshold_multiplier_copy_q;
  assign tap_gain = tap_gain_copy_q;
  assign loop_shifts = loop_shifts_copy_q;
  assign nonzero_chips = nonzero_chips_q;

  // CHECKS
  // The checks wait for a falling edge of the reset, since flip-flops behind a
  // closed clock gate take their reset only on that edge in simulation.
  // Nothing but the checks reads this register, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always @(negedge rst_n) begin
    checks_armed <= 1'b1;
  end

  // An export leaves the slot either with its owner in track or with E to follow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checks_armed) begin
      owner_in_track: assert (!(owner_q && packet_ended_q));
      export_gets_end: assert (!(tap_write && tap_sequence_q && tap_field == 5'd19) || owner_q || end_field_pending_q);
    end
  end

endmodule
