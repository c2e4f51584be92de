// Lane receiver: elastic buffer from one lane clock into the core clock.
module lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [5:0]  lane_i,
  input  logic [5:0]  lane_q,
  input  logic        lane_marker,
  input  logic        lane_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        pop,
  output logic        entry_ready,
  output logic [13:0] entry,
  output logic        lane_active,
  output logic        reset_break,
  output logic        overflow_break
);

  localparam int DEPTH = 16;

  // LANE DOMAIN RESETS
  // The write side is held by its own reset and by the core reset. The
  // overflow flag follows the core reset alone, so that a lane reset never
  // looks like an overflow to the core.
  logic write_reset_request_n;
  logic write_reset_n;
  logic flag_reset_n;

  assign write_reset_request_n = lane_rst_n & core_rst_n;

  reset_sync u_write_reset (
    .clk       (lane_clk),
    .arst_n    (write_reset_request_n),
    .test_mode (test_mode),
    .rst_n     (write_reset_n)
  );

  reset_sync u_flag_reset (
    .clk       (lane_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (flag_reset_n)
  );

  // GRAY POINTERS
  logic [4:0] write_pointer_gray;
  logic [4:0] read_pointer_gray;

  // WRITE POINTER
  logic [4:0] write_pointer;
  logic [4:0] read_gray_seen;
  logic [4:0] read_pointer_seen;
  logic       full;
  logic       write_enable;
  logic       overflow_flag;

  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (lane_clk),
    .rst_n (write_reset_n),
    .d     (read_pointer_gray),
    .q     (read_gray_seen)
  );

  for (genvar b = 0; b < 5; b++) begin : g_read_binary
    assign read_pointer_seen[b] = ^read_gray_seen[4:b];
  end

  assign full = (write_pointer[4] != read_pointer_seen[4]) && (write_pointer[3:0] == read_pointer_seen[3:0]);
  assign write_enable = ~full;

  always_ff @(posedge lane_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= 5'd0;
      write_pointer_gray <= 5'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 5'd1;
      write_pointer_gray <= (write_pointer + 5'd1) ^ ((write_pointer + 5'd1) >> 1);
    end
  end

  // A write into a full buffer drops the entry and toggles the flag
  always_ff @(posedge lane_clk or negedge flag_reset_n) begin
    if (!flag_reset_n) begin
      overflow_flag <= 1'b0;
    end else if (full) begin
      overflow_flag <= ~overflow_flag;
    end
  end

  // ENTRIES
  // One clock gate per entry
  logic [13:0] entries [DEPTH];
  logic [13:0] lane_word;

  assign lane_word = {lane_valid, lane_marker, lane_i, lane_q};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [13:0] entry_q;

    assign entry_enable = write_enable && (write_pointer[3:0] == 4'(k));

    clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_reset_n) begin
      if (!write_reset_n) begin
        entry_q <= 14'd0;
      end else begin
        entry_q <= lane_word;
      end
    end

    assign entries[k] = entry_q;
  end

  // CORE DOMAIN
  logic       lane_reset_seen_n;
  logic       lane_active_previous;
  logic [4:0] write_gray_seen;
  logic [4:0] write_pointer_seen;
  logic [4:0] read_pointer;
  logic       overflow_seen;
  logic       overflow_previous;

  // Lane reset as seen by the core
  sync_2ff #(.WIDTH(1)) u_lane_reset_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_rst_n),
    .q     (lane_reset_seen_n)
  );

  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (write_pointer_gray),
    .q     (write_gray_seen)
  );

  sync_2ff #(.WIDTH(1)) u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (overflow_flag),
    .q     (overflow_seen)
  );

  for (genvar b = 0; b < 5; b++) begin : g_write_binary
    assign write_pointer_seen[b] = ^write_gray_seen[4:b];
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_active_previous <= 1'b0;
      overflow_previous <= 1'b0;
    end else begin
      lane_active_previous <= lane_reset_seen_n;
      overflow_previous <= overflow_seen;
    end
  end

  // READ POINTER AND OUTPUT REGISTER
  // The head entry moves into a core register as soon as it is seen, so that
  // the lane-clocked entries reach only this register. Both are cleared while
  // the core sees a lane reset.
  logic        fifo_ready;
  logic        out_valid;
  logic [13:0] out_entry;
  logic        out_load;

  assign fifo_ready = lane_reset_seen_n && (write_pointer_seen != read_pointer);
  assign out_load = fifo_ready && (!out_valid || pop);

  // The read pointer is also kept one-hot, which selects the head entry
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= 5'd0;
      read_pointer_gray <= 5'd0;
      read_select <= DEPTH'(1);
      out_valid <= 1'b0;
    end else if (!lane_reset_seen_n) begin
      read_pointer <= 5'd0;
      read_pointer_gray <= 5'd0;
      read_select <= DEPTH'(1);
      out_valid <= 1'b0;
    end else begin
      if (out_load) begin
        read_pointer <= read_pointer + 5'd1;
        read_pointer_gray <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      out_valid <= out_load || (out_valid && !pop);
    end
  end

  logic        out_clk;
  logic [13:0] head_entry;

  always_comb begin
    head_entry = 14'd0;
    for (int k = 0; k < DEPTH; k++) begin
      head_entry = head_entry | (entries[k] & {14{read_select[k]}});
    end
  end

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_entry <= 14'd0;
    end else begin
      out_entry <= head_entry;
    end
  end

  assign lane_active = lane_reset_seen_n;
  assign entry_ready = lane_reset_seen_n && out_valid;
  assign entry = out_entry;

  // Break requests leave from flip-flops
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reset_break <= 1'b0;
      overflow_break <= 1'b0;
    end else begin
      reset_break <= lane_active_previous & ~lane_reset_seen_n;
      overflow_break <= lane_reset_seen_n & (overflow_seen ^ overflow_previous);
    end
  end

  // CHECKS
  // The checks wait for a first reset, since gate-level runs start from
  // random register values and may hold the reset from time 0. Nothing but
  // the checks reads this register, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  logic [4:0] occupancy;

  assign occupancy = write_pointer_seen - read_pointer;

  // Skipped while a lane reset is on its way through the synchronizers
  occupancy_within_depth: assert property (@(posedge core_clk) disable iff (!core_reset_n || !lane_rst_n || !checks_armed) !(lane_reset_seen_n && lane_active_previous) || (occupancy <= 5'(DEPTH)));

endmodule
