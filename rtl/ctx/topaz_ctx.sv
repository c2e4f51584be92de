// One detection context of Topaz-RX, placed four times in the top.
module topaz_ctx
  import ctx_pkg::*;
#(
  parameter int NUM_CORR = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        str_live_strobe,
  input  logic        str_live_valid,
  input  logic [47:0] str_live_data,
  input  logic [31:0] str_live_index,
  input  logic        str_sub_strobe,
  input  logic        str_sub_valid,
  input  logic [47:0] str_sub_data,
  input  logic [31:0] str_sub_index,

  input  logic        ctl_start,
  input  logic        ctl_stream,
  input  logic        ctl_retire,
  input  logic        ctl_abort,
  input  logic        ctl_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ctl_slot,          // the scheduler routes the slot fields by its own record
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  ctl_excl_valid,
  input  logic [26:0] ctl_excl_lag,
  output logic        sts_busy,
  output logic [2:0]  sts_state,
  output logic        sts_stream,
  output logic [8:0]  sts_lag,
  output logic [16:0] sts_peak,
  output logic        sts_detect,
  output logic        sts_retired,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        tap_valid,
  output logic [4:0]  tap_addr,
  output logic [31:0] tap_data,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  input  logic        rpt_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int LEAF_GROUPS = (NUM_CORR + 7) / 8;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // CONTROL
  logic         start;
  logic         stop;
  logic         taking;
  logic         stream;
  logic         bank_enable;
  logic         detect_allow;
  logic         addback_enable;
  logic         first_path_start;
  logic [30:0]  code_positive;
  logic [30:0]  code_negative;
  logic [16:0]  detect_threshold;
  logic [7:0]   accumulate_windows;
  logic [7:0]   threshold_multiplier;
  logic [15:0]  tap_gain;
  logic [7:0]   loop_shifts;
  logic [4:0]   nonzero_chips;

  // INPUT
  logic                      word_present;
  logic [6:0]                word_position;
  logic                      symbol_start;
  logic                      first_symbol_valid;
  logic [24:0]               first_symbol;
  logic [LEAF_GROUPS-1:0]    leaf_present;
  logic [LEAF_GROUPS*48-1:0] leaf_data;

  ctx_input #(
    .NUM_CORR(NUM_CORR)
  ) u_input (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .str_live_strobe(str_live_strobe),
    .str_live_valid(str_live_valid),
    .str_live_data(str_live_data),
    .str_live_index(str_live_index),
    .str_sub_strobe(str_sub_strobe),
    .str_sub_valid(str_sub_valid),
    .str_sub_data(str_sub_data),
    .str_sub_index(str_sub_index),
    .restart(start),
    .taking(taking),
    .stream(stream),
    .word_present(word_present),
    .word_position(word_position),
    .symbol_start(symbol_start),
    .first_symbol_valid(first_symbol_valid),
    .first_symbol(first_symbol),
    .leaf_present(leaf_present),
    .leaf_data(leaf_data)
  );

  // WINDOW SCHEDULE
  logic        detect;
  logic [8:0]  detect_lag;
  logic [1:0]  detect_symbol;
  logic        end_found;
  logic [31:0] end_index;
  logic [1:0]  end_symbol;
  logic [15:0] line_head;
  logic        head_valid;
  window_t     head_window;
  logic        head_pop;
  logic        tracking;
  logic [8:0]  accumulate_base;
  logic [8:0]  peak_lag;
  logic        schedule_busy;

  window_schedule #(
    .NUM_CORR(NUM_CORR)
  ) u_schedule (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(start),
    .stop(stop),
    .code_positive(code_positive),
    .code_negative(code_negative),
    .accumulate_windows(accumulate_windows),
    .word_present(word_present),
    .word_position(word_position),
    .symbol_start(symbol_start),
    .line_head(line_head),
    .detect_request(detect),
    .detect_lag(detect_lag),
    .detect_symbol(detect_symbol),
    .end_request(end_found),
    .end_symbol(end_symbol),
    .head_valid(head_valid),
    .head_window(head_window),
    .head_pop(head_pop),
    .tracking(tracking),
    .accumulate_base(accumulate_base),
    .peak_lag(peak_lag),
    .busy(schedule_busy)
  );

  // CORRELATOR BANK
  logic                    dump_valid;
  logic [2*DUMP_WIDTH-1:0] dump_data;
  logic        bank_busy;

  corr_bank #(
    .NUM_CORR(NUM_CORR)
  ) u_bank (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(bank_enable),
    .flush(stop),
    .line_shift(word_present),
    .line_head(line_head),
    .leaf_present(leaf_present),
    .leaf_data(leaf_data),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .busy(bank_busy)
  );

  // DEROTATOR AND CARRIER LOOP
  logic               sample_valid;
  logic               sample_search;
  logic               sample_search_first;
  logic               sample_search_last;
  logic               sample_accumulate;
  logic               sample_accumulate_first;
  logic [5:0]         sample_position;
  logic [9:0]         sample_offset;
  logic [8:0]         sample_lag;
  logic [1:0]         sample_symbol;
  logic signed [DUMP_WIDTH:0] sample_i;
  logic signed [DUMP_WIDTH:0] sample_q;
  logic               window_done;
  logic               accumulate_done;
  logic [24:0]        accumulate_symbol;
  logic               loop_update;
  logic [15:0]        loop_phase;
  logic [15:0]        loop_step;
  logic [24:0]        loop_symbol;
  logic               derotator_pipeline_busy;
  logic               derotator_busy;
  logic signed [12:0] addback_i;
  logic signed [12:0] addback_q;

  derotator #(
    .NUM_CORR(NUM_CORR)
  ) u_derotator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(start),
    .flush(stop),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .head_valid(head_valid),
    .head_window(head_window),
    .head_pop(head_pop),
    .first_symbol_valid(first_symbol_valid),
    .first_symbol(first_symbol),
    .loop_shifts(loop_shifts),
    .loop_reset(detect),
    .addback_enable(addback_enable),
    .addback_i(addback_i),
    .addback_q(addback_q),
    .sample_valid(sample_valid),
    .sample_search(sample_search),
    .sample_search_first(sample_search_first),
    .sample_search_last(sample_search_last),
    .sample_accumulate(sample_accumulate),
    .sample_accumulate_first(sample_accumulate_first),
    .sample_position(sample_position),
    .sample_offset(sample_offset),
    .sample_lag(sample_lag),
    .sample_symbol(sample_symbol),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .window_done(window_done),
    .accumulate_done(accumulate_done),
    .accumulate_symbol(accumulate_symbol),
    .loop_update(loop_update),
    .loop_phase(loop_phase),
    .loop_step(loop_step),
    .loop_symbol(loop_symbol),
    .end_found(end_found),
    .end_index(end_index),
    .end_symbol(end_symbol),
    .pipeline_busy(derotator_pipeline_busy),
    .busy(derotator_busy)
  );

  // SEARCH DECISION
  sweep_peak #(
    .NUM_CORR(NUM_CORR)
  ) u_sweep_peak (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(start),
    .flush(stop),
    .ctl_excl_valid(ctl_excl_valid),
    .ctl_excl_lag(ctl_excl_lag),
    .detect_threshold(detect_threshold),
    .allow(detect_allow),
    .sample_valid(sample_valid),
    .sample_search(sample_search),
    .sample_search_first(sample_search_first),
    .sample_search_last(sample_search_last),
    .sample_position(sample_position),
    .sample_offset(sample_offset),
    .sample_symbol(sample_symbol),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .detect(detect),
    .detect_lag(detect_lag),
    .detect_symbol(detect_symbol)
  );

  // CIR ACCUMULATION
  logic        cir_read_valid;
  logic [8:0]  cir_read_lag;
  logic        cir_read_data_valid;
  logic [31:0] cir_read_data;
  logic        cir_busy;

  cir_acc u_cir (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .flush(stop),
    .accumulate_valid(sample_valid && sample_accumulate),
    .accumulate_first(sample_accumulate_first),
    .accumulate_lag(sample_lag),
    .accumulate_i(sample_i),
    .accumulate_q(sample_q),
    .read_valid(cir_read_valid),
    .read_lag(cir_read_lag),
    .read_data_valid(cir_read_data_valid),
    .read_data(cir_read_data),
    .busy(cir_busy)
  );

  // FIRST PATH
  logic         first_path_busy;
  logic         first_path_done;
  logic [5:0]   first_path_position;
  logic [5:0]   peak_position;
  logic [5:0]   fraction;
  logic [16:0]  peak_magnitude;
  logic [16:0]  noise;
  logic [24:0]  tap_head;
  logic         tap_rotate;

  first_path #(
    .NUM_CORR(NUM_CORR)
  ) u_first_path (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(first_path_start),
    .abandon(stop),
    .base(accumulate_base),
    .threshold_multiplier(threshold_multiplier),
    .tap_gain(tap_gain),
    .nonzero_chips(nonzero_chips),
    .read_valid(cir_read_valid),
    .read_lag(cir_read_lag),
    .read_data_valid(cir_read_data_valid),
    .read_data(cir_read_data),
    .busy(first_path_busy),
    .done(first_path_done),
    .first_path_position(first_path_position),
    .peak_position(peak_position),
    .fraction(fraction),
    .peak_magnitude(peak_magnitude),
    .noise(noise),
    .tap_head(tap_head),
    .tap_rotate(tap_rotate),
    .addback_i(addback_i),
    .addback_q(addback_q)
  );

  // CONTEXT CONTROL
  ctx_ctrl u_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ctl_start(ctl_start),
    .ctl_stream(ctl_stream),
    .ctl_retire(ctl_retire),
    .ctl_abort(ctl_abort),
    .ctl_load(ctl_load),
    .sts_busy(sts_busy),
    .sts_state(sts_state),
    .sts_stream(sts_stream),
    .sts_lag(sts_lag),
    .sts_peak(sts_peak),
    .sts_detect(sts_detect),
    .sts_retired(sts_retired),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .tap_valid(tap_valid),
    .tap_addr(tap_addr),
    .tap_data(tap_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .start(start),
    .stop(stop),
    .taking(taking),
    .stream(stream),
    .bank_enable(bank_enable),
    .detect_allow(detect_allow),
    .addback_enable(addback_enable),
    .first_path_start(first_path_start),
    .code_positive(code_positive),
    .code_negative(code_negative),
    .detect_threshold(detect_threshold),
    .accumulate_windows(accumulate_windows),
    .threshold_multiplier(threshold_multiplier),
    .tap_gain(tap_gain),
    .loop_shifts(loop_shifts),
    .nonzero_chips(nonzero_chips),
    .bank_busy(bank_busy),
    .schedule_busy(schedule_busy),
    .derotator_pipeline_busy(derotator_pipeline_busy),
    .derotator_busy(derotator_busy),
    .cir_busy(cir_busy),
    .tracking(tracking),
    .peak_lag(peak_lag),
    .accumulate_base(accumulate_base),
    .detect(detect),
    .window_done(window_done),
    .accumulate_done(accumulate_done),
    .accumulate_symbol(accumulate_symbol),
    .loop_update(loop_update),
    .loop_phase(loop_phase),
    .loop_step(loop_step),
    .loop_symbol(loop_symbol),
    .end_found(end_found),
    .end_index(end_index),
    .first_path_busy(first_path_busy),
    .first_path_done(first_path_done),
    .first_path_position(first_path_position),
    .peak_position(peak_position),
    .fraction(fraction),
    .peak_magnitude(peak_magnitude),
    .noise(noise),
    .tap_head(tap_head),
    .tap_rotate(tap_rotate)
  );

endmodule
