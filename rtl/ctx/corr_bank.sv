// Correlator bank behind its own clock gate, with the code line and the shadow chain.
module corr_bank
  import ctx_pkg::*;
#(
  parameter int NUM_CORR = 48,
  localparam int LEAF_GROUPS = (NUM_CORR + 7) / 8,
  localparam int LINE_ENTRIES = NUM_CORR + 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      flush,

  input  logic                      line_shift,       // a word enters the correlator stage
  input  logic [15:0]               line_head,        // codes of its four samples, lane 3 in the low bits
  input  logic [LEAF_GROUPS-1:0]    leaf_present,
  input  logic [LEAF_GROUPS*48-1:0] leaf_data,

  output logic                      dump_valid,
  output logic [2*DUMP_WIDTH-1:0]   dump_data,
  output logic                      busy
);

  // CLOCK GATE
  logic bank_clk;

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // CODE LINE
  // Entry e holds the code of the sample e places before the newest one. A flush
  // shifts empty codes through the whole line, so no code outlives a retire, and
  // words still in the input pipeline are ignored meanwhile.
  localparam int FLUSH_SHIFTS = (LINE_ENTRIES + 3) / 4;

  logic [LINE_ENTRIES*4-1:0] line_q;
  logic [4:0]                flush_count_q;
  logic                      flushing;

  assign flushing = flush_count_q != 5'd0;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count_q <= 5'd0;
    end else if (flush) begin
      flush_count_q <= 5'(FLUSH_SHIFTS);
    end else if (flushing) begin
      flush_count_q <= flush_count_q - 5'd1;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (line_shift || flushing) begin
      line_q <= {line_q[LINE_ENTRIES*4-17:0], line_head & {16{!flushing}}};
    end
  end

  // CORRELATORS
  logic [NUM_CORR:0]                  chain_valid;
  logic [(NUM_CORR+1)*2*DUMP_WIDTH-1:0] chain_data;

  assign chain_valid[NUM_CORR] = 1'b0;
  assign chain_data[NUM_CORR*2*DUMP_WIDTH +: 2*DUMP_WIDTH] = '0;

  for (genvar position = 0; position < NUM_CORR; position++) begin : g_correlator
    correlator u_correlator (
      .clk(bank_clk),
      .rst_n(rst_n),
      .flush(flush),
      .present(leaf_present[position / 8] && !flushing),
      .word(leaf_data[(position / 8) * 48 +: 48]),
      .codes(line_q[position * 4 +: 16]),
      .chain_valid_in(chain_valid[position + 1]),
      .chain_data_in(chain_data[(position + 1) * 2 * DUMP_WIDTH +: 2 * DUMP_WIDTH]),
      .chain_valid(chain_valid[position]),
      .chain_data(chain_data[position * 2 * DUMP_WIDTH +: 2 * DUMP_WIDTH])
    );
  end

  assign dump_valid = chain_valid[0];
  assign dump_data = chain_data[2*DUMP_WIDTH-1:0];
  assign busy = (|chain_valid[NUM_CORR-1:0]) || flushing;

endmodule
