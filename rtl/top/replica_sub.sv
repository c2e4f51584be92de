// Replica slots and the subtraction that forms the subtracted stream.
module replica_sub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             slot_load,
  input  logic             slot_load_slot,
  input  logic [1:0]       slot_load_owner,
  input  logic             owner_retire,
  input  logic [1:0]       owner_retire_context,
  input  logic [3:0]       tap_valid,
  input  logic [3:0][4:0]  tap_addr,
  input  logic [3:0][31:0] tap_data,
  input  logic             source_strobe,
  input  logic             source_valid,
  input  logic [47:0]      source_data,
  input  logic [31:0]      source_index,
  input  logic             source_live,
  input  logic             source_live_strobe,
  input  logic [6:0]       live_position,
  input  logic [15:0]      live_symbol,
  input  logic [31:0]      live_last_index,
  input  logic [31:0]      live_ahead_index,    // live_last_index + RESYNC_AHEAD, wrapped
  input  logic [31:0]      replay_due_index,
  input  logic             replay_start,
  input  logic [31:0]      replay_first_index,
  input  logic [6:0]       replay_first_position,
  input  logic [15:0]      replay_first_symbol,
  input  logic [15:0]      replay_next_symbol,
  input  logic [15:0]      replay_prior_symbol,
  output logic             replica_ready,
  output logic             sub_strobe_next,
  output logic             sub_valid,
  output logic [47:0]      sub_data,
  output logic [31:0]      sub_index,
  output logic [1:0]       slot_loaded,
  output logic [1:0][1:0]  slot_owner,
  output logic [1:0]       slot_end_set,
  output logic             end_rewind,
  output logic [31:0]      rewind_end
);

  localparam logic [31:0] WRAP = 32'd4160749568;
  localparam logic [31:0] HALF_WRAP = 32'd2080374784;
  localparam int          SYMBOL_WORDS = 124;
  localparam int          TAPS = 16;
  localparam int          ENGINE_CYCLES = 26;   // one rotation job, start to last write
  localparam int          PASS_WORDS = 1024;
  localparam int          RESYNC_AHEAD = 5;
  localparam int          PERIOD_WORDS = 4;     // words of one chip period
  localparam logic [7:0]  END_MARGIN = 8'd8;

  // Modular order of two word indices: a at or after b. With a below b the
  // plain difference is 2^32 - WRAP too large, so the bound moves up by that.
  function automatic logic at_or_after(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[32] ? (difference[31:0] < HALF_WRAP + (32'hFFFFFFFF - WRAP + 32'd1)) : (difference[31:0] < HALF_WRAP);
  endfunction

  // The wrapped sum is formed beside the plain one, and its sign selects
  function automatic logic [31:0] index_add(input logic [31:0] a, input logic [7:0] step);
    logic [31:0] sum;
    logic [32:0] wrapped;
    sum = a + 32'(step);
    wrapped = {1'b0, a} + 33'(step) - {1'b0, WRAP};
    return wrapped[32] ? sum : wrapped[31:0];
  endfunction

  // Carries in a prefix tree, for operands that arrive late from the sample
  // buffer. Synthesis builds a ripple chain from + and -.
  function automatic logic [31:0] increment(input logic [31:0] x);
    logic [31:0] all_ones;   // x[i:0] all ones
    all_ones = x;
    for (int d = 1; d < 32; d = d * 2) begin
      all_ones = all_ones & ((all_ones << d) | ((32'd1 << d) - 32'd1));
    end
    return x ^ {all_ones[30:0], 1'b1};
  endfunction

  function automatic logic [31:0] decrement(input logic [31:0] x);
    return ~increment(~x);
  endfunction

  // GENERATOR
  // Three stages ahead of the subtraction, on the index the subtracted stream
  // carries next. A replay start first runs four to seven words without
  // output, from the start of the chip period before its first word.
  logic [31:0] generator_index;
  logic [6:0]  generator_position;
  logic [15:0] generator_symbol;
  logic [15:0] generator_next_symbol;  // generator symbol plus one
  logic [2:0]  warm_left;
  logic [1:0]  generator_step;         // word of the chip period
  logic [4:0]  generator_chip;         // chip period of the symbol
  logic [6:0]  position_next;
  logic        reference_wrap;         // the fill ends in the next symbol
  logic [6:0]  reference_position;
  logic [15:0] reference_symbol;
  logic [15:0] reference_next_symbol;  // reference symbol plus one
  logic [6:0]  reference_words_left;

  assign generator_step = generator_position[1:0];
  assign generator_chip = generator_position[6:2];

  // Rotation jobs and slot starts follow the first word with output, the
  // generator's position plus the fill words left. That reference point is
  // registered beside the generator (REFERENCE POINT below).
  assign reference_words_left = 7'(SYMBOL_WORDS) - reference_position;

  // SLOT STATE
  logic [1:0]                     loaded;
  logic [1:0]                     total_loaded;     // copy for the replica total
  logic [1:0]                     complete;
  logic [1:0][1:0]                owner;
  logic [1:0]                     active;
  logic [1:0]                     phase_pending;
  logic [1:0]                     refresh;
  logic [1:0]                     end_set;
  logic [1:0]                     end_arrival;      // field 20 in the field register
  logic [1:0]                     live_passed;
  logic [1:0]                     sub_passed;
  logic [1:0][31:0]               first_index;
  logic [1:0][31:0]               end_index;
  logic [1:0][31:0]               end_index_next;
  logic [1:0][31:0]               end_threshold;    // E - END_MARGIN, wrapped
  logic [1:0][15:0]               phase_ref;
  logic [1:0][15:0]               phase_step;
  logic [1:0][15:0]               symbol_ref;
  logic [1:0][30:0]               code_positive;
  logic [1:0][30:0]               code_negative;
  logic [1:0][TAPS-1:0]           tap_present;
  logic [1:0][TAPS-1:0][7:0]      tap_i;
  logic [1:0][TAPS-1:0][7:0]      tap_q;
  logic [1:0][TAPS-1:0][8:0]      tap_lag;
  logic [1:0][1:0][TAPS-1:0][8:0] rotated_i;      // [slot][buffer][place]
  logic [1:0][1:0][TAPS-1:0][8:0] rotated_q;
  logic [1:0][1:0][15:0]          tag_symbol;
  logic [1:0][TAPS-1:0]           sorted_present;   // [slot][place in class order]
  logic [1:0][TAPS-1:0][4:0]      sorted_chip;      // lag bits [8:4]
  logic [1:0][TAPS-1:0]           sorted_lead;      // class read in the next chip period
  logic [1:0][TAPS-1:0]           sorted_continue;  // class of the place before
  logic [1:0][15:0]               class_present;
  logic [1:0][15:0][1:0]          class_last_step;  // step of the last tap of the class
  logic [1:0][15:0][3:0]          class_last_processor;  // its processor, one-hot
  logic [1:0][1:0]                tag_valid;

  // ENGINE INTERFACE
  logic        engine_busy;
  logic        engine_slot;
  logic [1:0]  engine_slot_is;              // one-hot copy for the slot registers
  logic        order_slot;                  // copy for the tap order
  logic        engine_buffer;
  logic        engine_dual;                 // the next symbol too, into the other buffer
  logic [1:0]  engine_lane_write;           // one lane per buffer
  logic [3:0]  engine_write_place;
  logic        sort_write;
  logic [3:0]  sort_place;
  logic [3:0]  sort_class;
  logic [3:0]  sort_last;
  logic [4:0]  sort_chip;
  logic        sort_lead;
  logic        sort_continue;
  logic [1:0]  order_write;                 // the sort, one cycle later
  logic [3:0]  order_place;
  logic [3:0]  order_class;
  logic [3:0]  order_last;
  logic [4:0]  order_chip;
  logic        order_lead;
  logic        order_continue;
  logic [1:0][8:0] engine_write_i;
  logic [1:0][8:0] engine_write_q;
  logic        engine_done;
  logic [15:0] engine_symbol;
  logic [15:0] engine_phase;
  logic        engine_abort;
  logic        job_start;
  logic        job_slot;
  logic        job_buffer;
  logic        job_dual;
  logic        job_refresh;
  logic [15:0] job_symbol;

  // BUFFER LOOKUP
  logic [1:0][1:0] hold_current;     // [slot][buffer] holds the reference symbol
  logic [1:0][1:0] hold_next;
  logic [1:0][1:0] hold_generator;         // holds the generator's symbol
  logic [1:0][1:0] hold_generator_next;
  logic [1:0]      has_current;
  logic [1:0]      has_next;
  logic [1:0]      usable;

  for (genvar s = 0; s < 2; s++) begin : g_lookup
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign hold_current[s][b] = tag_valid[s][b] & (tag_symbol[s][b] == reference_symbol);
      assign hold_next[s][b] = tag_valid[s][b] & (tag_symbol[s][b] == reference_next_symbol);
      assign hold_generator[s][b] = tag_valid[s][b] & (tag_symbol[s][b] == generator_symbol);
      assign hold_generator_next[s][b] = tag_valid[s][b] & (tag_symbol[s][b] == generator_next_symbol);
    end
    assign has_current[s] = |hold_current[s];
    assign has_next[s] = |hold_next[s];
    assign usable[s] = loaded[s] & complete[s] & ~phase_pending[s];
  end

  // SLOT REGISTERS
  logic [1:0] release_slot;
  logic [1:0] load_slot;
  logic [1:0] activate;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        field_write;
    logic [4:0]  field;
    logic [31:0] value;
    logic [12:0] live_distance;
    logic [12:0] sub_distance;
    logic [31:0] boundary;

    // FIELD WRITES
    // One register stage across the band, a set per slot. The owner is
    // chosen ahead of it, with the owner that a load writes in the same
    // cycle, and the gate enables are decoded there too. A load together with
    // a release leaves the slot unloaded, so its fields are not used then.
    logic [1:0]      owner_next;
    logic            owner_valid;
    logic [4:0]      owner_addr;
    logic            field_valid;
    logic [4:0]      field_addr;
    logic [31:0]     field_data;
    logic [TAPS-1:0] tap_select;       // one-hot tap number
    logic [4:0]      value_select;     // one-hot field 16 to 20

    assign owner_next = load_slot[s] ? slot_load_owner : owner[s];
    // A slot with E set takes no more fields, since its former owner may be
    // retired and export another packet while the slot stays loaded
    assign owner_valid = tap_valid[owner_next] & ~end_set[s];
    assign owner_addr = tap_addr[owner_next];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        field_valid <= 1'b0;
        field_addr <= 5'd0;
        field_data <= 32'd0;
        tap_select <= '0;
        value_select <= 5'd0;
      end else begin
        field_valid <= owner_valid;
        field_addr <= owner_addr;
        field_data <= tap_data[owner_next];
        tap_select <= (owner_valid && owner_addr < 5'(TAPS)) ? TAPS'(1) << owner_addr[3:0] : '0;
        for (int f = 0; f < 5; f++) begin
          value_select[f] <= owner_valid & (owner_addr == 5'(16 + f));
        end
      end
    end

    assign field_write = loaded[s] & field_valid;
    assign field = field_addr;
    assign value = field_data;
    assign end_arrival[s] = field_write & (field == 5'd20) & ~end_set[s] & ~release_slot[s] & ~load_slot[s];

    assign load_slot[s] = slot_load & (slot_load_slot == 1'(s)) & ~loaded[s];
    assign live_distance = 13'(live_last_index - end_index[s]);
    assign sub_distance = 13'(sub_index - end_index[s]);
    // Once E is set the slot outlives its owner, because a restart replay
    // still needs its replica for the words before E
    assign release_slot[s] = restart | (owner_retire & loaded[s] & ~end_set[s] & (owner[s] == owner_retire_context)) | (loaded[s] & end_set[s] & live_passed[s] & sub_passed[s]);
    assign boundary = index_add(generator_index, 8'(SYMBOL_WORDS) - 8'(generator_position));
    assign activate[s] = usable[s] & ~active[s] & has_next[s] & (warm_left == 3'd0) & (reference_words_left > 7'(PERIOD_WORDS));

    // Kept, as is its copy below, so that synthesis does not merge the two
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded[s] <= 1'b0;
        owner[s] <= 2'd0;
      end else if (release_slot[s]) begin
        loaded[s] <= 1'b0;
      end else if (load_slot[s]) begin
        loaded[s] <= 1'b1;
        owner[s] <= slot_load_owner;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total_loaded[s] <= 1'b0;
      end else if (release_slot[s]) begin
        total_loaded[s] <= 1'b0;
      end else if (load_slot[s]) begin
        total_loaded[s] <= 1'b1;
      end
    end

    // Fields from the owner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        complete[s] <= 1'b0;
        phase_pending[s] <= 1'b0;
        refresh[s] <= 1'b0;
        end_set[s] <= 1'b0;
      end else if (load_slot[s] || release_slot[s]) begin
        complete[s] <= 1'b0;
        phase_pending[s] <= 1'b0;
        refresh[s] <= 1'b0;
        end_set[s] <= 1'b0;
      end else if (field_write) begin
        if (field == 5'd18) begin
          phase_pending[s] <= complete[s];
        end
        if (field == 5'd19) begin
          complete[s] <= 1'b1;
          phase_pending[s] <= 1'b0;
          refresh[s] <= complete[s];
        end
        if (field == 5'd20) begin
          end_set[s] <= 1'b1;
        end
      end else if (job_start && job_refresh && job_slot == 1'(s)) begin
        refresh[s] <= 1'b0;
      end
    end

    // Field values, one clock gate each
    logic [4:0] field_clk;

    for (genvar f = 0; f < 5; f++) begin : g_field_gate
      clock_gate u_field_gate (
        .clk         (clk),
        .enable      (loaded[s] & value_select[f]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end

    logic [30:0] code_positive_q;
    logic [30:0] code_negative_q;
    logic [15:0] phase_ref_q;
    logic [15:0] phase_step_q;
    logic [15:0] symbol_ref_q;
    logic [31:0] end_index_q;
    logic [31:0] end_threshold_q;

    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        code_positive_q <= 31'd0;
      end else begin
        code_positive_q <= value[30:0];
      end
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        code_negative_q <= 31'd0;
      end else begin
        code_negative_q <= value[30:0];
      end
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        phase_ref_q <= 16'd0;
        phase_step_q <= 16'd0;
      end else begin
        phase_ref_q <= value[31:16];
        phase_step_q <= value[15:0];
      end
    end

    always_ff @(posedge field_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        symbol_ref_q <= 16'd0;
      end else begin
        symbol_ref_q <= value[15:0];
      end
    end

    always_ff @(posedge field_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        end_index_q <= 32'd0;
        end_threshold_q <= WRAP - 32'(END_MARGIN);
      end else begin
        end_index_q <= value;
        end_threshold_q <= (value >= 32'(END_MARGIN)) ? value - 32'(END_MARGIN) : value + (WRAP - 32'(END_MARGIN));
      end
    end

    assign code_positive[s] = code_positive_q;
    assign code_negative[s] = code_negative_q;
    assign phase_ref[s] = phase_ref_q;
    assign phase_step[s] = phase_step_q;
    assign symbol_ref[s] = symbol_ref_q;
    assign end_index[s] = end_index_q;
    assign end_threshold[s] = end_threshold_q;
    assign end_index_next[s] = (loaded[s] & value_select[4]) ? value : end_index_q;

    // Taps, written once after the load
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      logic tap_enable;
      logic tap_clk;

      assign tap_enable = load_slot[s] | (loaded[s] & ~complete[s] & tap_select[t]);

      clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_enable),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      logic       present_q;
      logic [7:0] i_q;
      logic [7:0] q_q;
      logic [8:0] lag_q;

      always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
          present_q <= 1'b0;
          i_q <= 8'd0;
          q_q <= 8'd0;
          lag_q <= 9'd0;
        end else begin
          present_q <= ~load_slot[s];
          i_q <= value[15:8];
          q_q <= value[7:0];
          lag_q <= value[24:16];
        end
      end

      assign tap_present[s][t] = present_q;
      assign tap_i[s][t] = i_q;
      assign tap_q[s][t] = q_q;
      assign tap_lag[s][t] = lag_q;
    end

    // Taps in class order, rewritten unchanged by every rotation job. The
    // present bits are cleared by a load and are not behind the gate.
    for (genvar x = 0; x < TAPS; x++) begin : g_place
      logic place_write;
      logic place_clk;

      assign place_write = order_write[s] & (order_place == 4'(x));

      clock_gate u_place_gate (
        .clk         (clk),
        .enable      (place_write),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      logic       present_q;
      logic [4:0] chip_q;
      logic       lead_q;
      logic       continue_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          present_q <= 1'b0;
        end else if (load_slot[s]) begin
          present_q <= 1'b0;
        end else if (place_write) begin
          present_q <= 1'b1;
        end
      end

      always_ff @(posedge place_clk or negedge rst_n) begin
        if (!rst_n) begin
          chip_q <= 5'd0;
          lead_q <= 1'b0;
          continue_q <= 1'b0;
        end else begin
          chip_q <= order_chip;
          lead_q <= order_lead;
          continue_q <= order_continue;
        end
      end

      assign sorted_present[s][x] = present_q;
      assign sorted_chip[s][x] = chip_q;
      assign sorted_lead[s][x] = lead_q;
      assign sorted_continue[s][x] = continue_q;
    end

    for (genvar c = 0; c < 16; c++) begin : g_class_place
      logic class_write;
      logic class_clk;

      assign class_write = order_write[s] & (order_class == 4'(c));

      clock_gate u_class_place_gate (
        .clk         (clk),
        .enable      (class_write),
        .test_enable (scan_en),
        .gated_clk   (class_clk)
      );

      logic       present_q;
      logic [1:0] step_q;
      logic [3:0] processor_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          present_q <= 1'b0;
        end else if (load_slot[s]) begin
          present_q <= 1'b0;
        end else if (class_write) begin
          present_q <= 1'b1;
        end
      end

      always_ff @(posedge class_clk or negedge rst_n) begin
        if (!rst_n) begin
          step_q <= 2'd0;
          processor_q <= 4'd0;
        end else begin
          step_q <= order_last[3:2];
          processor_q <= 4'd1 << order_last[1:0];
        end
      end

      assign class_present[s][c] = present_q;
      assign class_last_step[s][c] = step_q;
      assign class_last_processor[s][c] = processor_q;
    end

    // A slot joins at the first symbol boundary after its taps are rotated
    logic first_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
      end else if (release_slot[s] || load_slot[s]) begin
        active[s] <= 1'b0;
      end else if (activate[s]) begin
        active[s] <= 1'b1;
      end
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (activate[s] & ~release_slot[s] & ~load_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_index[s] <= 32'd0;
      end else begin
        first_index[s] <= boundary;
      end
    end

    // Release once both streams are 1024 words past the end index
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live_passed[s] <= 1'b0;
        sub_passed[s] <= 1'b0;
      end else if (load_slot[s] || !end_set[s]) begin
        live_passed[s] <= 1'b0;
        sub_passed[s] <= 1'b0;
      end else begin
        live_passed[s] <= live_passed[s] | (~live_distance[12] & (live_distance >= 13'(PASS_WORDS)));
        sub_passed[s] <= sub_passed[s] | (~sub_distance[12] & (sub_distance >= 13'(PASS_WORDS)));
      end
    end

    // Rotated taps, two symbols per slot
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar t = 0; t < TAPS; t++) begin : g_rotated
        logic rotated_enable;
        logic rotated_clk;

        assign rotated_enable = engine_lane_write[b] & engine_slot_is[s] & (engine_write_place == 4'(t));

        clock_gate u_rotated_gate (
          .clk         (clk),
          .enable      (rotated_enable),
          .test_enable (scan_en),
          .gated_clk   (rotated_clk)
        );

        logic [8:0] i_q;
        logic [8:0] q_q;

        always_ff @(posedge rotated_clk or negedge rst_n) begin
          if (!rst_n) begin
            i_q <= 9'd0;
            q_q <= 9'd0;
          end else begin
            i_q <= engine_write_i[b];
            q_q <= engine_write_q[b];
          end
        end

        assign rotated_i[s][b][t] = i_q;
        assign rotated_q[s][b][t] = q_q;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          tag_valid[s][b] <= 1'b0;
        end else if (release_slot[s] || load_slot[s] || replay_start) begin
          tag_valid[s][b] <= 1'b0;
        end else if (job_start && job_slot == 1'(s) && (job_buffer == 1'(b) || job_dual)) begin
          tag_valid[s][b] <= 1'b0;
        end else if (engine_abort && engine_slot_is[s] && (engine_buffer == 1'(b) || engine_dual)) begin
          tag_valid[s][b] <= 1'b0;
        end else if (engine_done && engine_slot_is[s] && (engine_buffer == 1'(b) || engine_dual)) begin
          tag_valid[s][b] <= 1'b1;
        end
      end

      // The symbol is read only while its buffer is valid, so it is written at
      // every finished job of the buffer, whatever clears the valid bit then
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          tag_symbol[s][b] <= 16'd0;
        end else if (engine_done && engine_slot_is[s] && (engine_buffer == 1'(b) || engine_dual)) begin
          tag_symbol[s][b] <= (engine_buffer == 1'(b)) ? engine_symbol : engine_symbol + 16'd1;
        end
      end
    end
  end

  assign slot_loaded = loaded;
  assign slot_owner = owner;
  assign slot_end_set = end_set;

  // END RESTART
  // An end index that comes after the subtracted stream has carried words at
  // or after it restarts that stream with a replay, since those words carry
  // the slot's replica. The generator runs at most six words ahead of the
  // newest index carried, which the margin of eight words covers. The margin
  // is taken off E as E is written, and the order of the two end indices is
  // registered from their next values, so that both compares start at
  // registers.

  logic [1:0]  end_written;     // E in force from this cycle
  logic [1:0]  end_reached;
  logic [1:0]  end_trigger;
  logic        carried;
  logic        newest_valid;
  logic [31:0] newest_index;
  logic [31:0] rebase_index;
  logic        end_order;       // E of slot 0 at or after E of slot 1

  for (genvar s = 0; s < 2; s++) begin : g_end_reached
    assign end_reached[s] = newest_valid & at_or_after(newest_index, end_threshold[s]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_order <= 1'b1;
    end else begin
      end_order <= at_or_after(end_index_next[0], end_index_next[1]);
    end
  end

  assign end_trigger = end_written & end_reached & loaded;

  // A restart replay carries every word from its first one again, so the
  // record starts over just before that word
  assign rebase_index = (replay_first_index == 32'd0) ? WRAP - 32'd1 : decrement(replay_first_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_written <= 2'd0;
      carried <= 1'b0;
      newest_valid <= 1'b0;
      newest_index <= 32'd0;
      end_rewind <= 1'b0;
      rewind_end <= 32'd0;
    end else if (restart) begin
      end_written <= 2'd0;
      carried <= 1'b0;
      newest_valid <= 1'b0;
      end_rewind <= 1'b0;
    end else begin
      end_written <= end_arrival;
      carried <= source_strobe;
      end_rewind <= |end_trigger;
      // Both slots at once: the older end index
      rewind_end <= (end_trigger[0] && !(end_trigger[1] && end_order)) ? end_index[0] : end_index[1];
      if (end_rewind) begin
        newest_valid <= 1'b1;
        newest_index <= rebase_index;
      end else if (carried) begin
        newest_valid <= 1'b1;
        if (!newest_valid || at_or_after(sub_index, newest_index)) begin
          newest_index <= sub_index;
        end
      end
    end
  end

  // JOB SELECTION
  // A slot that has neither symbol, as after a replay start, gets both in one
  // job. Slots that feed the output come before a slot that waits for its
  // first boundary. A phase update starts only when it can finish before its
  // buffer is used.
  logic [1:0] need_current;
  logic [1:0] need_next;
  logic [1:0] want_refresh;
  logic [1:0] free_buffer;
  logic [1:0] next_buffer;

  for (genvar s = 0; s < 2; s++) begin : g_need
    assign need_current[s] = usable[s] & active[s] & ~has_current[s];
    assign need_next[s] = usable[s] & ~has_next[s];
    assign want_refresh[s] = usable[s] & refresh[s] & has_next[s] & (reference_words_left > 7'(ENGINE_CYCLES + 2 * PERIOD_WORDS));
    assign free_buffer[s] = ~(hold_current[s][0] | hold_next[s][0]) ? 1'b0 : 1'b1;
    assign next_buffer[s] = hold_next[s][1];
  end

  always_comb begin
    job_start = 1'b0;
    job_slot = 1'b0;
    job_buffer = 1'b0;
    job_dual = 1'b0;
    job_refresh = 1'b0;
    job_symbol = reference_symbol;
    if (!engine_busy && !restart && !replay_start) begin
      if (need_current[0]) begin
        job_start = 1'b1;
        job_buffer = free_buffer[0];
        job_dual = ~has_next[0];
      end else if (need_current[1]) begin
        job_start = 1'b1;
        job_slot = 1'b1;
        job_buffer = free_buffer[1];
        job_dual = ~has_next[1];
      end else if (need_next[0] && active[0]) begin
        job_start = 1'b1;
        job_buffer = free_buffer[0];
        job_symbol = reference_next_symbol;
      end else if (need_next[1] && active[1]) begin
        job_start = 1'b1;
        job_slot = 1'b1;
        job_buffer = free_buffer[1];
        job_symbol = reference_next_symbol;
      end else if (need_next[0]) begin
        job_start = 1'b1;
        job_buffer = free_buffer[0];
        job_symbol = reference_next_symbol;
      end else if (need_next[1]) begin
        job_start = 1'b1;
        job_slot = 1'b1;
        job_buffer = free_buffer[1];
        job_symbol = reference_next_symbol;
      end else if (want_refresh[0]) begin
        job_start = 1'b1;
        job_buffer = next_buffer[0];
        job_refresh = 1'b1;
        job_symbol = reference_next_symbol;
      end else if (want_refresh[1]) begin
        job_start = 1'b1;
        job_slot = 1'b1;
        job_buffer = next_buffer[1];
        job_refresh = 1'b1;
        job_symbol = reference_next_symbol;
      end
    end
  end

  // ROTATION ENGINE
  // Four-step phase multiply, then one tap a cycle through one lane for each
  // buffer. A dual job rotates the next symbol in the other lane, one phase
  // step further.
  logic [4:0]  engine_count;
  logic [15:0] multiply_x;
  logic [15:0] multiply_step;
  logic [15:0] multiply_sum;
  logic [15:0] engine_base;
  logic [15:0] engine_step;
  logic [15:0] engine_phase_next;
  logic [1:0][15:0]       lane_phase;
  logic [1:0]             lane_on;
  logic [1:0][8:0]        table_cosine;
  logic [1:0][8:0]        table_sine;
  logic [1:0][8:0]        cosine_q;
  logic [1:0][8:0]        sine_q;
  logic [1:0][9:0]        sum_q;         // cosine plus sine
  logic [1:0][9:0]        difference_q;  // sine minus cosine
  logic        rotate_load;
  logic        rotate_write;

  localparam logic [4:0] PHASE_STEP = 5'd5;
  localparam logic [4:0] TABLE_STEP = 5'd6;
  localparam logic [4:0] SUM_STEP = 5'd7;

  // The next symbol of the slot just rotated continues from its phase, which
  // saves the multiply after a replay start, when both symbols are due at once.
  logic        last_valid;
  logic        last_slot;
  logic [15:0] last_symbol;
  logic [15:0] last_phase;
  logic        engine_refresh;
  logic [15:0] engine_symbol_ref;
  logic        engine_continues;

  assign engine_continues = last_valid & (last_slot == engine_slot) & (engine_symbol == last_symbol + 16'd1) & ~engine_refresh;
  assign engine_abort = engine_busy & (restart | replay_start | release_slot[engine_slot]);
  assign engine_phase = engine_base + multiply_sum;
  assign engine_phase_next = engine_phase + engine_step;
  assign lane_on[0] = ~engine_buffer | engine_dual;
  assign lane_on[1] = engine_buffer | engine_dual;

  // Lane phases are registered before the table
  logic phase_clk;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (engine_busy & (engine_count == PHASE_STEP)),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase <= '0;
    end else begin
      lane_phase[0] <= engine_buffer ? engine_phase_next : engine_phase;
      lane_phase[1] <= engine_buffer ? engine_phase : engine_phase_next;
    end
  end

  logic last_forget;
  logic last_clk;

  assign last_forget = restart | replay_start | (|release_slot) | (|refresh) | (|phase_pending) | (|load_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (last_forget) begin
      last_valid <= 1'b0;
    end else if (engine_done) begin
      last_valid <= 1'b1;
    end
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (engine_done & ~last_forget),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= 1'b0;
      last_symbol <= 16'd0;
      last_phase <= 16'd0;
    end else begin
      last_slot <= engine_slot;
      last_symbol <= engine_dual ? engine_symbol + 16'd1 : engine_symbol;
      last_phase <= engine_dual ? engine_phase_next : engine_phase;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_table
    trig_table u_trig_table (
      .phase  (lane_phase[b][15:8]),
      .cosine (table_cosine[b]),
      .sine   (table_sine[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_count <= 5'd0;
      engine_base <= 16'd0;
      multiply_x <= 16'd0;
      multiply_step <= 16'd0;
      multiply_sum <= 16'd0;
    end else if (engine_abort) begin
      engine_busy <= 1'b0;
    end else if (job_start) begin
      engine_busy <= 1'b1;
      engine_count <= 5'd0;
      engine_base <= phase_ref[job_slot];
      multiply_step <= phase_step[job_slot];
      multiply_sum <= 16'd0;
    end else if (engine_busy) begin
      // Fields are taken at the start, the arithmetic follows a cycle later
      if (engine_count == 5'd0) begin
        engine_count <= engine_continues ? PHASE_STEP : 5'd1;
        engine_base <= engine_continues ? last_phase + multiply_step : engine_base;
        multiply_x <= engine_symbol - engine_symbol_ref;
      end else begin
        engine_count <= engine_count + 5'd1;
      end
      if ((engine_count != 5'd0) && (engine_count < PHASE_STEP)) begin
        multiply_sum <= multiply_sum + multiply_step * multiply_x[3:0];
        multiply_step <= multiply_step << 4;
        multiply_x <= multiply_x >> 4;
      end
      if (engine_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // Job fields, table values and their sums load through clock gates. A job
  // starts only while the engine is idle, so it never meets an abort.
  logic job_clk;
  logic table_clk;
  logic sum_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_buffer <= 1'b0;
      engine_dual <= 1'b0;
      engine_symbol <= 16'd0;
      engine_step <= 16'd0;
      engine_refresh <= 1'b0;
      engine_symbol_ref <= 16'd0;
    end else begin
      engine_buffer <= job_buffer;
      engine_dual <= job_dual;
      engine_symbol <= job_symbol;
      engine_step <= phase_step[job_slot];
      engine_refresh <= job_refresh;
      engine_symbol_ref <= symbol_ref[job_slot];
    end
  end

  // Copies of the slot number. Synthesis merges equal registers, even into
  // one that is kept, so every copy and the original are kept, each alone.
  (* keep *)
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_slot <= 1'b0;
    end else begin
      engine_slot <= job_slot;
    end
  end

  (* keep *)
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_slot_is[0] <= 1'b1;
    end else begin
      engine_slot_is[0] <= ~job_slot;
    end
  end

  (* keep *)
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_slot_is[1] <= 1'b0;
    end else begin
      engine_slot_is[1] <= job_slot;
    end
  end

  (* keep *)
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_slot <= 1'b0;
    end else begin
      order_slot <= job_slot;
    end
  end

  // Every job reloads the table values and sums before its first product, so
  // their gates leave the late abort out
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (engine_busy & (engine_count == TABLE_STEP)),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_q <= '0;
      sine_q <= '0;
    end else begin
      cosine_q <= table_cosine;
      sine_q <= table_sine;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (engine_busy & (engine_count == SUM_STEP)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      difference_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        sum_q[b] <= 10'($signed(cosine_q[b])) + 10'($signed(sine_q[b]));
        difference_q[b] <= 10'($signed(sine_q[b])) - 10'($signed(cosine_q[b]));
      end
    end
  end

  // Tap fetch one cycle ahead of the multipliers
  assign rotate_load = engine_busy & (engine_count >= SUM_STEP) & (engine_count < SUM_STEP + 5'(TAPS));
  assign rotate_write = engine_busy & (engine_count > SUM_STEP) & (engine_count <= SUM_STEP + 5'(TAPS));

  // Done follows the last tap's count by one cycle, unless the job ends there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_done <= 1'b0;
    end else begin
      engine_done <= engine_busy & ~engine_abort & (engine_count == SUM_STEP + 5'(TAPS));
    end
  end

  // The tap number is registered from the next count, and the taps of the
  // job's slot are chosen by a copy of its number
  logic [4:0]           count_next;
  logic [3:0]           fetch_tap;
  logic                 fetch_slot;
  logic [TAPS-1:0][7:0] slot_tap_i;
  logic [TAPS-1:0][7:0] slot_tap_q;

  (* keep *)
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= 1'b0;
    end else begin
      fetch_slot <= job_slot;
    end
  end

  assign slot_tap_i = tap_i[fetch_slot];
  assign slot_tap_q = tap_q[fetch_slot];

  always_comb begin
    count_next = engine_count;
    if (!engine_abort) begin
      if (job_start) begin
        count_next = 5'd0;
      end else if (engine_busy) begin
        count_next = (engine_count == 5'd0) ? (engine_continues ? PHASE_STEP : 5'd1) : engine_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tap <= 4'(5'd0 - SUM_STEP);
    end else begin
      fetch_tap <= 4'(count_next - SUM_STEP);
    end
  end

  // TAP ORDER
  // The fetched tap's place when the slot's taps are sorted by lag class (the
  // tap number breaks ties), and the place of the last tap of its class. It is
  // found beside the products, from the fetched lag. Taps do not change once a
  // slot is complete, so every job writes the same order.
  logic [TAPS-1:0][8:0] slot_tap_lag;
  logic [TAPS-1:0]      slot_tap_present;
  logic [8:0]           fetch_lag;
  logic                 fetch_present;
  logic                 rank_valid;
  logic [3:0]           rank_tap;
  logic [8:0]           rank_lag;
  logic                 rank_present;
  logic [TAPS-1:0]      sorts_before;
  logic [TAPS-1:0]      class_up_to;
  logic [TAPS-1:0]      same_before;
  logic [4:0]           before_count;
  logic [4:0]           up_to_count;

  assign slot_tap_lag = tap_lag[order_slot];
  assign slot_tap_present = tap_present[order_slot];
  assign fetch_lag = slot_tap_lag[fetch_tap];
  assign fetch_present = slot_tap_present[fetch_tap];

  for (genvar t = 0; t < TAPS; t++) begin : g_order
    logic lower;
    logic same;

    assign lower = slot_tap_present[t] & (slot_tap_lag[t][3:0] < rank_lag[3:0]);
    assign same = slot_tap_present[t] & (slot_tap_lag[t][3:0] == rank_lag[3:0]);
    if (t < TAPS - 1) begin : g_earlier
      assign same_before[t] = same & (rank_tap > 4'(t));
    end else begin : g_last
      assign same_before[t] = 1'b0;
    end
    assign sorts_before[t] = lower | same_before[t];
    assign class_up_to[t] = lower | same;
  end

  always_comb begin
    before_count = 5'd0;
    up_to_count = 5'd0;
    for (int t = 0; t < TAPS; t++) begin
      before_count = before_count + 5'(sorts_before[t]);
      up_to_count = up_to_count + 5'(class_up_to[t]);
    end
  end

  assign sort_write = rank_valid & rank_present & ~engine_abort;
  assign sort_place = before_count[3:0];
  assign sort_class = rank_lag[3:0];
  assign sort_last = 4'(up_to_count - 5'd1);
  assign sort_chip = rank_lag[8:4];
  assign sort_lead = sort_last[3:2] >= rank_lag[3:2];
  assign sort_continue = |same_before;

  // The order is written one cycle after it is found, which is still by the
  // end of the job. Every job after the first writes the same order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= 2'd0;
      order_place <= 4'd0;
      order_class <= 4'd0;
      order_last <= 4'd0;
      order_chip <= 5'd0;
      order_lead <= 1'b0;
      order_continue <= 1'b0;
    end else begin
      order_write <= {2{sort_write}} & engine_slot_is;
      order_place <= sort_place;
      order_class <= sort_class;
      order_last <= sort_last;
      order_chip <= sort_chip;
      order_lead <= sort_lead;
      order_continue <= sort_continue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= rotate_load & ~engine_abort;
    end
  end

  logic rank_clk;

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rotate_load),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_tap <= 4'd0;
      rank_lag <= 9'd0;
      rank_present <= 1'b0;
    end else begin
      rank_tap <= fetch_tap;
      rank_lag <= fetch_lag;
      rank_present <= fetch_present;
    end
  end

  logic       product_valid;
  logic [3:0] product_place;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_place <= 4'd0;
    end else begin
      product_valid <= rotate_write & rank_present & ~engine_abort;
      product_place <= sort_place;
    end
  end

  // Registered taps and products, one set per lane, so that each lane's
  // multipliers sit beside their own operands. The rotation takes three
  // products: with P = C (aI + aQ), I = P - aQ (C + S) and Q = P + aI (S - C).
  for (genvar b = 0; b < 2; b++) begin : g_lane
    logic signed [7:0]  source_i_q;
    logic signed [7:0]  source_q_q;
    logic signed [8:0]  source_sum_q;      // their sum, for the common product
    logic signed [17:0] product_common;
    logic signed [17:0] product_q_sum;
    logic signed [17:0] product_i_difference;
    logic signed [18:0] rotate_i_sum;
    logic signed [18:0] rotate_q_sum;
    logic               source_clk;
    logic               product_clk;

    clock_gate u_source_gate (
      .clk         (clk),
      .enable      (rotate_load & lane_on[b]),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    always_ff @(posedge source_clk or negedge rst_n) begin
      if (!rst_n) begin
        source_i_q <= 8'sd0;
        source_q_q <= 8'sd0;
        source_sum_q <= 9'sd0;
      end else begin
        source_i_q <= slot_tap_i[fetch_tap];
        source_q_q <= slot_tap_q[fetch_tap];
        source_sum_q <= 9'($signed(slot_tap_i[fetch_tap])) + 9'($signed(slot_tap_q[fetch_tap]));
      end
    end

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (lane_on[b]),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_common <= 18'sd0;
        product_q_sum <= 18'sd0;
        product_i_difference <= 18'sd0;
      end else begin
        product_common <= source_sum_q * $signed(cosine_q[b]);
        product_q_sum <= source_q_q * $signed(sum_q[b]);
        product_i_difference <= source_i_q * $signed(difference_q[b]);
      end
    end

    assign rotate_i_sum = 19'(product_common) - 19'(product_q_sum) + 19'sd64;
    assign rotate_q_sum = 19'(product_common) + 19'(product_i_difference) + 19'sd64;
    // A write in the cycle of an abort lands in a buffer that stays invalid
    // until its next job, so the abort is left out of the gate enables
    assign engine_lane_write[b] = product_valid & lane_on[b];
    assign engine_write_i[b] = 9'(rotate_i_sum >>> 7);
    assign engine_write_q[b] = 9'(rotate_q_sum >>> 7);
  end

  assign engine_write_place = product_place;

  // TAP PROCESSORS
  // Every tap adds to one word and one lane in each chip period of four words.
  // In word step u of the generator, processor k takes the tap at place
  // 4u + k of the class order and forms its chip-signed rotated value. Taps of
  // one class sit at neighbouring places, so their sum runs along the
  // processors and is stored at the class's last place. A class whose last
  // place comes at or after its read step is made for the next chip period.
  // The chip number and the buffer are found in the generator stage, the code
  // chip and the signed value one stage later.
  logic [1:0]           generator_in_range;
  logic [1:0][3:0][4:0] generator_chip_index;
  logic [1:0][3:0][1:0] generator_hit;        // [slot][processor][buffer]
  logic [1:0][3:0]      generator_present;
  logic [1:0][3:0]      generator_continue;
  logic [1:0]           generator_stall;
  logic                 stall;

  for (genvar s = 0; s < 2; s++) begin : g_processor_slot
    logic [6:0] slot_position;         // copy of the generator position

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_position <= 7'd0;
      end else begin
        slot_position <= position_next;
      end
    end

    assign generator_in_range[s] = active[s] & at_or_after(generator_index, first_index[s]) & ~(end_set[s] & at_or_after(generator_index, end_index[s]));

    for (genvar k = 0; k < 4; k++) begin : g_processor
      logic [3:0]        place;
      logic [4:0]        chip_offset;
      logic              next_period;
      logic [5:0]        target_chip;
      logic              next_symbol;
      logic [4:0]        chip_period;
      logic signed [5:0] chip_difference;

      assign place = {slot_position[1:0], 2'(k)};
      assign chip_offset = sorted_chip[s][place];
      assign next_period = sorted_lead[s][place];
      assign target_chip = 6'(slot_position[6:2]) + 6'(next_period);
      assign next_symbol = target_chip == 6'd31;
      assign chip_period = next_symbol ? 5'd0 : 5'(target_chip);
      assign chip_difference = $signed({1'b0, chip_period}) - $signed({1'b0, chip_offset});
      assign generator_chip_index[s][k] = (chip_difference < 0) ? 5'(chip_difference + 6'sd31) : 5'(chip_difference);
      assign generator_hit[s][k][0] = next_symbol ? hold_generator_next[s][0] : hold_generator[s][0];
      assign generator_hit[s][k][1] = next_symbol ? hold_generator_next[s][1] : hold_generator[s][1];
      assign generator_present[s][k] = sorted_present[s][place];
      assign generator_continue[s][k] = sorted_continue[s][place];
    end
  end

  // A missing symbol holds the generator while it serves output words: the
  // generator's own symbol once output has begun there, and the next symbol
  // for the classes of the last chip period that are read in it. During the
  // fill, words of an earlier symbol may go without.
  logic output_symbol;

  assign output_symbol = (warm_left == 3'd0) | ~reference_wrap;

  for (genvar s = 0; s < 2; s++) begin : g_stall
    assign generator_stall[s] = active[s] & ((generator_in_range[s] & output_symbol & ~(|hold_generator[s])) | ((generator_chip == 5'd30) & ~(|hold_generator_next[s])));
  end

  assign stall = |generator_stall;

  // PIPELINE CONTROL
  // Generator, select stage, prepare stage, output queue
  logic                 select_valid;
  logic [31:0]          select_index;
  logic [1:0]           select_step;
  logic [3:0]           select_step_select;   // one-hot
  logic                 select_output;
  logic [1:0]           select_apply;
  logic [1:0][3:0][4:0] select_chip_index;
  logic [1:0][3:0][1:0] select_hit;
  logic [1:0][3:0]      select_present;
  logic [1:0][3:0]      select_continue;
  logic [1:0][3:0][9:0] select_term_i;
  logic [1:0][3:0][9:0] select_term_q;
  logic [1:0][3:0]      select_negate;        // the term is inverted, one to add
  logic                 load_select;
  logic                 prepare_valid;
  logic [31:0]          prepare_index;
  logic [1:0]           prepare_step;
  logic [3:0]           prepare_step_select;  // one-hot
  logic                 prepare_output;
  logic [1:0]           prepare_apply;
  logic [1:0][3:0][9:0] prepare_term_i;
  logic [1:0][3:0][9:0] prepare_term_q;
  logic [1:0][3:0]      prepare_negate;
  logic [1:0][3:0]      prepare_continue;
  logic [1:0][3:0][3:0] select_joined;        // [slot][place][earlier place], same class
  logic [1:0][3:0]      select_carried;       // the carry register joins the place
  logic [1:0][3:0][3:0] prepare_joined;
  logic [1:0][3:0]      prepare_carried;
  logic [1:0]           queue_count;
  logic                 queue_head;
  logic [31:0]          head_index;
  logic                 consume;
  logic                 advance2;
  logic                 step_fire;
  logic                 load2;
  logic                 load_prepare;
  logic [31:0]          oldest_index;
  logic [11:0]          behind_distance;
  logic                 behind;
  logic                 resync;
  logic [31:0]          resync_index;
  logic [6:0]           resync_position;
  logic [15:0]          resync_symbol;
  logic [15:0]          resync_next_symbol;
  logic [31:0]          warm_index;
  logic [6:0]           warm_position;
  logic [15:0]          warm_symbol;
  logic [15:0]          warm_next_symbol;
  logic                 ready_live;

  // The generator fills the output queue on its count alone, so that the late
  // consume decision only empties it.
  assign consume = source_strobe & (source_live ? ready_live : replica_ready);
  assign advance2 = queue_count != 2'd2;
  assign step_fire = prepare_valid & (~prepare_output | advance2);
  assign load2 = step_fire & prepare_output;
  assign load_prepare = select_valid & (step_fire | ~prepare_valid);
  assign load_select = (load_prepare | ~select_valid) & ~stall;

  // A live word that the pipeline does not hold, and that is not one of the
  // few words still ahead of a fresh start, restarts it a few words ahead.
  // Only a live word resyncs, so its index is taken from the live register
  // rather than after the source selection.
  assign oldest_index = (queue_count != 2'd0) ? head_index : (prepare_valid ? prepare_index : (select_valid ? select_index : generator_index));
  assign behind_distance = 12'(oldest_index - live_last_index);
  assign behind = (behind_distance != 12'd0) & (behind_distance < 12'd8);
  // source_live_strobe is source_strobe & source_live, and a live word is
  // consumed exactly when ready_live holds, so the resync does not wait for the
  // replay's emit decision
  assign resync = source_live_strobe & ~ready_live & ~behind;
  assign resync_index = live_ahead_index;
  assign resync_position = (live_position >= 7'(SYMBOL_WORDS - RESYNC_AHEAD)) ? live_position - 7'(SYMBOL_WORDS - RESYNC_AHEAD) : live_position + 7'(RESYNC_AHEAD);
  assign resync_symbol = (live_position >= 7'(SYMBOL_WORDS - RESYNC_AHEAD)) ? live_symbol + 16'd1 : live_symbol;
  assign resync_next_symbol = (live_position >= 7'(SYMBOL_WORDS - RESYNC_AHEAD)) ? live_symbol + 16'd2 : live_symbol + 16'd1;

  // A replay starts its fill at the start of the chip period before the one
  // of its first word, where the longest class sum begins
  logic [2:0]  warm_steps;
  logic [3:0]  warm_low;        // borrow and low bits of the index
  logic [28:0] warm_high;

  // The position arrives late, so it reaches only the three low bits of the
  // index. The upper bits take the index, its decrement or the wrap.
  assign warm_steps = 3'(PERIOD_WORDS) + 3'(replay_first_position[1:0]);
  assign warm_low = {1'b0, replay_first_index[2:0]} - {1'b0, warm_steps};
  assign warm_high = !warm_low[3] ? replay_first_index[31:3] : ((replay_first_index[31:3] == 29'd0) ? 29'(WRAP >> 3) - 29'd1 : 29'(decrement(32'(replay_first_index[31:3]))));
  assign warm_index = {warm_high, warm_low[2:0]};
  assign warm_position = (replay_first_position >= 7'(PERIOD_WORDS)) ? replay_first_position - 7'(warm_steps) : replay_first_position + 7'(SYMBOL_WORDS) - 7'(warm_steps);
  assign warm_symbol = (replay_first_position >= 7'(PERIOD_WORDS)) ? replay_first_symbol : replay_prior_symbol;
  assign warm_next_symbol = (replay_first_position >= 7'(PERIOD_WORDS)) ? replay_next_symbol : replay_first_symbol;

  // Each symbol has its successor in a register beside it, because the
  // compares against the successor decide the stall and the next job. The
  // successor follows its symbol in every branch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_index <= 32'd0;
      generator_position <= 7'd0;
      generator_symbol <= 16'd0;
      generator_next_symbol <= 16'd1;
      warm_left <= 3'd0;
      select_valid <= 1'b0;
      prepare_valid <= 1'b0;
    end else if (restart) begin
      select_valid <= 1'b0;
      prepare_valid <= 1'b0;
    end else if (replay_start) begin
      generator_index <= warm_index;
      generator_position <= warm_position;
      generator_symbol <= warm_symbol;
      generator_next_symbol <= warm_next_symbol;
      warm_left <= warm_steps;
      select_valid <= 1'b0;
      prepare_valid <= 1'b0;
    end else if (resync) begin
      generator_index <= resync_index;
      generator_position <= resync_position;
      generator_symbol <= resync_symbol;
      generator_next_symbol <= resync_next_symbol;
      warm_left <= 3'd0;
      select_valid <= 1'b0;
      prepare_valid <= 1'b0;
    end else begin
      if (load_select) begin
        generator_index <= (generator_index == WRAP - 32'd1) ? 32'd0 : increment(generator_index);
        generator_position <= (generator_position == 7'(SYMBOL_WORDS - 1)) ? 7'd0 : generator_position + 7'd1;
        generator_symbol <= (generator_position == 7'(SYMBOL_WORDS - 1)) ? generator_next_symbol : generator_symbol;
        generator_next_symbol <= (generator_position == 7'(SYMBOL_WORDS - 1)) ? 16'(increment(32'(generator_next_symbol))) : generator_next_symbol;
        warm_left <= (warm_left != 3'd0) ? warm_left - 3'd1 : warm_left;
      end
      select_valid <= load_select | (select_valid & ~load_prepare);
      prepare_valid <= load_prepare | (prepare_valid & ~step_fire);
    end
  end

  // Next position, for the copies beside each slot's processors
  always_comb begin
    position_next = generator_position;
    if (!restart) begin
      if (replay_start) begin
        position_next = warm_position;
      end else if (resync) begin
        position_next = resync_position;
      end else if (load_select) begin
        position_next = (generator_position == 7'(SYMBOL_WORDS - 1)) ? 7'd0 : generator_position + 7'd1;
      end
    end
  end

  // REFERENCE POINT
  // It stands still while fill words are left and then moves with the
  // generator. A replay's reference is its first word, which lies in the
  // next symbol when the fill starts in the symbol before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_position <= 7'd0;
      reference_symbol <= 16'd0;
      reference_next_symbol <= 16'd1;
      reference_wrap <= 1'b0;
    end else if (!restart) begin
      if (replay_start) begin
        reference_position <= replay_first_position;
        reference_symbol <= replay_first_symbol;
        reference_next_symbol <= replay_next_symbol;
        reference_wrap <= replay_first_position < 7'(PERIOD_WORDS);
      end else if (resync) begin
        reference_position <= resync_position;
        reference_symbol <= resync_symbol;
        reference_next_symbol <= resync_next_symbol;
        reference_wrap <= 1'b0;
      end else if (load_select) begin
        if (warm_left == 3'd0) begin
          reference_position <= (reference_position == 7'(SYMBOL_WORDS - 1)) ? 7'd0 : reference_position + 7'd1;
          reference_symbol <= (reference_position == 7'(SYMBOL_WORDS - 1)) ? reference_next_symbol : reference_symbol;
          reference_next_symbol <= (reference_position == 7'(SYMBOL_WORDS - 1)) ? reference_next_symbol + 16'd1 : reference_next_symbol;
        end
        reference_wrap <= reference_wrap & (generator_position != 7'(SYMBOL_WORDS - 1));
      end
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (load_select),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_index <= 32'd0;
      select_step <= 2'd0;
      select_step_select <= 4'd0;
      select_output <= 1'b0;
      select_apply <= 2'd0;
      select_chip_index <= '0;
      select_hit <= '0;
      select_present <= '0;
      select_continue <= '0;
    end else begin
      select_index <= generator_index;
      select_step <= generator_step;
      select_step_select <= 4'd1 << generator_step;
      select_output <= warm_left == 3'd0;
      select_apply <= generator_in_range;
      select_chip_index <= generator_chip_index;
      select_hit <= generator_hit;
      select_present <= generator_present;
      select_continue <= generator_continue;
    end
  end

  // Code chip and signed rotated value
  for (genvar s = 0; s < 2; s++) begin : g_term_slot
    for (genvar k = 0; k < 4; k++) begin : g_term
      logic              chip_nonzero;
      logic              chip_negative;
      logic [1:0][8:0]   step_i;         // [buffer]
      logic [1:0][8:0]   step_q;
      logic signed [8:0] value_i;
      logic signed [8:0] value_q;
      logic              use_tap;

      assign chip_nonzero = code_positive[s][select_chip_index[s][k]] ^ code_negative[s][select_chip_index[s][k]];
      assign chip_negative = code_negative[s][select_chip_index[s][k]] & ~code_positive[s][select_chip_index[s][k]];

      always_comb begin
        step_i = '0;
        step_q = '0;
        for (int u = 0; u < 4; u++) begin
          step_i[0] = step_i[0] | (rotated_i[s][0][4*u+k] & {9{select_step_select[u]}});
          step_i[1] = step_i[1] | (rotated_i[s][1][4*u+k] & {9{select_step_select[u]}});
          step_q[0] = step_q[0] | (rotated_q[s][0][4*u+k] & {9{select_step_select[u]}});
          step_q[1] = step_q[1] | (rotated_q[s][1][4*u+k] & {9{select_step_select[u]}});
        end
      end

      assign value_i = select_hit[s][k][1] ? step_i[1] : step_i[0];
      assign value_q = select_hit[s][k][1] ? step_q[1] : step_q[0];
      assign use_tap = select_present[s][k] & chip_nonzero & (|select_hit[s][k]);
      assign select_term_i[s][k] = use_tap ? (10'(value_i) ^ {10{chip_negative}}) : 10'd0;
      assign select_term_q[s][k] = use_tap ? (10'(value_q) ^ {10{chip_negative}}) : 10'd0;
      assign select_negate[s][k] = use_tap & chip_negative;
    end
  end

  // Class runs, one stage ahead of the class sums. The bits on and above the
  // diagonal are constants there.
  for (genvar s = 0; s < 2; s++) begin : g_run_slot
    for (genvar k = 0; k < 4; k++) begin : g_join
      for (genvar j = 0; j < 4; j++) begin : g_earlier
        if (j < k) begin : g_run
          assign select_joined[s][k][j] = &select_continue[s][k:j+1];
        end else begin : g_none
          assign select_joined[s][k][j] = 1'b0;
        end
      end
      assign select_carried[s][k] = &select_continue[s][k:0];
    end
  end

  logic prepare_clk;

  clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (load_prepare),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_index <= 32'd0;
      prepare_step <= 2'd0;
      prepare_step_select <= 4'd0;
      prepare_output <= 1'b0;
      prepare_apply <= 2'd0;
      prepare_term_i <= '0;
      prepare_term_q <= '0;
      prepare_negate <= '0;
      prepare_continue <= '0;
      prepare_joined <= '0;
      prepare_carried <= '0;
    end else begin
      prepare_index <= select_index;
      prepare_step <= select_step;
      prepare_step_select <= 4'd1 << select_step;
      prepare_output <= select_output;
      prepare_apply <= select_apply;
      prepare_term_i <= select_term_i;
      prepare_term_q <= select_term_q;
      prepare_negate <= select_negate;
      prepare_continue <= select_continue;
      prepare_joined <= select_joined;
      prepare_carried <= select_carried;
    end
  end

  // CLASS SUMS
  // The sum of a class runs from its first place to its last, across steps
  // through a carry register, and is stored at its last place's step.
  logic [1:0][15:0][12:0] class_i;
  logic [1:0][15:0][12:0] class_q;
  logic [1:0][3:0]        read_present;

  // Carry-save step, with the LSB of the carry vector free for a one
  function automatic logic [25:0] compress(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c, input logic lsb);
    logic [12:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[11:0], lsb};
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_accumulate
    logic [3:0][12:0] chain_i;
    logic [3:0][12:0] chain_q;
    logic [12:0]      carry_i;
    logic [12:0]      carry_q;
    logic [3:0][3:0]  joined;
    logic [3:0]       carried;

    // Every place sums its own terms and the carry register afresh, in a
    // carry-save tree and one adder, rather than adding to the sum of the
    // place before. The tree is written bit by bit, since synthesis would
    // otherwise fold it back into a chain of adders.
    for (genvar k = 0; k < 4; k++) begin : g_join
      for (genvar j = 0; j < 4; j++) begin : g_earlier
        if (j < k) begin : g_run
          assign joined[k][j] = prepare_joined[s][k][j];
        end else begin : g_none
          assign joined[k][j] = j == k;
        end
      end
    end
    assign carried = prepare_carried[s];

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [3:0][9:0]  term;
      logic [12:0]      carry;
      logic [3:0][12:0] chain;

      assign term = (part == 0) ? prepare_term_i[s] : prepare_term_q[s];
      assign carry = (part == 0) ? carry_i : carry_q;

      for (genvar k = 0; k < 4; k++) begin : g_place
        logic [3:0][12:0] operand;
        logic [3:0]       negate;
        logic [12:0]      carry_operand;
        logic [12:0]      sum_bits;
        logic [12:0]      carry_bits;
        logic [13:0]      total;

        for (genvar j = 0; j < 4; j++) begin : g_operand
          assign operand[j] = 13'($signed(term[j])) & {13{joined[k][j]}};
          assign negate[j] = prepare_negate[s][j] & joined[k][j];
        end
        assign carry_operand = carry & {13{carried[k]}};

        if (k == 0) begin : g_tree0
          assign {sum_bits, carry_bits} = {operand[0], carry_operand};
        end else if (k == 1) begin : g_tree1
          assign {sum_bits, carry_bits} = compress(operand[1], operand[0], carry_operand, negate[1]);
        end else if (k == 2) begin : g_tree2
          logic [25:0] level1;

          assign level1 = compress(operand[2], operand[1], operand[0], negate[2]);
          assign {sum_bits, carry_bits} = compress(level1[25:13], level1[12:0], carry_operand, negate[1]);
        end else begin : g_tree3
          logic [25:0] level1;
          logic [25:0] level2;

          assign level1 = compress(operand[3], operand[2], operand[1], negate[3]);
          assign level2 = compress(level1[25:13], level1[12:0], operand[0], negate[2]);
          assign {sum_bits, carry_bits} = compress(level2[25:13], level2[12:0], carry_operand, negate[1]);
        end

        // The first negate enters as the carry-in, doubled below the LSB
        assign total = {sum_bits, negate[0]} + {carry_bits, negate[0]};
        assign chain[k] = total[13:1];
      end

      if (part == 0) begin : g_i
        assign chain_i = chain;
      end else begin : g_q
        assign chain_q = chain;
      end
    end

    logic carry_clk;

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (step_fire),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_i <= 13'd0;
        carry_q <= 13'd0;
      end else begin
        carry_i <= chain_i[3];
        carry_q <= chain_q[3];
      end
    end

    // The processor is held one-hot, so that each class bit takes an AND-OR
    // of the four chain outputs rather than a multiplexer tree.
    for (genvar c = 0; c < 16; c++) begin : g_class
      logic        class_clk;
      logic [3:0]  last_processor;
      logic [12:0] class_i_q;
      logic [12:0] class_q_q;
      logic [12:0] chosen_i;
      logic [12:0] chosen_q;

      assign last_processor = class_last_processor[s][c];

      always_comb begin
        chosen_i = 13'd0;
        chosen_q = 13'd0;
        for (int k = 0; k < 4; k++) begin
          chosen_i = chosen_i | (chain_i[k] & {13{last_processor[k]}});
          chosen_q = chosen_q | (chain_q[k] & {13{last_processor[k]}});
        end
      end

      clock_gate u_class_gate (
        .clk         (clk),
        .enable      (step_fire & class_present[s][c] & (class_last_step[s][c] == prepare_step)),
        .test_enable (scan_en),
        .gated_clk   (class_clk)
      );

      always_ff @(posedge class_clk or negedge rst_n) begin
        if (!rst_n) begin
          class_i_q <= 13'd0;
          class_q_q <= 13'd0;
        end else begin
          class_i_q <= chosen_i;
          class_q_q <= chosen_q;
        end
      end

      assign class_i[s][c] = class_i_q;
      assign class_q[s][c] = class_q_q;
    end

    // The lanes of the word read the classes of its step
    for (genvar j = 0; j < 4; j++) begin : g_read
      assign read_present[s][j] = prepare_apply[s] & class_present[s][{prepare_step, 2'(j)}];
    end
  end

  // REPLICA TOTAL
  // Both slots are added as a word enters the output queue, as far as the
  // result can still change a 6-bit sample: beyond +-64 the output saturates
  // whatever the sample. A slot released by a retire is taken out of the
  // words that follow the ones already queued.
  logic [3:0][9:0]  total_i;       // 8-bit sum, at or above 64, at or below -64
  logic [3:0][9:0]  total_q;

  for (genvar j = 0; j < 4; j++) begin : g_total
    logic signed [13:0] sum_i;
    logic signed [13:0] sum_q;
    logic [1:0][12:0]   read_i;
    logic [1:0][12:0]   read_q;

    always_comb begin
      read_i = '0;
      read_q = '0;
      for (int u = 0; u < 4; u++) begin
        read_i[0] = read_i[0] | (class_i[0][4*u+j] & {13{prepare_step_select[u]}});
        read_i[1] = read_i[1] | (class_i[1][4*u+j] & {13{prepare_step_select[u]}});
        read_q[0] = read_q[0] | (class_q[0][4*u+j] & {13{prepare_step_select[u]}});
        read_q[1] = read_q[1] | (class_q[1][4*u+j] & {13{prepare_step_select[u]}});
      end
    end

    assign sum_i = ((total_loaded[0] & read_present[0][j]) ? 14'($signed(read_i[0])) : 14'sd0) + ((total_loaded[1] & read_present[1][j]) ? 14'($signed(read_i[1])) : 14'sd0);
    assign sum_q = ((total_loaded[0] & read_present[0][j]) ? 14'($signed(read_q[0])) : 14'sd0) + ((total_loaded[1] & read_present[1][j]) ? 14'($signed(read_q[1])) : 14'sd0);
    assign total_i[j] = {sum_i >= 14'sd64, sum_i <= -14'sd64, sum_i[7:0]};
    assign total_q[j] = {sum_q >= 14'sd64, sum_q <= -14'sd64, sum_q[7:0]};
  end

  // OUTPUT QUEUE
  logic [1:0][31:0]       queue_index;
  logic [1:0][3:0][9:0]   queue_total_i;
  logic [1:0][3:0][9:0]   queue_total_q;
  logic                   queue_tail;
  logic [3:0][9:0]        head_total_i;
  logic [3:0][9:0]        head_total_q;

  assign queue_tail = queue_head ^ (queue_count == 2'd1);

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load2 & (queue_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0]     index_q;
    logic [3:0][9:0] total_i_q;
    logic [3:0][9:0] total_q_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= 32'd0;
        total_i_q <= '0;
        total_q_q <= '0;
      end else begin
        index_q <= prepare_index;
        total_i_q <= total_i;
        total_q_q <= total_q;
      end
    end

    assign queue_index[e] = index_q;
    assign queue_total_i[e] = total_i_q;
    assign queue_total_q[e] = total_q_q;
  end

  // Kept apart from the copy of the head below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
    end else if (restart || replay_start || resync) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(load2) - 2'(consume);
      queue_head <= queue_head ^ consume;
    end
  end

  assign head_index = queue_index[queue_head];

  // Both index compares run beside the source selection, not after it. The
  // head has a copy of its own for them.
  logic        ready_head;
  logic [31:0] ready_index;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_head <= 1'b0;
    end else if (restart || replay_start || resync) begin
      ready_head <= 1'b0;
    end else begin
      ready_head <= ready_head ^ consume;
    end
  end

  assign ready_index = queue_index[ready_head];
  assign replica_ready = (queue_count != 2'd0) & (ready_index == replay_due_index);
  assign ready_live = (queue_count != 2'd0) & (ready_index == live_last_index);
  assign head_total_i = queue_total_i[queue_head];
  assign head_total_q = queue_total_q[queue_head];

  // SUBTRACTION
  logic [47:0] difference_data;

  function automatic logic [5:0] saturate6(input logic signed [8:0] x);
    if (x > 9'sd31) begin
      return 6'd31;
    end else if (x < -9'sd32) begin
      return 6'b100000;
    end
    return x[5:0];
  endfunction

  function automatic logic [5:0] subtract_sample(input logic [5:0] sample, input logic [7:0] replica, input logic replica_high, input logic replica_low);
    if (replica_high) begin
      return 6'b100000;
    end else if (replica_low) begin
      return 6'd31;
    end
    return saturate6(9'($signed(sample)) - 9'($signed(replica)));
  endfunction

  assign sub_strobe_next = source_strobe;

  // The source word and its replica are registered apart and subtracted
  // after the register, because the replayed word comes from the far end of
  // the band. The broadcast register still takes the difference in the same
  // cycle as before.
  logic            sub_clk;
  logic [47:0]     word_data;
  logic            word_replica;     // the word has its replica
  logic [3:0][9:0] word_total_i;
  logic [3:0][9:0] word_total_q;

  clock_gate u_sub_gate (
    .clk         (clk),
    .enable      (source_strobe),
    .test_enable (scan_en),
    .gated_clk   (sub_clk)
  );

  always_ff @(posedge sub_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
      sub_index <= 32'd0;
      word_data <= 48'd0;
      word_replica <= 1'b0;
      word_total_i <= '0;
      word_total_q <= '0;
    end else begin
      sub_valid <= source_valid;
      sub_index <= source_index;
      word_data <= source_data;
      word_replica <= consume;
      word_total_i <= head_total_i;
      word_total_q <= head_total_q;
    end
  end

  // A word without its replica passes as it is; that choice comes last
  for (genvar j = 0; j < 4; j++) begin : g_subtract
    assign difference_data[12*j+6 +: 6] = word_replica ? subtract_sample(word_data[12*j+6 +: 6], word_total_i[j][7:0], word_total_i[j][9], word_total_i[j][8]) : word_data[12*j+6 +: 6];
    assign difference_data[12*j +: 6] = word_replica ? subtract_sample(word_data[12*j +: 6], word_total_q[j][7:0], word_total_q[j][9], word_total_q[j][8]) : word_data[12*j +: 6];
  end

  assign sub_data = difference_data;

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

  reference_follows_generator: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) {reference_wrap, reference_position, reference_symbol} == (((8'(generator_position) + 8'(warm_left)) >= 8'(SYMBOL_WORDS)) ? {1'b1, 7'(8'(generator_position) + 8'(warm_left) - 8'(SYMBOL_WORDS)), generator_symbol + 16'd1} : {1'b0, 7'(8'(generator_position) + 8'(warm_left)), generator_symbol}));
  replayed_word_has_replica: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(source_strobe && !source_live) || (consume));
  // Without a restart no word at or after E has had the replica formed
  for (genvar s = 0; s < 2; s++) begin : g_end_check
    end_before_generator: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(end_written[s] && loaded[s] && !end_reached[s]) || !at_or_after(generator_index, index_add(end_index[s], 8'd1)));
  end
  resync_index_ahead: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !resync || (live_ahead_index == index_add(live_last_index, 8'(RESYNC_AHEAD))));
  // Values formed a stage early or in parts equal the plain forms. The end
  // threshold is read only once E is written, and a simulation that starts in
  // reset leaves it at zero until then, since its gate stays closed.
  for (genvar s = 0; s < 2; s++) begin : g_ahead_check
    end_threshold_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !end_set[s] || at_or_after(newest_index, end_threshold[s]) == at_or_after(index_add(newest_index, END_MARGIN), end_index[s]));
    class_runs_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) prepare_carried[s] == {&prepare_continue[s][3:0], &prepare_continue[s][2:0], &prepare_continue[s][1:0], prepare_continue[s][0]} && prepare_joined[s] == {1'b0, prepare_continue[s][3], &prepare_continue[s][3:2], &prepare_continue[s][3:1], 2'b00, prepare_continue[s][2], &prepare_continue[s][2:1], 3'b000, prepare_continue[s][1], 4'b0000});
  end
  end_order_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) end_order == at_or_after(end_index[0], end_index[1]));
  warm_index_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) warm_index == ((replay_first_index >= 32'(warm_steps)) ? replay_first_index - 32'(warm_steps) : replay_first_index + (WRAP - 32'(warm_steps))));
  // The generator's prefix-tree increments equal + 1
  generator_increment_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) increment(generator_index) == generator_index + 32'd1 && 16'(increment(32'(generator_next_symbol))) == generator_next_symbol + 16'd1);
  // The resync taken from the live strobe equals its definition on the source
  resync_from_live_strobe: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (source_live_strobe == (source_strobe & source_live)) && (resync == (source_strobe & source_live & ~consume & ~behind)));
  rebase_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) rebase_index == ((replay_first_index == 32'd0) ? WRAP - 32'd1 : replay_first_index - 32'd1));
  live_word_has_replica: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(source_strobe && source_live && (active != 2'd0)) || (consume));

endmodule
