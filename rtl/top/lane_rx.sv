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
  input  logic        flush,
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
  logic held_reset_n;
  logic lane_reset_n;
  logic flag_reset_n;
  logic write_hold;
  logic write_reset_n;

  assign write_reset_request_n = lane_rst_n & core_rst_n;

  reset_sync u_write_reset (
    .clk       (lane_clk),
    .arst_n    (write_reset_request_n),
    .test_mode (test_mode),
    .rst_n     (held_reset_n)
  );

  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .arst_n    (lane_rst_n),
    .test_mode (test_mode),
    .rst_n     (lane_reset_n)
  );

  reset_sync u_flag_reset (
    .clk       (lane_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (flag_reset_n)
  );

  // After a lane reset, however short, write_hold keeps the write side empty
  // until the core has cleared its read side. After a long one the clear is
  // granted before the release, which then comes two lane edges after the
  // pin. A flush holds the write side the same way.
  assign write_reset_n = held_reset_n & (test_mode | ~write_hold);

  // CLEAR HANDSHAKES
  // A lane reset owes the core a clear of its read side. The request rises
  // only once the acknowledge of the last one has fallen, so each acknowledge
  // answers the request it follows. A core reset clears both sides by itself
  // and owes nothing.
  logic clear_owed;
  logic reset_request_n;     // low requests a clear, and from a core reset
  logic reset_ack;
  logic reset_ack_seen;
  logic clear_granted;
  logic flush_command;
  logic flush_seen;
  logic flush_held;

  sync_2ff #(.WIDTH(1)) u_reset_ack_sync (
    .clk   (lane_clk),
    .rst_n (flag_reset_n),
    .d     (reset_ack),
    .q     (reset_ack_seen)
  );

  sync_2ff #(.WIDTH(1)) u_flush_sync (
    .clk   (lane_clk),
    .rst_n (flag_reset_n),
    .d     (flush_command),
    .q     (flush_seen)
  );

  assign clear_granted = ~reset_request_n & reset_ack_seen;

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      clear_owed <= 1'b1;
    end else if (clear_granted) begin
      clear_owed <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge flag_reset_n) begin
    if (!flag_reset_n) begin
      reset_request_n <= 1'b0;
      write_hold <= 1'b0;
      flush_held <= 1'b0;
    end else begin
      // The request drops on the lane edge after the release. The held reset
      // is taken as data here: should it assert near that edge, either
      // outcome keeps the write side held and the clear owed.
      if (!reset_request_n) begin
        reset_request_n <= ~clear_owed | (clear_granted & lane_reset_n);
      end else if (clear_owed && !reset_ack_seen) begin
        reset_request_n <= 1'b0;
      end
      write_hold <= (clear_owed & ~clear_granted) | flush_seen;
      flush_held <= flush_seen;
    end
  end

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
  logic       reset_request_seen_n;
  logic       reset_request_previous_n;
  logic       flush_held_seen;
  logic       read_clear;
  logic [4:0] write_gray_seen;
  logic [4:0] write_pointer_seen;
  logic [4:0] read_pointer;
  logic       overflow_seen;
  logic       overflow_previous;

  // Lane activity follows the pin, so that after a long reset markers are
  // held again by the time the first entries arrive. A pulse that this
  // synchronizer misses still reaches the core as a clear request.
  sync_2ff #(.WIDTH(1)) u_lane_reset_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_rst_n),
    .q     (lane_reset_seen_n)
  );

  sync_2ff #(.WIDTH(1)) u_reset_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (reset_request_n),
    .q     (reset_request_seen_n)
  );

  sync_2ff #(.WIDTH(1)) u_flush_held_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (flush_held),
    .q     (flush_held_seen)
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

  // The read side stays clear while the core sees a clear request or a held
  // write side, so the write side restarts against a read pointer of zero
  assign read_clear = ~reset_request_seen_n | flush_held_seen;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reset_request_previous_n <= 1'b0;
      overflow_previous <= 1'b0;
      reset_ack <= 1'b0;
      flush_command <= 1'b0;
    end else begin
      reset_request_previous_n <= reset_request_seen_n;
      overflow_previous <= overflow_seen;
      reset_ack <= ~reset_request_seen_n;
      flush_command <= flush_command ? ~flush_held_seen : (flush & ~flush_held_seen);
    end
  end

  // READ POINTER AND OUTPUT REGISTER
  // The head entry moves into a core register as soon as it is seen, so that
  // the lane-clocked entries reach only this register. Both are cleared while
  // the read side is held clear.
  logic        fifo_ready;
  logic        out_valid;
  logic [13:0] out_entry;
  logic        out_load;

  assign fifo_ready = ~read_clear && (write_pointer_seen != read_pointer);
  assign out_load = fifo_ready && (!out_valid || pop);

  // The read pointer is also kept one-hot, which selects the head entry
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= 5'd0;
      read_pointer_gray <= 5'd0;
      read_select <= DEPTH'(1);
      out_valid <= 1'b0;
    end else if (read_clear) begin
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

  // A lane being flushed counts as inactive, so that no marker is held meanwhile
  assign lane_active = lane_reset_seen_n & ~flush_held_seen & ~flush_command;
  assign entry_ready = ~read_clear && out_valid;
  assign entry = out_entry;

  // Break requests leave from flip-flops
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reset_break <= 1'b0;
      overflow_break <= 1'b0;
    end else begin
      reset_break <= reset_request_previous_n & ~reset_request_seen_n;
      overflow_break <= ~read_clear & (overflow_seen ^ overflow_previous);
    end
  end

  // CHECKS
  // The checks wait for a first core reset at the pin, since gate-level runs
  // start from random register values. The lane side is reset from the pins
  // alone, so a core reset synchronizer that starts low would arm the checks
  // on a random write side. Nothing but the checks reads this register, so
  // synthesis leaves it out.
  logic checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  logic [4:0] occupancy;

  assign occupancy = write_pointer_seen - read_pointer;

  // Skipped while the write side is held, since the core may read cleared
  // entries until it sees the clear request
  occupancy_within_depth: assert property (@(posedge core_clk) disable iff (!core_reset_n || !checks_armed || !write_reset_n) occupancy <= 5'(DEPTH));

  // The write side restarts only against a cleared read pointer
  logic write_reset_previous_n = 1'b0;

  always @(posedge lane_clk) begin
    write_reset_previous_n <= write_reset_n;
  end

  restart_against_clear_read: assert property (@(posedge lane_clk) disable iff (!core_reset_n || !checks_armed || test_mode) write_reset_previous_n || !write_reset_n || (read_pointer_gray == 5'd0));

  // No write finds the buffer full while a clear is owed or a flush runs, so
  // neither a lane reset nor a flush shows as an overflow
  no_overflow_while_clearing: assert property (@(posedge lane_clk) disable iff (!core_reset_n || !checks_armed) !(clear_owed || flush_seen || flush_held) || !full);

endmodule
