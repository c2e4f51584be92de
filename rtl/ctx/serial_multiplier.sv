// Shift-and-add multiplier of a signed multiplicand by an unsigned multiplier, one bit per cycle.
module serial_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             start,
  input  logic signed [MULTIPLICAND_WIDTH-1:0]             multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                      multiplier,
  output logic                                             done,
  output logic signed [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] product
);

  localparam int COUNT_WIDTH = $clog2(MULTIPLIER_WIDTH + 1);

  logic                                 busy_q;
  logic                                 done_q;
  logic [COUNT_WIDTH-1:0]               remaining_q;
  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand_q;
  logic signed [MULTIPLICAND_WIDTH:0]   high_q;
  logic [MULTIPLIER_WIDTH-1:0]          low_q;

  // PARTIAL SUM
  // The running sum stays within twice the multiplicand, so one extra bit holds it
  logic signed [MULTIPLICAND_WIDTH:0] addend;
  logic signed [MULTIPLICAND_WIDTH:0] partial_sum;

  assign addend = low_q[0] ? {multiplicand_q[MULTIPLICAND_WIDTH-1], multiplicand_q} : '0;
  assign partial_sum = high_q + addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      remaining_q <= '0;
    end else begin
      done_q <= busy_q && remaining_q == COUNT_WIDTH'(1);
      if (start) begin
        busy_q <= 1'b1;
        remaining_q <= COUNT_WIDTH'(MULTIPLIER_WIDTH);
      end else if (busy_q) begin
        remaining_q <= remaining_q - 1'b1;
        busy_q <= remaining_q != COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_q <= multiplicand;
      high_q <= '0;
      low_q <= multiplier;
    end else if (busy_q) begin
      high_q <= partial_sum >>> 1;
      low_q <= {partial_sum[0], low_q[MULTIPLIER_WIDTH-1:1]};
    end
  end

  assign done = done_q;
  assign product = {high_q[MULTIPLICAND_WIDTH-1:0], low_q};

endmodule
