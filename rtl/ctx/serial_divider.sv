// Restoring divider that produces one quotient bit per cycle, most significant first.
module serial_divider #(
  parameter int NUMERATOR_WIDTH = 32,
  parameter int DIVISOR_WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic                       done,
  output logic [NUMERATOR_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(NUMERATOR_WIDTH + 1);

  logic                       busy_q;
  logic                       done_q;
  logic [COUNT_WIDTH-1:0]     remaining_q;
  logic [NUMERATOR_WIDTH-1:0] dividend_q;
  logic [DIVISOR_WIDTH-1:0]   remainder_q;
  logic [DIVISOR_WIDTH-1:0]   divisor_q;

  // TRIAL SUBTRACTION
  logic [DIVISOR_WIDTH:0]   trial;
  logic [DIVISOR_WIDTH-1:0] trial_difference;
  logic                   quotient_bit;

  assign trial = {remainder_q, dividend_q[NUMERATOR_WIDTH-1]};
  // A taken difference is below the divisor, so its low bits are exact
  assign trial_difference = trial[DIVISOR_WIDTH-1:0] - divisor_q;
  assign quotient_bit = (trial >= {1'b0, divisor_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      remaining_q <= '0;
    end else begin
      done_q <= busy_q && remaining_q == COUNT_WIDTH'(1);
      if (start) begin
        busy_q <= 1'b1;
        remaining_q <= COUNT_WIDTH'(NUMERATOR_WIDTH);
      end else if (busy_q) begin
        remaining_q <= remaining_q - 1'b1;
        busy_q <= remaining_q != COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dividend_q <= numerator;
      remainder_q <= '0;
      divisor_q <= divisor;
    end else if (busy_q) begin
      dividend_q <= {dividend_q[NUMERATOR_WIDTH-2:0], quotient_bit};
      remainder_q <= quotient_bit ? trial_difference : trial[DIVISOR_WIDTH-1:0];
    end
  end

  assign done = done_q;
  assign quotient = dividend_q;

endmodule
