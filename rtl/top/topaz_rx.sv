// Topaz-RX top: lane receivers, shared stream logic and four detection contexts.
module topaz_rx (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,
  input  logic        lane0_rst_n,
  input  logic        lane1_rst_n,
  input  logic        lane2_rst_n,
  input  logic        lane3_rst_n,
  input  logic [5:0]  lane0_i,
  input  logic [5:0]  lane0_q,
  input  logic [5:0]  lane1_i,
  input  logic [5:0]  lane1_q,
  input  logic [5:0]  lane2_i,
  input  logic [5:0]  lane2_q,
  input  logic [5:0]  lane3_i,
  input  logic [5:0]  lane3_q,
  input  logic        lane0_marker,
  input  logic        lane1_marker,
  input  logic        lane2_marker,
  input  logic        lane3_marker,
  input  logic        lane0_valid,
  input  logic        lane1_valid,
  input  logic        lane2_valid,
  input  logic        lane3_valid,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CORE RESET AND CLOCKS
  logic       core_reset_n;
  logic       datapath_enable;
  logic       datapath_clk;
  logic [3:0] partition_enable;
  logic [3:0] partition_clk;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_partition_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (partition_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (partition_clk[c])
    );
  end

  // The flow stitches the scan chains and drives these pins
  assign scan_out = 16'd0;

  // LANE RECEIVERS
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_n;
  logic [3:0][5:0]  lane_i;
  logic [3:0][5:0]  lane_q;
  logic [3:0]       lane_marker;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_pop;
  logic [3:0]       lane_flush;
  logic [3:0]       entry_ready;
  logic [3:0][13:0] entry;
  logic [3:0]       lane_active;
  logic [3:0]       lane_reset_break;
  logic [3:0]       overflow_break;

  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_i = {lane3_i, lane2_i, lane1_i, lane0_i};
  assign lane_q = {lane3_q, lane2_q, lane1_q, lane0_q};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  for (genvar n = 0; n < 4; n++) begin : g_lane
    lane_rx u_lane_rx (
      .lane_clk       (lane_clk[n]),
      .lane_rst_n     (lane_rst_n[n]),
      .lane_i         (lane_i[n]),
      .lane_q         (lane_q[n]),
      .lane_marker    (lane_marker[n]),
      .lane_valid     (lane_valid[n]),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .core_reset_n   (core_reset_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .pop            (lane_pop[n]),
      .flush          (lane_flush[n]),
      .entry_ready    (entry_ready[n]),
      .entry          (entry[n]),
      .lane_active    (lane_active[n]),
      .reset_break    (lane_reset_break[n]),
      .overflow_break (overflow_break[n])
    );
  end

  // DESKEW AND WORD INDEX
  logic        word_strobe;
  logic        word_valid;
  logic [47:0] word_data;
  logic [31:0] word_index;
  logic [31:0] word_ahead_index;
  logic [6:0]  word_position;
  logic [15:0] word_symbol;
  logic        aligned;
  logic        stream_break;
  logic [3:0]  break_cause;
  logic        index_write;
  logic [31:0] index_value;

  deskew u_deskew (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .entry_ready       (entry_ready),
    .entry             (entry),
    .lane_active       (lane_active),
    .lane_reset_break  (lane_reset_break),
    .overflow_break    (overflow_break),
    .index_write       (index_write),
    .index_value       (index_value),
    .pop               (lane_pop),
    .flush             (lane_flush),
    .word_strobe       (word_strobe),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_index        (word_index),
    .word_ahead_index  (word_ahead_index),
    .word_position     (word_position),
    .word_symbol       (word_symbol),
    .aligned           (aligned),
    .stream_break      (stream_break),
    .break_cause       (break_cause)
  );

  // SAMPLE BUFFER
  logic        datapath_restart;
  logic        replay_request;
  logic        end_rewind;
  logic [31:0] rewind_end;
  logic        replica_ready;
  logic        source_strobe;
  logic        source_valid;
  logic [47:0] source_data;
  logic [31:0] source_index;
  logic        source_live;
  logic        source_live_strobe;
  logic [31:0] replay_due_index;
  logic        replay_running;
  logic        replay_start;
  logic        replay_rewind;
  logic        replay_first_word;
  logic [31:0] replay_first_index;
  logic [6:0]  replay_first_position;
  logic [15:0] replay_first_symbol;
  logic [15:0] replay_next_symbol;
  logic [15:0] replay_prior_symbol;

  sample_buf u_sample_buf (
    .clk                   (datapath_clk),
    .rst_n                 (core_reset_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .clock_enable          (datapath_enable),
    .restart               (datapath_restart),
    .live_strobe           (word_strobe),
    .live_valid            (word_valid),
    .live_data             (word_data),
    .live_index            (word_index),
    .live_position         (word_position),
    .live_symbol           (word_symbol),
    .replay_request        (replay_request),
    .rewind_request        (end_rewind),
    .replica_ready         (replica_ready),
    .source_strobe         (source_strobe),
    .source_valid          (source_valid),
    .source_data           (source_data),
    .source_index          (source_index),
    .source_live           (source_live),
    .source_live_strobe    (source_live_strobe),
    .replay_due_index      (replay_due_index),
    .replay_running        (replay_running),
    .replay_start          (replay_start),
    .replay_rewind         (replay_rewind),
    .replay_first_word     (replay_first_word),
    .replay_first_index    (replay_first_index),
    .replay_first_position (replay_first_position),
    .replay_first_symbol   (replay_first_symbol),
    .replay_next_symbol    (replay_next_symbol),
    .replay_prior_symbol   (replay_prior_symbol)
  );

  // REPLICA SUBTRACTOR
  logic             slot_load;
  logic             slot_load_slot;
  logic [1:0]       slot_load_owner;
  logic             owner_retire;
  logic [1:0]       owner_retire_context;
  logic [3:0]       tap_valid;
  logic [3:0][4:0]  tap_addr;
  logic [3:0][31:0] tap_data;
  logic             sub_strobe_next;
  logic             sub_valid;
  logic [47:0]      sub_data;
  logic [31:0]      sub_index;
  logic [1:0]       slot_loaded;
  logic [1:0][1:0]  slot_owner;
  logic [1:0]       slot_end_set;

  replica_sub u_replica_sub (
    .clk                   (datapath_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .restart               (datapath_restart),
    .slot_load             (slot_load),
    .slot_load_slot        (slot_load_slot),
    .slot_load_owner       (slot_load_owner),
    .owner_retire          (owner_retire),
    .owner_retire_context  (owner_retire_context),
    .tap_valid             (tap_valid),
    .tap_addr              (tap_addr),
    .tap_data              (tap_data),
    .source_strobe         (source_strobe),
    .source_valid          (source_valid),
    .source_data           (source_data),
    .source_index          (source_index),
    .source_live           (source_live),
    .source_live_strobe    (source_live_strobe),
    .live_position         (word_position),
    .live_symbol           (word_symbol),
    .live_last_index       (word_index),
    .live_ahead_index      (word_ahead_index),
    .replay_due_index      (replay_due_index),
    .replay_start          (replay_start),
    .replay_first_index    (replay_first_index),
    .replay_first_position (replay_first_position),
    .replay_first_symbol   (replay_first_symbol),
    .replay_next_symbol    (replay_next_symbol),
    .replay_prior_symbol   (replay_prior_symbol),
    .replica_ready         (replica_ready),
    .sub_strobe_next       (sub_strobe_next),
    .sub_valid             (sub_valid),
    .sub_data              (sub_data),
    .sub_index             (sub_index),
    .slot_loaded           (slot_loaded),
    .slot_owner            (slot_owner),
    .slot_end_set          (slot_end_set),
    .end_rewind            (end_rewind),
    .rewind_end            (rewind_end)
  );

  // STREAM BROADCAST
  logic        str_live_strobe;
  logic        str_live_valid;
  logic [47:0] str_live_data;
  logic [31:0] str_live_index;
  logic        str_sub_strobe;
  logic        str_sub_valid;
  logic [47:0] str_sub_data;
  logic [31:0] str_sub_index;

  stream_bcast u_stream_bcast (
    .core_clk        (core_clk),
    .datapath_clk    (datapath_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .datapath_enable (datapath_enable),
    .live_strobe     (word_strobe),
    .live_valid      (word_valid),
    .live_data       (word_data),
    .live_index      (word_index),
    .sub_strobe_next (sub_strobe_next),
    .sub_valid       (sub_valid),
    .sub_data        (sub_data),
    .sub_index       (sub_index),
    .str_live_strobe (str_live_strobe),
    .str_live_valid  (str_live_valid),
    .str_live_data   (str_live_data),
    .str_live_index  (str_live_index),
    .str_sub_strobe  (str_sub_strobe),
    .str_sub_valid   (str_sub_valid),
    .str_sub_data    (str_sub_data),
    .str_sub_index   (str_sub_index)
  );

  // REGISTER PORT
  logic             auto_sub;
  logic [3:0]       sub_contexts;
  logic [16:0]      strong_threshold;
  logic [16:0]      strong_threshold_next;
  logic             command_valid;
  logic [1:0]       command_context;
  logic [1:0]       command_code;
  logic             code_write;
  logic [1:0]       code_write_context;
  logic             code_write_negative;
  logic [30:0]      code_write_value;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [5:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       config_busy;
  logic [7:0]       epoch;
  logic [3:0][2:0]  context_state;
  logic [3:0]       context_stream;
  logic [3:0]       context_busy;

  reg_port u_reg_port (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .aligned             (aligned),
    .latest_index        (word_index),
    .epoch               (epoch),
    .slot_loaded         (slot_loaded),
    .slot_owner          (slot_owner),
    .slot_end_set        (slot_end_set),
    .replay_running      (replay_running),
    .context_state       (context_state),
    .context_stream      (context_stream),
    .context_busy        (context_busy),
    .stream_break        (stream_break),
    .break_cause         (break_cause),
    .auto_sub            (auto_sub),
    .sub_contexts        (sub_contexts),
    .strong_threshold    (strong_threshold),
    .strong_threshold_next (strong_threshold_next),
    .command_valid       (command_valid),
    .command_context     (command_context),
    .command_code        (command_code),
    .index_write         (index_write),
    .index_value         (index_value),
    .code_write          (code_write),
    .code_write_context  (code_write_context),
    .code_write_negative (code_write_negative),
    .code_write_value    (code_write_value),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .config_busy         (config_busy)
  );

  // SCHEDULER
  logic [3:0]       sts_busy;
  logic [3:0][2:0]  sts_state;
  logic [3:0]       sts_stream;
  logic [3:0][8:0]  sts_lag;
  logic [3:0][16:0] sts_peak;
  logic [3:0]       sts_detect;
  logic [3:0]       sts_retired;
  logic [3:0]       ctx_rpt_valid;
  logic [3:0][63:0] ctx_rpt_data;
  logic [3:0]       ctx_rpt_last;
  logic [3:0]       ctx_rpt_ready;
  logic [3:0]       ctl_start;
  logic [3:0]       ctl_stream;
  logic [3:0]       ctl_retire;
  logic [3:0]       ctl_abort;
  logic [3:0]       ctl_load;
  logic [3:0]       ctl_slot;
  logic [3:0][2:0]  ctl_excl_valid;
  logic [3:0][26:0] ctl_excl_lag;
  logic             report_valid;
  logic [63:0]      report_data;
  logic             report_ready;

  scheduler u_scheduler (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .command_valid        (command_valid),
    .command_context      (command_context),
    .command_code         (command_code),
    .auto_sub             (auto_sub),
    .sub_contexts         (sub_contexts),
    .strong_threshold     (strong_threshold),
    .strong_threshold_next (strong_threshold_next),
    .code_write           (code_write),
    .code_write_context   (code_write_context),
    .code_write_negative  (code_write_negative),
    .code_write_value     (code_write_value),
    .config_busy          (config_busy),
    .stream_break         (stream_break),
    .slot_loaded          (slot_loaded),
    .replay_running       (replay_running),
    .replay_start         (replay_start),
    .replay_first_word    (replay_first_word),
    .replay_rewind        (replay_rewind),
    .rewind_end           (rewind_end),
    .replay_due_index     (replay_due_index),
    .str_sub_strobe       (str_sub_strobe),
    .str_sub_index        (str_sub_index),
    .sts_busy             (sts_busy),
    .sts_state            (sts_state),
    .sts_stream           (sts_stream),
    .sts_lag              (sts_lag),
    .sts_peak             (sts_peak),
    .sts_detect           (sts_detect),
    .sts_retired          (sts_retired),
    .ctx_rpt_valid        (ctx_rpt_valid),
    .ctx_rpt_data         (ctx_rpt_data),
    .ctx_rpt_last         (ctx_rpt_last),
    .ctx_rpt_ready        (ctx_rpt_ready),
    .ctl_start            (ctl_start),
    .ctl_stream           (ctl_stream),
    .ctl_retire           (ctl_retire),
    .ctl_abort            (ctl_abort),
    .ctl_load             (ctl_load),
    .ctl_slot             (ctl_slot),
    .ctl_excl_valid       (ctl_excl_valid),
    .ctl_excl_lag         (ctl_excl_lag),
    .slot_load            (slot_load),
    .slot_load_slot       (slot_load_slot),
    .slot_load_owner      (slot_load_owner),
    .owner_retire         (owner_retire),
    .owner_retire_context (owner_retire_context),
    .replay_request       (replay_request),
    .report_valid         (report_valid),
    .report_data          (report_data),
    .report_ready         (report_ready),
    .datapath_enable      (datapath_enable),
    .datapath_restart     (datapath_restart),
    .partition_enable     (partition_enable),
    .epoch                (epoch),
    .context_state        (context_state),
    .context_stream       (context_stream),
    .context_busy         (context_busy)
  );

  // REPORT LINK
  rpt_link u_rpt_link (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (report_valid),
    .in_data   (report_data),
    .in_ready  (report_ready),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  // CONTEXTS
  topaz_ctx u_ctx0 (
    .core_clk        (partition_clk[0]),
    .core_rst_n      (core_reset_n),
    .str_live_strobe (str_live_strobe),
    .str_live_valid  (str_live_valid),
    .str_live_data   (str_live_data),
    .str_live_index  (str_live_index),
    .str_sub_strobe  (str_sub_strobe),
    .str_sub_valid   (str_sub_valid),
    .str_sub_data    (str_sub_data),
    .str_sub_index   (str_sub_index),
    .ctl_start       (ctl_start[0]),
    .ctl_stream      (ctl_stream[0]),
    .ctl_retire      (ctl_retire[0]),
    .ctl_abort       (ctl_abort[0]),
    .ctl_load        (ctl_load[0]),
    .ctl_slot        (ctl_slot[0]),
    .ctl_excl_valid  (ctl_excl_valid[0]),
    .ctl_excl_lag    (ctl_excl_lag[0]),
    .sts_busy        (sts_busy[0]),
    .sts_state       (sts_state[0]),
    .sts_stream      (sts_stream[0]),
    .sts_lag         (sts_lag[0]),
    .sts_peak        (sts_peak[0]),
    .sts_detect      (sts_detect[0]),
    .sts_retired     (sts_retired[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[0]),
    .tap_valid       (tap_valid[0]),
    .tap_addr        (tap_addr[0]),
    .tap_data        (tap_data[0]),
    .rpt_valid       (ctx_rpt_valid[0]),
    .rpt_data        (ctx_rpt_data[0]),
    .rpt_last        (ctx_rpt_last[0]),
    .rpt_ready       (ctx_rpt_ready[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        ()
  );

  topaz_ctx u_ctx1 (
    .core_clk        (partition_clk[1]),
    .core_rst_n      (core_reset_n),
    .str_live_strobe (str_live_strobe),
    .str_live_valid  (str_live_valid),
    .str_live_data   (str_live_data),
    .str_live_index  (str_live_index),
    .str_sub_strobe  (str_sub_strobe),
    .str_sub_valid   (str_sub_valid),
    .str_sub_data    (str_sub_data),
    .str_sub_index   (str_sub_index),
    .ctl_start       (ctl_start[1]),
    .ctl_stream      (ctl_stream[1]),
    .ctl_retire      (ctl_retire[1]),
    .ctl_abort       (ctl_abort[1]),
    .ctl_load        (ctl_load[1]),
    .ctl_slot        (ctl_slot[1]),
    .ctl_excl_valid  (ctl_excl_valid[1]),
    .ctl_excl_lag    (ctl_excl_lag[1]),
    .sts_busy        (sts_busy[1]),
    .sts_state       (sts_state[1]),
    .sts_stream      (sts_stream[1]),
    .sts_lag         (sts_lag[1]),
    .sts_peak        (sts_peak[1]),
    .sts_detect      (sts_detect[1]),
    .sts_retired     (sts_retired[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[1]),
    .tap_valid       (tap_valid[1]),
    .tap_addr        (tap_addr[1]),
    .tap_data        (tap_data[1]),
    .rpt_valid       (ctx_rpt_valid[1]),
    .rpt_data        (ctx_rpt_data[1]),
    .rpt_last        (ctx_rpt_last[1]),
    .rpt_ready       (ctx_rpt_ready[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        ()
  );

  topaz_ctx u_ctx2 (
    .core_clk        (partition_clk[2]),
    .core_rst_n      (core_reset_n),
    .str_live_strobe (str_live_strobe),
    .str_live_valid  (str_live_valid),
    .str_live_data   (str_live_data),
    .str_live_index  (str_live_index),
    .str_sub_strobe  (str_sub_strobe),
    .str_sub_valid   (str_sub_valid),
    .str_sub_data    (str_sub_data),
    .str_sub_index   (str_sub_index),
    .ctl_start       (ctl_start[2]),
    .ctl_stream      (ctl_stream[2]),
    .ctl_retire      (ctl_retire[2]),
    .ctl_abort       (ctl_abort[2]),
    .ctl_load        (ctl_load[2]),
    .ctl_slot        (ctl_slot[2]),
    .ctl_excl_valid  (ctl_excl_valid[2]),
    .ctl_excl_lag    (ctl_excl_lag[2]),
    .sts_busy        (sts_busy[2]),
    .sts_state       (sts_state[2]),
    .sts_stream      (sts_stream[2]),
    .sts_lag         (sts_lag[2]),
    .sts_peak        (sts_peak[2]),
    .sts_detect      (sts_detect[2]),
    .sts_retired     (sts_retired[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[2]),
    .tap_valid       (tap_valid[2]),
    .tap_addr        (tap_addr[2]),
    .tap_data        (tap_data[2]),
    .rpt_valid       (ctx_rpt_valid[2]),
    .rpt_data        (ctx_rpt_data[2]),
    .rpt_last        (ctx_rpt_last[2]),
    .rpt_ready       (ctx_rpt_ready[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        ()
  );

  topaz_ctx u_ctx3 (
    .core_clk        (partition_clk[3]),
    .core_rst_n      (core_reset_n),
    .str_live_strobe (str_live_strobe),
    .str_live_valid  (str_live_valid),
    .str_live_data   (str_live_data),
    .str_live_index  (str_live_index),
    .str_sub_strobe  (str_sub_strobe),
    .str_sub_valid   (str_sub_valid),
    .str_sub_data    (str_sub_data),
    .str_sub_index   (str_sub_index),
    .ctl_start       (ctl_start[3]),
    .ctl_stream      (ctl_stream[3]),
    .ctl_retire      (ctl_retire[3]),
    .ctl_abort       (ctl_abort[3]),
    .ctl_load        (ctl_load[3]),
    .ctl_slot        (ctl_slot[3]),
    .ctl_excl_valid  (ctl_excl_valid[3]),
    .ctl_excl_lag    (ctl_excl_lag[3]),
    .sts_busy        (sts_busy[3]),
    .sts_state       (sts_state[3]),
    .sts_stream      (sts_stream[3]),
    .sts_lag         (sts_lag[3]),
    .sts_peak        (sts_peak[3]),
    .sts_detect      (sts_detect[3]),
    .sts_retired     (sts_retired[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[3]),
    .tap_valid       (tap_valid[3]),
    .tap_addr        (tap_addr[3]),
    .tap_data        (tap_data[3]),
    .rpt_valid       (ctx_rpt_valid[3]),
    .rpt_data        (ctx_rpt_data[3]),
    .rpt_last        (ctx_rpt_last[3]),
    .rpt_ready       (ctx_rpt_ready[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        ()
  );

endmodule
