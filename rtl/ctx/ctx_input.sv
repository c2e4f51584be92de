// Stream input registers, stream select, newer-index filter and correlator fan-out of one context.
module ctx_input #(
  parameter int NUM_CORR = 48,
  localparam int LEAF_GROUPS = (NUM_CORR + 7) / 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      str_live_strobe,
  input  logic                      str_live_valid,
  input  logic [47:0]               str_live_data,
  input  logic [31:0]               str_live_index,
  input  logic                      str_sub_strobe,
  input  logic                      str_sub_valid,
  input  logic [47:0]               str_sub_data,
  input  logic [31:0]               str_sub_index,

  input  logic                      restart,          // clears the index record
  input  logic                      taking,
  input  logic                      stream,

  output logic                      word_present,
  output logic [6:0]                word_position,
  output logic                      symbol_start,
  output logic                      first_symbol_valid,
  output logic [24:0]               first_symbol,

  output logic [LEAF_GROUPS-1:0]    leaf_present,
  output logic [LEAF_GROUPS*48-1:0] leaf_data
);

  localparam logic signed [32:0] HALF_WRAP = 33'sd2080374784;

  // PIN REGISTERS
  logic        live_strobe_q;
  logic        live_valid_q;
  logic [47:0] live_data_q;
  logic [31:0] live_index_q;
  logic        sub_strobe_q;
  logic        sub_valid_q;
  logic [47:0] sub_data_q;
  logic [31:0] sub_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_strobe_q <= 1'b0;
      sub_strobe_q <= 1'b0;
    end else begin
      live_strobe_q <= str_live_strobe;
      sub_strobe_q <= str_sub_strobe;
    end
  end

  always_ff @(posedge clk) begin
    live_valid_q <= str_live_valid;
    live_data_q <= str_live_data;
    live_index_q <= str_live_index;
    sub_valid_q <= str_sub_valid;
    sub_data_q <= str_sub_data;
    sub_index_q <= str_sub_index;
  end

  // STREAM SELECT AND NEWER INDEX
  logic                offered_strobe;
  logic                offered_valid;
  logic [47:0]         offered_data;
  logic [31:0]         offered_index;
  logic                live_newer;
  logic                sub_newer;
  logic                index_newer;
  logic                take;
  logic                record_valid_q;
  logic [31:0]         last_index_q;

  assign offered_strobe = stream ? sub_strobe_q : live_strobe_q;
  assign offered_valid = stream ? sub_valid_q : live_valid_q;
  assign offered_data = stream ? sub_data_q : live_data_q;
  assign offered_index = stream ? sub_index_q : live_index_q;

  // Newer means ahead by less than half the index wrap, counted modulo the wrap
  function automatic logic is_newer(input logic [31:0] index, input logic [31:0] last);
    logic signed [32:0] difference;
    difference = $signed({1'b0, index}) - $signed({1'b0, last});
    return (difference > 33'sd0 && difference < HALF_WRAP) || difference < -HALF_WRAP;
  endfunction

  // Each stream is compared on its own, since the select comes late from the start request
  assign live_newer = is_newer(live_index_q, last_index_q);
  assign sub_newer = is_newer(sub_index_q, last_index_q);
  assign index_newer = stream ? sub_newer : live_newer;

  // A start comes with the word it takes first, so the record counts as empty in its cycle
  assign take = taking && offered_strobe && (!record_valid_q || restart || index_newer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      last_index_q <= 32'd0;
    end else if (take) begin
      record_valid_q <= 1'b1;
      last_index_q <= offered_index;
    end else if (restart) begin
      record_valid_q <= 1'b0;
    end
  end

  logic        select_take_q;
  logic        select_first_q;
  logic [47:0] select_data_q;
  logic [31:0] select_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_take_q <= 1'b0;
      select_first_q <= 1'b0;
    end else begin
      select_take_q <= take;
      select_first_q <= take && (!record_valid_q || restart);
    end
  end

  // An invalid word correlates as zero
  always_ff @(posedge clk) begin
    select_data_q <= offered_valid ? offered_data : 48'd0;
    select_index_q <= offered_index;
  end

  // WORD POSITION IN ITS SYMBOL
  // index mod 124 is 4 * ((index / 4) mod 31) + index mod 4, and 32 = 1 mod 31
  logic [7:0] digit_sum;
  logic [5:0] digit_fold;
  logic [4:0] remainder31;
  logic [6:0] position;
  logic [6:0] last_position_q;
  logic       new_symbol;

  assign digit_sum = {3'd0, select_index_q[6:2]}
                   + {3'd0, select_index_q[11:7]}
                   + {3'd0, select_index_q[16:12]}
                   + {3'd0, select_index_q[21:17]}
                   + {3'd0, select_index_q[26:22]}
                   + {3'd0, select_index_q[31:27]};
  assign digit_fold = {1'b0, digit_sum[4:0]} + {3'd0, digit_sum[7:5]};
  assign remainder31 = (digit_fold >= 6'd31) ? digit_fold[4:0] + 5'd1 : digit_fold[4:0];
  assign position = {remainder31, select_index_q[1:0]};
  assign new_symbol = select_first_q ? (position == 7'd0) : (position < last_position_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_position_q <= 7'd0;
    end else if (select_take_q) begin
      last_position_q <= position;
    end
  end

  logic        position_take_q;
  logic        position_symbol_start_q;
  logic [6:0]  position_q;
  logic [47:0] position_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_take_q <= 1'b0;
      position_symbol_start_q <= 1'b0;
    end else begin
      position_take_q <= select_take_q;
      position_symbol_start_q <= select_take_q && new_symbol;
    end
  end

  always_ff @(posedge clk) begin
    position_q <= position;
    position_data_q <= select_data_q;
  end

  assign word_present = position_take_q;
  assign word_position = position_q;
  assign symbol_start = position_symbol_start_q;

  // FIRST SYMBOL NUMBER
  // The first window is the first symbol that starts at or after the first word taken
  logic        divider_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] divider_quotient;      // symbol numbers wrap at 2^25
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] first_index_rounded;

  assign first_index_rounded = select_index_q + 32'd123;

  serial_divider #(
    .NUMERATOR_WIDTH(32),
    .DIVISOR_WIDTH(7)
  ) u_symbol_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(select_take_q && select_first_q),
    .numerator(first_index_rounded),
    .divisor(7'd124),
    .done(divider_done),
    .quotient(divider_quotient)
  );

  assign first_symbol_valid = divider_done;
  assign first_symbol = divider_quotient[24:0];

  // FAN-OUT TO THE CORRELATOR GROUPS
  // Copies are kept apart, each one drives the correlators of its group
  (* keep *) logic [LEAF_GROUPS-1:0]    leaf_present_q;
  (* keep *) logic [LEAF_GROUPS*48-1:0] leaf_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_present_q <= '0;
    end else begin
      leaf_present_q <= {LEAF_GROUPS{position_take_q}};
    end
  end

  always_ff @(posedge clk) begin
    leaf_data_q <= {LEAF_GROUPS{position_data_q}};
  end

  assign leaf_present = leaf_present_q;
  assign leaf_data = leaf_data_q;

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
    end else if (checks_armed && take && record_valid_q) begin
      assert (offered_index != last_index_q);
    end
  end

endmodule
