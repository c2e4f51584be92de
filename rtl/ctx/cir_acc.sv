// CIR store in two SRAMs, even and odd lags, with a saturating read-modify-write per dump.
module cir_acc
  import ctx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               flush,

  input  logic               accumulate_valid,
  input  logic               accumulate_first,
  input  logic [8:0]         accumulate_lag,
  input  logic signed [DUMP_WIDTH:0] accumulate_i,
  input  logic signed [DUMP_WIDTH:0] accumulate_q,

  input  logic               read_valid,
  input  logic [8:0]         read_lag,
  output logic               read_data_valid,
  output logic [31:0]        read_data,

  output logic               busy
);

  // SRAM REQUESTS
  // A write-back waits while its SRAM is read. Consecutive dumps alternate between the
  // SRAMs, so each SRAM is read at most every other cycle and a write-back waits one cycle at most.
  logic       request_read;
  logic [8:0] request_lag;
  logic [1:0] sram_read;
  logic [1:0] sram_write;
  logic [1:0] writeback_valid_q;
  logic [7:0] writeback_address_q [2];
  logic [31:0] writeback_data_q [2];
  logic [31:0] sram_read_data [2];

  assign request_read = (accumulate_valid && !accumulate_first) || read_valid;
  assign request_lag = read_valid ? read_lag : accumulate_lag;

  for (genvar bank = 0; bank < 2; bank++) begin : g_sram
    logic [7:0] address;

    assign sram_read[bank] = request_read && request_lag[0] == bank[0];
    assign sram_write[bank] = writeback_valid_q[bank] && !sram_read[bank];
    assign address = sram_write[bank] ? writeback_address_q[bank] : request_lag[8:1];

    sram_256x32 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .enable(sram_read[bank] || sram_write[bank]),
      .write(sram_write[bank]),
      .address(address),
      .write_data(writeback_data_q[bank]),
      .read_data(sram_read_data[bank])
    );
  end

  // READ DATA REGISTERS
  // The access leaves little of the cycle, so the outputs go straight into registers
  logic [31:0] read_data_q [2];

  always_ff @(posedge clk) begin
    read_data_q[0] <= sram_read_data[0];
    read_data_q[1] <= sram_read_data[1];
  end

  // PIPELINE
  logic               stage1_valid_q;
  logic               stage1_read_q;
  logic               stage1_first_q;
  logic [8:0]         stage1_lag_q;
  logic signed [DUMP_WIDTH:0] stage1_i_q;
  logic signed [DUMP_WIDTH:0] stage1_q_q;
  logic               stage2_valid_q;
  logic               stage2_read_q;
  logic               stage2_first_q;
  logic [8:0]         stage2_lag_q;
  logic signed [DUMP_WIDTH:0] stage2_i_q;
  logic signed [DUMP_WIDTH:0] stage2_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_read_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_read_q <= 1'b0;
    end else if (flush) begin
      stage1_valid_q <= 1'b0;
      stage1_read_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_read_q <= 1'b0;
    end else begin
      stage1_valid_q <= accumulate_valid && !read_valid;
      stage1_read_q <= read_valid;
      stage2_valid_q <= stage1_valid_q;
      stage2_read_q <= stage1_read_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first_q <= accumulate_first;
    stage1_lag_q <= request_lag;
    stage1_i_q <= accumulate_i;
    stage1_q_q <= accumulate_q;
    stage2_first_q <= stage1_first_q;
    stage2_lag_q <= stage1_lag_q;
    stage2_i_q <= stage1_i_q;
    stage2_q_q <= stage1_q_q;
  end

  // SATURATING SUM
  logic [31:0]        stored;
  logic signed [15:0] stored_i;
  logic signed [15:0] stored_q;
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  assign stored = read_data_q[stage2_lag_q[0]];
  assign stored_i = stored[31:16];
  assign stored_q = stored[15:0];
  assign total_i = 18'(stage2_i_q) + (stage2_first_q ? 18'sd0 : 18'(stored_i));
  assign total_q = 18'(stage2_q_q) + (stage2_first_q ? 18'sd0 : 18'(stored_q));
  assign saturated_i = (total_i > 18'sd32767) ? 16'sh7fff : (total_i < -18'sd32768) ? 16'sh8000 : total_i[15:0];
  assign saturated_q = (total_q > 18'sd32767) ? 16'sh7fff : (total_q < -18'sd32768) ? 16'sh8000 : total_q[15:0];

  // CHECKS
  // The checks wait for a falling edge of the reset, since flip-flops behind a
  // closed clock gate take their reset only on that edge in simulation.
  // Nothing but the checks reads this register, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always @(negedge rst_n) begin
    checks_armed <= 1'b1;
  end

  // WRITE-BACK
  for (genvar bank = 0; bank < 2; bank++) begin : g_writeback
    logic load;

    assign load = stage2_valid_q && stage2_lag_q[0] == bank[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writeback_valid_q[bank] <= 1'b0;
      end else if (flush) begin
        writeback_valid_q[bank] <= 1'b0;
      end else if (load) begin
        writeback_valid_q[bank] <= 1'b1;
      end else if (sram_write[bank]) begin
        writeback_valid_q[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        writeback_address_q[bank] <= stage2_lag_q[8:1];
        writeback_data_q[bank] <= {saturated_i, saturated_q};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else if (checks_armed && !flush) begin
        assert (!(load && writeback_valid_q[bank] && !sram_write[bank]));
      end
    end
  end

  assign read_data_valid = stage2_read_q;
  assign read_data = stored;
  assign busy = stage1_valid_q || stage1_read_q || stage2_valid_q || stage2_read_q || writeback_valid_q != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checks_armed) begin
      assert (!(accumulate_valid && read_valid));
    end
  end

endmodule
