// Four-phase register port, top registers and the configuration bus to the partitions.
module reg_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  input  logic             aligned,
  input  logic [31:0]      latest_index,
  input  logic [7:0]       epoch,
  input  logic [1:0]       slot_loaded,
  input  logic [1:0][1:0]  slot_owner,
  input  logic [1:0]       slot_end_set,
  input  logic             replay_running,
  input  logic [3:0][2:0]  context_state,
  input  logic [3:0]       context_stream,
  input  logic [3:0]       context_busy,
  input  logic             stream_break,
  input  logic [3:0]       break_cause,
  output logic             auto_sub,
  output logic [3:0]       sub_contexts,
  output logic [16:0]      strong_threshold,
  output logic [16:0]      strong_threshold_next,
  output logic             command_valid,
  output logic [1:0]       command_context,
  output logic [1:0]       command_code,
  output logic             index_write,
  output logic [31:0]      index_value,
  output logic             code_write,
  output logic [1:0]       code_write_context,
  output logic             code_write_negative,
  output logic [30:0]      code_write_value,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  output logic [3:0]       config_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h70A20100;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_INDEX = 16'h0003;
  localparam logic [15:0] ADDRESS_STRONG = 16'h0004;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0005;
  localparam logic [15:0] ADDRESS_CONTEXTS = 16'h0006;
  localparam logic [15:0] ADDRESS_BREAKS = 16'h0007;
  localparam logic [15:0] ADDRESS_SLOTS = 16'h0008;
  localparam logic [2:0]  PARTITION_WAIT = 3'd5;   // launch, band stage, partition, capture, select

  // REQUEST
  logic request_seen;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  // HANDSHAKE
  // Address, data and write are sampled when the synchronized request is first
  // seen high, two core cycles after they settled (bounded by set_max_delay).
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_PARTITION,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic        sample;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;
  logic [2:0]  wait_count;
  logic        partition_access;
  logic [1:0]  partition_number;
  logic [31:0] top_read_data;
  logic [31:0] partition_read_data;

  assign sample = (state == PORT_IDLE) & request_seen;
  assign partition_access = (access_addr[15:8] == 8'h01);
  assign partition_number = access_addr[7:6];

  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= 16'd0;
      access_data <= 32'd0;
    end else begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      wait_count <= 3'd0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (sample) begin
            state <= PORT_ACCESS;
          end
        end
        PORT_ACCESS: begin
          if (partition_access) begin
            state <= PORT_PARTITION;
            wait_count <= PARTITION_WAIT;
          end else begin
            state <= PORT_ACK;
            reg_ack <= 1'b1;
            reg_rdata <= access_write ? 32'd0 : top_read_data;
          end
        end
        PORT_PARTITION: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= PORT_ACK;
            reg_ack <= 1'b1;
            reg_rdata <= access_write ? 32'd0 : partition_read_data;
          end
        end
        PORT_ACK: begin
          if (!request_seen) begin
            state <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // TOP REGISTERS
  logic       top_write;
  logic [7:0] count_lane_reset;
  logic [7:0] count_overflow;
  logic [7:0] count_mismatch;
  logic [7:0] count_index_write;

  assign top_write = (state == PORT_ACCESS) & access_write & ~partition_access;

  // The threshold's next value, which the scheduler compares a cycle ahead
  assign strong_threshold_next = (top_write && access_addr == ADDRESS_STRONG) ? access_data[16:0] : strong_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_sub <= 1'b0;
      sub_contexts <= 4'd0;
      strong_threshold <= 17'h1FFFF;
    end else if (top_write) begin
      if (access_addr == ADDRESS_CTRL) begin
        auto_sub <= access_data[0];
        sub_contexts <= access_data[7:4];
      end
      if (access_addr == ADDRESS_STRONG) begin
        strong_threshold <= access_data[16:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_context <= 2'd0;
      command_code <= 2'd0;
      index_write <= 1'b0;
      index_value <= 32'd0;
    end else begin
      command_valid <= top_write & (access_addr == ADDRESS_COMMAND);
      command_context <= access_data[1:0];
      command_code <= access_data[3:2];
      index_write <= top_write & (access_addr == ADDRESS_INDEX);
      index_value <= access_data;
    end
  end

  // Saturating break counts
  // These stay on the free clock: behind a gate that is closed in reset they
  // see no clock edge, and gate-level simulation that starts the internal
  // reset low kept their random start values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_lane_reset <= 8'd0;
      count_overflow <= 8'd0;
      count_mismatch <= 8'd0;
      count_index_write <= 8'd0;
    end else if (stream_break) begin
      count_lane_reset <= count_lane_reset + 8'(break_cause[0] && count_lane_reset != 8'hFF);
      count_overflow <= count_overflow + 8'(break_cause[1] && count_overflow != 8'hFF);
      count_mismatch <= count_mismatch + 8'(break_cause[2] && count_mismatch != 8'hFF);
      count_index_write <= count_index_write + 8'(break_cause[3] && count_index_write != 8'hFF);
    end
  end

  always_comb begin
    top_read_data = 32'd0;
    case (access_addr)
      ADDRESS_ID: begin
        top_read_data = BLOCK_ID;
      end
      ADDRESS_CTRL: begin
        top_read_data = {24'd0, sub_contexts, 3'd0, auto_sub};
      end
      ADDRESS_STATUS: begin
        top_read_data = {8'd0, context_busy, 1'b0, replay_running, slot_loaded, epoch, 7'd0, aligned};
      end
      ADDRESS_INDEX: begin
        top_read_data = latest_index;
      end
      ADDRESS_STRONG: begin
        top_read_data = {15'd0, strong_threshold};
      end
      ADDRESS_CONTEXTS: begin
        for (int c = 0; c < 4; c++) begin
          top_read_data[4*c +: 4] = {context_stream[c], context_state[c]};
        end
      end
      ADDRESS_BREAKS: begin
        top_read_data = {count_index_write, count_mismatch, count_overflow, count_lane_reset};
      end
      ADDRESS_SLOTS: begin
        for (int s = 0; s < 2; s++) begin
          top_read_data[8*s +: 4] = {slot_end_set[s], slot_owner[s], slot_loaded[s]};
        end
      end
      default: begin
        top_read_data = 32'd0;
      end
    endcase
  end

  // CONFIGURATION BUS
  // The partition's clock gate stays open from launch to read data capture
  logic        launch;
  logic [3:0]  valid_a;
  logic        write_a;
  logic [5:0]  addr_a;
  logic [31:0] wdata_a;

  assign launch = (state == PORT_ACCESS) & partition_access;

  // Kept apart from the scheduler's command register, which holds the same
  // data at the other end of the band
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 4'd0;
      write_a <= 1'b0;
      addr_a <= 6'd0;
      wdata_a <= 32'd0;
      cfg_valid <= 4'd0;
      cfg_write <= 1'b0;
      cfg_addr <= 6'd0;
      cfg_wdata <= 32'd0;
    end else begin
      valid_a <= {4{launch}} & (4'd1 << partition_number);
      write_a <= access_write;
      addr_a <= access_addr[5:0];
      wdata_a <= access_data;
      cfg_valid <= valid_a;
      cfg_write <= write_a;
      cfg_addr <= addr_a;
      cfg_wdata <= wdata_a;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_busy <= 4'd0;
    end else if (launch) begin
      config_busy <= 4'd1 << partition_number;
    end else if (state != PORT_PARTITION) begin
      config_busy <= 4'd0;
    end
  end

  // Read data capture
  // Each partition's read data is registered before the select, since the
  // four partitions lie across the die.
  logic [3:0][31:0] read_slice;
  logic             slice_clk;
  logic             select_clk;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      ((state == PORT_PARTITION) & (wait_count == 3'd3)),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slice <= '0;
    end else begin
      read_slice <= cfg_rdata;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((state == PORT_PARTITION) & (wait_count == 3'd2)),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_read_data <= 32'd0;
    end else begin
      partition_read_data <= read_slice[partition_number];
    end
  end

  // Code writes for the same-code test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_write <= 1'b0;
      code_write_context <= 2'd0;
      code_write_negative <= 1'b0;
      code_write_value <= 31'd0;
    end else begin
      code_write <= launch & access_write & (access_addr[5:1] == 5'd0);
      code_write_context <= partition_number;
      code_write_negative <= access_addr[0];
      code_write_value <= access_data[30:0];
    end
  end

endmodule
