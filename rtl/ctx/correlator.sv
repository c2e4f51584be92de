// One complex correlator: lane select, chip sign and an I and Q accumulate, with its shadow stage.
module correlator
  import ctx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic                          present,
  input  logic [47:0]                   word,
  input  logic [15:0]                   codes,             // line entries k to k+3, lane l uses entry k+3-l
  input  logic                          chain_valid_in,
  input  logic [2*DUMP_WIDTH-1:0]       chain_data_in,
  output logic                          chain_valid,
  output logic [2*DUMP_WIDTH-1:0]       chain_data
);

  // LANE SELECT
  // The schedule puts at most one code on the four entries, and entry 3 - l serves lane l
  logic [3:0]  code;
  logic [1:0]  lane;
  logic [11:0] sample;
  logic [5:0]  sample_i;
  logic [5:0]  sample_q;

  assign code = codes[15:12] | codes[11:8] | codes[7:4] | codes[3:0];
  assign lane = {(|codes[3:2]) | (|codes[7:6]), (|codes[3:2]) | (|codes[11:10])};
  assign sample = word[lane * 12 +: 12];
  assign sample_i = sample[11:6];
  assign sample_q = sample[5:0];

  // CHIP SIGN
  logic                  take;
  logic                  restart;
  logic                  last;
  logic                  subtract;
  logic                  add;
  logic [DUMP_WIDTH-1:0] operand_i;
  logic [DUMP_WIDTH-1:0] operand_q;

  assign take = present && code[3:2] != CODE_NONE;
  assign restart = take && code[3:2] == CODE_FIRST;
  assign last = take && code[3:2] == CODE_LAST;
  assign subtract = take && code[0];
  assign add = take && (code[1] || code[0]);
  assign operand_i = ({{(DUMP_WIDTH - 6){sample_i[5]}}, sample_i} ^ {DUMP_WIDTH{subtract}}) & {DUMP_WIDTH{add}};
  assign operand_q = ({{(DUMP_WIDTH - 6){sample_q[5]}}, sample_q} ^ {DUMP_WIDTH{subtract}}) & {DUMP_WIDTH{add}};

  // ACCUMULATE
  // Without a chip the sum repeats the accumulator, so it loads every cycle
  logic [DUMP_WIDTH-1:0] accumulator_i_q;
  logic [DUMP_WIDTH-1:0] accumulator_q_q;
  logic [DUMP_WIDTH-1:0] sum_i;
  logic [DUMP_WIDTH-1:0] sum_q;

  assign sum_i = (accumulator_i_q & {DUMP_WIDTH{!restart}}) + operand_i + {{(DUMP_WIDTH - 1){1'b0}}, subtract};
  assign sum_q = (accumulator_q_q & {DUMP_WIDTH{!restart}}) + operand_q + {{(DUMP_WIDTH - 1){1'b0}}, subtract};

  always_ff @(posedge clk) begin
    accumulator_i_q <= sum_i;
    accumulator_q_q <= sum_q;
  end

  // SHADOW STAGE
  // Dumps move toward position 0 one stage per cycle. A position never dumps later than
  // the positions above it, so a new dump never meets one passing through.
  logic                    shadow_valid_q;
  logic [2*DUMP_WIDTH-1:0] shadow_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid_q <= 1'b0;
    end else if (flush) begin
      shadow_valid_q <= 1'b0;
    end else begin
      shadow_valid_q <= last || chain_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    shadow_data_q <= last ? {sum_i, sum_q} : chain_data_in;
  end

  assign chain_valid = shadow_valid_q;
  assign chain_data = shadow_data_q;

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
      assert (!(last && chain_valid_in));
    end
  end

endmodule
