// Search decision: magnitude of every eligible dump of a sweep, exclusion and the largest one.
module sweep_peak
  import ctx_pkg::*;
#(
  parameter int NUM_CORR = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               flush,

  input  logic [2:0]         ctl_excl_valid,
  input  logic [26:0]        ctl_excl_lag,
  input  logic [16:0]        detect_threshold,
  input  logic               allow,

  input  logic               sample_valid,
  input  logic               sample_search,
  input  logic               sample_search_first,
  input  logic               sample_search_last,
  input  logic [5:0]         sample_position,
  input  logic [9:0]         sample_offset,
  input  logic [1:0]         sample_symbol,
  input  logic signed [DUMP_WIDTH:0] sample_i,
  input  logic signed [DUMP_WIDTH:0] sample_q,

  output logic               detect,
  output logic [8:0]         detect_lag,
  output logic [1:0]         detect_symbol
);

  // EXCLUDED LAGS
  logic [2:0]  excluded_valid_q;
  logic [26:0] excluded_lag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excluded_valid_q <= 3'd0;
      excluded_lag_q <= 27'd0;
    end else begin
      excluded_valid_q <= ctl_excl_valid;
      excluded_lag_q <= ctl_excl_lag;
    end
  end

  // A lag is excluded within a circular distance of 4 of a lag held elsewhere
  logic [2:0]         near;
  logic signed [10:0] difference [3];

  always_comb begin
    for (int other = 0; other < 3; other++) begin
      difference[other] = $signed({1'b0, sample_offset}) - $signed({2'b00, excluded_lag_q[other * 9 +: 9]});
      near[other] = excluded_valid_q[other]
                 && ((difference[other] >= -11'sd4 && difference[other] <= 11'sd4)
                  || difference[other] >= 11'sd492
                  || difference[other] <= -11'sd492);
    end
  end

  // MAGNITUDE STAGE
  logic        candidate_valid_q;
  logic        candidate_eligible_q;
  logic        candidate_first_q;
  logic        candidate_last_q;
  logic [16:0] candidate_magnitude_q;
  logic [8:0]  candidate_lag_q;
  logic [1:0]  candidate_symbol_q;
  logic [DUMP_WIDTH:0] magnitude_i;
  logic [DUMP_WIDTH:0] magnitude_q;

  assign magnitude_i = sample_i[DUMP_WIDTH] ? -sample_i : sample_i;
  assign magnitude_q = sample_q[DUMP_WIDTH] ? -sample_q : sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= sample_valid && sample_search && !flush;
    end
  end

  // Positions past lag 495 in the last group of a sweep dump but take no part
  always_ff @(posedge clk) begin
    candidate_eligible_q <= sample_offset <= 10'd495 && near == 3'd0;
    candidate_first_q <= sample_search_first && sample_position == 6'd0;
    candidate_last_q <= sample_search_last && sample_position == 6'(NUM_CORR - 1);
    candidate_magnitude_q <= 17'(magnitude_i) + 17'(magnitude_q);
    candidate_lag_q <= sample_offset[8:0];
    candidate_symbol_q <= sample_symbol;
  end

  // LARGEST MAGNITUDE
  // Lags rise through a sweep, so a strict comparison keeps the lowest lag on a tie
  logic        best_found_q;
  logic [16:0] best_magnitude_q;
  logic [8:0]  best_lag_q;
  logic        decide_q;
  logic [1:0]  decide_symbol_q;
  logic        best_found;
  logic        replace;

  assign best_found = best_found_q && !candidate_first_q;
  assign replace = candidate_eligible_q && (!best_found || candidate_magnitude_q > best_magnitude_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found_q <= 1'b0;
      best_magnitude_q <= 17'd0;
      best_lag_q <= 9'd0;
      decide_q <= 1'b0;
      decide_symbol_q <= 2'd0;
    end else if (start || flush) begin
      best_found_q <= 1'b0;
      decide_q <= 1'b0;
    end else begin
      decide_q <= candidate_valid_q && candidate_last_q;
      if (candidate_valid_q) begin
        best_found_q <= best_found || replace;
        if (replace) begin
          best_magnitude_q <= candidate_magnitude_q;
          best_lag_q <= candidate_lag_q;
        end
        decide_symbol_q <= candidate_symbol_q;
      end
    end
  end

  assign detect = decide_q && best_found_q && best_magnitude_q >= detect_threshold && allow;
  assign detect_lag = best_lag_q;
  assign detect_symbol = decide_symbol_q;

endmodule
