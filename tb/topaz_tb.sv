module topaz_tb;

  localparam int MAX_COMMANDS = 2048;
  localparam int VARIABLES = 64;
  localparam int ACK_TIMEOUT = 4000;  // core cycles
  localparam longint INDEX_WRAP = 124 * (longint'(1) << 25);

  typedef enum int {
    OP_WRITE,
    OP_READ,
    OP_SAVE,
    OP_DELTA,
    OP_RATE,
    OP_FIGURE,
    OP_MARK,
    OP_LANE_RESET,
    OP_LANE_PULSE,
    OP_CORE_RESET,
    OP_WAIT_VALID,
    OP_END
  } op_t;

  // DUT PORTS
  logic            core_clk;
  logic            core_rst_n;
  logic [3:0]      lane_clk;
  logic [3:0]      lane_rst_n;
  logic [3:0][5:0] lane_i;
  logic [3:0][5:0] lane_q;
  logic [3:0]      lane_marker;
  logic [3:0]      lane_valid;
  logic            rpt_valid;
  logic [63:0]     rpt_data;
  logic            rpt_ready;
  logic            reg_req;
  logic            reg_ack;
  logic            reg_write;
  logic [15:0]     reg_addr;
  logic [31:0]     reg_wdata;
  logic [31:0]     reg_rdata;
  logic [15:0]     scan_out;

  topaz_rx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane_clk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_i      (lane_i[0]),
    .lane0_q      (lane_q[0]),
    .lane0_marker (lane_marker[0]),
    .lane0_valid  (lane_valid[0]),
    .lane1_clk    (lane_clk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_i      (lane_i[1]),
    .lane1_q      (lane_q[1]),
    .lane1_marker (lane_marker[1]),
    .lane1_valid  (lane_valid[1]),
    .lane2_clk    (lane_clk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_i      (lane_i[2]),
    .lane2_q      (lane_q[2]),
    .lane2_marker (lane_marker[2]),
    .lane2_valid  (lane_valid[2]),
    .lane3_clk    (lane_clk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_i      (lane_i[3]),
    .lane3_q      (lane_q[3]),
    .lane3_marker (lane_marker[3]),
    .lane3_valid  (lane_valid[3]),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  tb_stream u_stream (
    .lane_clk    (lane_clk),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .lane_marker (lane_marker),
    .lane_valid  (lane_valid)
  );

  logic finish;
  int   check_errors;
  logic check_done;

  tb_report_check u_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .finish     (finish),
    .errors     (check_errors),
    .done       (check_done)
  );

  // CASE SETTINGS
  logic   loaded;
  string  test;
  longint start_ps;
  longint lane_ps;
  longint core_ps;
  longint core_offset_ps;
  longint limit_tick;
  longint lane_phase_ps [4];
  int     commands;
  longint cmd_tick [MAX_COMMANDS];
  op_t    cmd_op [MAX_COMMANDS];
  longint cmd_arg [MAX_COMMANDS][6];
  string  cmd_name [MAX_COMMANDS];
  int     errors;
  longint saved [VARIABLES];
  real    saved_ns [VARIABLES];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint now_tick();
    return (now_ps() - start_ps) / lane_ps;
  endfunction

  task automatic wait_until(input longint target_ps);
    longint now;
    now = now_ps();
    if (target_ps > now)
      #((target_ps - now) / 1000.0);
  endtask

  task automatic fail_now(input string why);
    $display("ERROR %s at %0t ns (tick %0d)", why, $realtime, now_tick());
    $display("BENCH FAIL");
    $finish;
  endtask

  // CASE FILE
  initial begin
    string path;
    string line;
    string word;
    string name;
    int fd;
    longint tick;
    int count;
    longint a [6];
    logic [63:0] h [4];
    real period_ns;
    loaded = 1'b0;
    start_ps = 100000;
    lane_ps = 8012;
    core_ps = 7518;
    core_offset_ps = 1234;
    limit_tick = 0;
    commands = 0;
    errors = 0;
    for (int n = 0; n < 4; n++)
      lane_phase_ps[n] = 0;
    for (int v = 0; v < VARIABLES; v++) begin
      saved[v] = 0;
      saved_ns[v] = 0.0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/", test, "/script.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0)
        break;
      count = $sscanf(line, "%d %s", tick, word);
      if (count < 2)
        continue;
      for (int k = 0; k < 6; k++)
        a[k] = 0;
      case (word)
        "timebase": begin
          count = $sscanf(line, "%d %s %d %d %d %d %d", tick, word, a[0], a[1], a[2], a[3], a[4]);
          start_ps = a[0];
          lane_ps = a[1];
          core_ps = a[2];
          core_offset_ps = a[3];
          limit_tick = a[4];
        end
        "lane": begin
          count = $sscanf(line, "%d %s %d %d", tick, word, a[0], a[1]);
          lane_phase_ps[a[0]] = a[1];
        end
        "wr", "rd", "save", "delta", "rate", "figure", "mark", "lanerst", "lanepulse", "corerst", "waitvalid",
        "end": begin
          if (commands == MAX_COMMANDS) begin
            $display("ERROR too many commands in %s", path);
            $display("BENCH FAIL");
            $finish;
          end
          name = "";
          case (word)
            "wr": begin
              count = $sscanf(line, "%d %s %h %h", tick, word, h[0], h[1]);
              cmd_op[commands] = OP_WRITE;
              a[0] = longint'(h[0]);
              a[1] = longint'(h[1]);
            end
            "rd": begin
              count = $sscanf(line, "%d %s %h %h %h %d %d %h", tick, word, h[0], h[1], h[2], a[3], a[4], h[3]);
              cmd_op[commands] = OP_READ;
              a[0] = longint'(h[0]);
              a[1] = longint'(h[1]);
              a[2] = longint'(h[2]);
              a[5] = longint'(h[3]);
            end
            "save": begin
              count = $sscanf(line, "%d %s %h %d", tick, word, h[0], a[1]);
              cmd_op[commands] = OP_SAVE;
              a[0] = longint'(h[0]);
            end
            "delta": begin
              count = $sscanf(line, "%d %s %d %d %h %d %d", tick, word, a[0], a[1], h[0], a[3], a[4]);
              cmd_op[commands] = OP_DELTA;
              a[2] = longint'(h[0]);
            end
            "rate": begin
              count = $sscanf(line, "%d %s %d %d %d %d %d %d", tick, word, a[0], a[1], a[2], a[3], a[4], a[5]);
              cmd_op[commands] = OP_RATE;
            end
            "figure": begin
              count = $sscanf(line, "%d %s %d %d %d", tick, word, a[0], a[1], a[2]);
              cmd_op[commands] = OP_FIGURE;
            end
            "mark": begin
              count = $sscanf(line, "%d %s %s", tick, word, name);
              cmd_op[commands] = OP_MARK;
            end
            "lanerst": begin
              count = $sscanf(line, "%d %s %d %d %d", tick, word, a[0], a[1], a[2]);
              cmd_op[commands] = OP_LANE_RESET;
            end
            "lanepulse": begin
              count = $sscanf(line, "%d %s %d %d %d", tick, word, a[0], a[1], a[2]);
              cmd_op[commands] = OP_LANE_PULSE;
            end
            "corerst": begin
              count = $sscanf(line, "%d %s %d %d", tick, word, a[0], a[1]);
              cmd_op[commands] = OP_CORE_RESET;
            end
            "waitvalid": begin
              count = $sscanf(line, "%d %s %d %d", tick, word, a[0], a[1]);
              cmd_op[commands] = OP_WAIT_VALID;
            end
            default: cmd_op[commands] = OP_END;
          endcase
          cmd_tick[commands] = tick;
          cmd_name[commands] = name;
          for (int k = 0; k < 6; k++)
            cmd_arg[commands][k] = a[k];
          commands++;
        end
        default: ;
      endcase
    end
    $fclose(fd);
    if ($value$plusargs("period_ns=%f", period_ns))
      core_ps = longint'(period_ns * 1000.0);
    if (limit_tick <= 0) begin
      $display("ERROR %s gives no time limit", path);
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;
  end

  // CORE CLOCK
  initial begin
    core_clk = 1'b0;
    wait (loaded);
    wait_until(core_offset_ps);
    forever begin
      core_clk = 1'b1;
      #((core_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((core_ps - core_ps / 2) / 1000.0);
    end
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    wait_until(start_ps + limit_tick * lane_ps);
    fail_now("watchdog: the run did not reach its end command");
  end

  // REGISTER MASTER
  // Address, data and write are set on a core edge and held two core cycles before the
  // request rises. After a reset the reset task has set them already and raises the
  // request itself, in the first cycle after the release.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit raised,
                        output logic [31:0] rdata, output real ack_ns);
    int wait_cycles;
    if (!raised) begin
      @(posedge core_clk);
      #1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      repeat (2) @(posedge core_clk);
      #1;
      reg_req = 1'b1;
    end
    wait_cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge core_clk);
      #1;
      wait_cycles++;
      if (wait_cycles > ACK_TIMEOUT)
        fail_now($sformatf("no reg_ack for register 0x%04h", addr));
    end
    rdata = reg_rdata;
    ack_ns = $realtime;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge core_clk);
      #1;
      wait_cycles++;
      if (wait_cycles > ACK_TIMEOUT)
        fail_now($sformatf("reg_ack stuck high for register 0x%04h", addr));
    end
    if (write == 1'b0 && rdata === 32'hx)
      $display("ERROR read of register 0x%04h returned unknown bits", addr);
  endtask

  function automatic bit is_access(input int c);
    return c < commands && cmd_tick[c] < 0 && (cmd_op[c] == OP_WRITE || cmd_op[c] == OP_READ || cmd_op[c] == OP_SAVE);
  endfunction

  task automatic preset(input int c);
    reg_write = (cmd_op[c] == OP_WRITE);
    reg_addr = 16'(cmd_arg[c][0]);
    reg_wdata = (cmd_op[c] == OP_WRITE) ? 32'(cmd_arg[c][1]) : 32'h0;
  endtask

  function automatic longint masked_distance(input longint got, input longint want, input longint modulus);
    longint d;
    if (modulus <= 0)
      modulus = longint'(1) << 32;
    d = (got - want) % modulus;
    if (d < 0)
      d += modulus;
    if (d > modulus / 2)
      d = modulus - d;
    return d;
  endfunction

  task automatic run_access(input int c, input bit raised);
    logic [31:0] value;
    real ack_ns;
    longint got;
    longint want;
    longint other;
    access(cmd_op[c] == OP_WRITE, 16'(cmd_arg[c][0]), 32'(cmd_arg[c][1]), raised, value, ack_ns);
    case (cmd_op[c])
      OP_READ: begin
        got = longint'({32'h0, value}) & cmd_arg[c][2];
        want = cmd_arg[c][1] & cmd_arg[c][2];
        other = cmd_arg[c][5] & cmd_arg[c][2];
        if (masked_distance(got, want, cmd_arg[c][4]) > cmd_arg[c][3] &&
            masked_distance(got, other, cmd_arg[c][4]) > cmd_arg[c][3]) begin
          errors++;
          $display("ERROR register 0x%04h read %08h at tick %0d, expected %08h or %08h (mask %08h, tolerance %0d modulo %0d)",
                   cmd_arg[c][0], value, now_tick(), 32'(cmd_arg[c][1]), 32'(cmd_arg[c][5]), 32'(cmd_arg[c][2]),
                   cmd_arg[c][3], cmd_arg[c][4]);
        end
      end
      OP_SAVE: begin
        saved[cmd_arg[c][1]] = longint'(value);
        saved_ns[cmd_arg[c][1]] = ack_ns;
        $display("READ %0t ns tick %0d: register 0x%04h = %08h", $realtime, now_tick(), cmd_arg[c][0], value);
      end
      default: ;
    endcase
  endtask

  // RESETS
  task automatic core_reset(input int c);
    bit follow;
    bit cut;
    follow = is_access(c + 1);
    cut = follow && cmd_arg[c][1] != 0;

    // cut access: the request rises a cycle before the reset and stays high through it
    if (cut) begin
      @(posedge core_clk);
      #1;
      preset(c + 1);
      repeat (2) @(posedge core_clk);
      #1;
      reg_req = 1'b1;
    end

    @(posedge core_clk);
    #2.1;
    core_rst_n = 1'b0;
    if (follow && !cut)
      preset(c + 1);
    repeat (int'(cmd_arg[c][0])) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    if (follow && !cut) begin
      #0.5;
      reg_req = 1'b1;
    end
  endtask

  task automatic lane_reset(input int c);
    int lane;
    longint edge_ps;
    bit follow;
    lane = int'(cmd_arg[c][0]);
    follow = is_access(c + 1);
    edge_ps = start_ps + lane_phase_ps[lane] + now_tick() * lane_ps + lane_ps / 2;
    if (edge_ps < now_ps())
      edge_ps += lane_ps;
    wait_until(edge_ps);
    lane_rst_n[lane] = 1'b0;

    // held reset: the script goes on while the lane stays in reset
    if (cmd_arg[c][2] != 0) begin
      fork
        begin
          wait_until(edge_ps + cmd_arg[c][1] * lane_ps);
          lane_rst_n[lane] = 1'b1;
        end
      join_none
      return;
    end

    if (follow)
      preset(c + 1);
    wait_until(edge_ps + cmd_arg[c][1] * lane_ps);
    lane_rst_n[lane] = 1'b1;
    if (follow) begin
      #0.5;
      reg_req = 1'b1;
    end
  endtask

  // A pulse placed against the core clock, which can fall between two core edges
  task automatic lane_pulse(input int c);
    int lane;
    lane = int'(cmd_arg[c][0]);
    @(posedge core_clk);
    #(cmd_arg[c][1] / 1000.0);
    lane_rst_n[lane] = 1'b0;
    #(cmd_arg[c][2] / 1000.0);
    lane_rst_n[lane] = 1'b1;
  endtask

  // A report is known to wait on the link once rpt_valid is seen high.
  // With an edge count, the access that follows is set up beforehand and its
  // request rises so that the first core edge to see it comes that many edges
  // after the one that put the word on rpt_valid.
  task automatic wait_valid(input int c);
    longint limit;
    bit timed;
    timed = cmd_arg[c][1] > 0 && is_access(c + 1);
    limit = now_tick() + cmd_arg[c][0];
    if (timed) begin
      if (rpt_valid === 1'b1)
        fail_now("report word offered before the timed access was set up");
      preset(c + 1);
    end
    while (rpt_valid !== 1'b1) begin
      @(posedge core_clk);
      #1;
      if (now_tick() > limit)
        fail_now("no report word offered in time");
    end
    if (timed) begin
      repeat (int'(cmd_arg[c][1]) - 1) @(posedge core_clk);
      #1;
      reg_req = 1'b1;
    end
  endtask

  // MEASUREMENTS
  task automatic run_measure(input int c);
    longint d;
    longint words;
    longint dumped;
    real us;
    real msps;
    case (cmd_op[c])
      OP_DELTA: begin
        d = (saved[cmd_arg[c][1]] - saved[cmd_arg[c][0]]) & cmd_arg[c][2];
        if (masked_distance(d, cmd_arg[c][3], 0) > cmd_arg[c][4]) begin
          errors++;
          $display("ERROR difference of values %0d and %0d is %0d, expected %0d within %0d", cmd_arg[c][1],
                   cmd_arg[c][0], d, cmd_arg[c][3], cmd_arg[c][4]);
        end
      end
      OP_RATE: begin
        dumped = (saved[cmd_arg[c][1]] - saved[cmd_arg[c][0]]) & 64'hFFFF;
        words = (saved[cmd_arg[c][3]] - saved[cmd_arg[c][2]]) % INDEX_WRAP;
        if (words < 0)
          words += INDEX_WRAP;
        d = dumped - (words / 124 - cmd_arg[c][4]);
        $display("WINDOWS %0d dumped over %0d indices (%0d symbols, %0d without a window by the case)", dumped,
                 words, words / 124, cmd_arg[c][4]);
        if (d > cmd_arg[c][5] || d < -cmd_arg[c][5]) begin
          errors++;
          $display("ERROR windows dumped %0d, expected one per 124 indices less %0d (within %0d)", dumped,
                   cmd_arg[c][4], cmd_arg[c][5]);
        end
      end
      OP_FIGURE: begin
        words = (saved[cmd_arg[c][1]] - saved[cmd_arg[c][0]]) % INDEX_WRAP;
        if (words < 0)
          words += INDEX_WRAP;
        us = (saved_ns[cmd_arg[c][1]] - saved_ns[cmd_arg[c][0]]) / 1000.0;
        msps = (us > 0.0) ? 4.0 * real'(words) / us : 0.0;
        $display("FIGURE stream_msps %0.3f", msps);
        $display("FIGURE stream_interval_us %0.3f", us);
        if (us < 200.0 || msps < real'(cmd_arg[c][2]) / 1000.0) begin
          errors++;
          $display("ERROR stream rate %0.3f MS/s over %0.3f us is below %0.3f MS/s or the interval is short", msps,
                   us, real'(cmd_arg[c][2]) / 1000.0);
        end
      end
      default: ;
    endcase
  endtask

  // SCRIPT
  initial begin
    core_rst_n = 1'b1;
    lane_rst_n = 4'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    finish = 1'b0;
    wait (loaded);

    // The core reset is high for four cycles before it is asserted, so that its synchronizer
    // falls. Flip-flops behind a closed clock gate take their reset only on that edge in
    // simulation, and with random start values they otherwise start unreset.
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;

    // start-up: lanes leave reset first, so that the core sees no lane reset after its own
    for (int n = 0; n < 4; n++) begin
      wait_until(start_ps + lane_phase_ps[n] + 4 * lane_ps + lane_ps / 2);
      lane_rst_n[n] = 1'b1;
    end
    wait_until(start_ps + 8 * lane_ps + lane_ps / 3);
    core_rst_n = 1'b1;

    for (int c = 0; c < commands; c++) begin
      bit raised;
      raised = 1'b0;
      if (cmd_tick[c] >= 0) begin
        // the case's timing assumes every command starts on its tick
        if (now_tick() > cmd_tick[c] + 48) begin
          errors++;
          $display("ERROR command %0d (%s) at tick %0d starts late, at tick %0d", c, cmd_op[c].name(),
                   cmd_tick[c], now_tick());
        end
        wait_until(start_ps + cmd_tick[c] * lane_ps);
      end else begin
        raised = (c > 0) && (cmd_op[c - 1] == OP_CORE_RESET ||
                             (cmd_op[c - 1] == OP_LANE_RESET && cmd_arg[c - 1][2] == 0) ||
                             (cmd_op[c - 1] == OP_WAIT_VALID && cmd_arg[c - 1][1] > 0));
      end
      case (cmd_op[c])
        OP_WRITE, OP_READ, OP_SAVE: run_access(c, raised);
        OP_DELTA, OP_RATE, OP_FIGURE: run_measure(c);
        OP_MARK: $display("FIGURE %s %0.3f", cmd_name[c], $realtime);
        OP_CORE_RESET: core_reset(c);
        OP_LANE_RESET: lane_reset(c);
        OP_LANE_PULSE: lane_pulse(c);
        OP_WAIT_VALID: wait_valid(c);
        OP_END: break;
        default: ;
      endcase
    end

    finish = 1'b1;
    wait (check_done);
    errors += check_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
