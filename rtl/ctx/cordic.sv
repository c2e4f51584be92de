// Serial CORDIC in vectoring mode that gives the angle of a vector in 14 iterations.
module cordic #(
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  output logic               busy,
  output logic               done,
  output logic signed [15:0] angle
);

  logic               busy_q;
  logic               done_q;
  logic [3:0]         iteration_q;
  logic signed [WIDTH-1:0] x_q;
  logic signed [WIDTH-1:0] y_q;
  logic [15:0]        angle_q;

  // ARCTANGENT TABLE
  logic [15:0] arctangent;

  always_comb begin
    case (iteration_q)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      default: arctangent = 16'd1;
    endcase
  end

  // ROTATION STEP
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic                    y_negative;

  assign x_shifted = x_q >>> iteration_q;
  assign y_shifted = y_q >>> iteration_q;
  assign y_negative = y_q[WIDTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      iteration_q <= 4'd0;
    end else begin
      done_q <= busy_q && iteration_q == 4'd13;
      if (start) begin
        busy_q <= 1'b1;
        iteration_q <= 4'd0;
      end else if (busy_q) begin
        iteration_q <= iteration_q + 4'd1;
        busy_q <= iteration_q != 4'd13;
      end
    end
  end

  // A vector in the left half plane is turned by half a turn first
  always_ff @(posedge clk) begin
    if (start) begin
      x_q <= x_in[WIDTH-1] ? -x_in : x_in;
      y_q <= x_in[WIDTH-1] ? -y_in : y_in;
      angle_q <= x_in[WIDTH-1] ? 16'd32768 : 16'd0;
    end else if (busy_q) begin
      x_q <= y_negative ? x_q - y_shifted : x_q + y_shifted;
      y_q <= y_negative ? y_q + x_shifted : y_q - x_shifted;
      angle_q <= y_negative ? angle_q - arctangent : angle_q + arctangent;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign angle = angle_q;

endmodule
