module tb_report_check (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready,
  input  logic        finish,
  output int          errors,
  output logic        done
);

  localparam int MAX_EXPECT = 512;
  localparam int MAX_READY = 64;
  localparam longint TIME_SPAN = longint'(1) << 25;  // symbol numbers wrap at 2^25
  localparam longint TIME_WRAP = TIME_SPAN * 496 * 64;
  localparam longint INDEX_WRAP = 124 * (longint'(1) << 25);
  localparam int OPTIONAL = 1;

  // CASE SETTINGS
  logic        loaded;
  longint      start_ps;
  longint      lane_ps;
  int          expects;
  int          exp_context [MAX_EXPECT];
  logic [63:0] exp_word0 [MAX_EXPECT];
  logic [63:0] exp_word1 [MAX_EXPECT];
  int          exp_time_tol [MAX_EXPECT];
  int          exp_symbol_tol [MAX_EXPECT];
  int          exp_mag_pct [MAX_EXPECT];
  int          exp_noise_pct [MAX_EXPECT];
  int          exp_lag_tol [MAX_EXPECT];
  int          exp_index_tol [MAX_EXPECT];
  int          exp_epoch_alt [MAX_EXPECT];
  int          exp_states [MAX_EXPECT];
  int          exp_flags [MAX_EXPECT];
  int          exp_after [MAX_EXPECT];
  longint      exp_by [MAX_EXPECT];
  bit          exp_done [MAX_EXPECT];
  longint      exp_tick [MAX_EXPECT];
  int          readies;
  longint      ready_tick [MAX_READY];
  logic [63:0] ready_pattern [MAX_READY];
  int          ready_bits [MAX_READY];

  // RECEIVER STATE
  logic [63:0] pattern;
  int          pattern_bits;
  longint      cycle;
  bit          armed;
  bit          reset_seen;
  bit          held_valid;
  bit          held_ready;
  logic [63:0] held_data;
  bit          have_first;
  logic [63:0] first_word;
  int          received;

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

  function automatic longint circular(input longint a, input longint b, input longint span);
    longint d;
    d = (a - b) % span;
    if (d < 0)
      d += span;
    if (d > span / 2)
      d = span - d;
    return d;
  endfunction

  function automatic bit within_pct(input longint got, input longint want, input int pct);
    longint d;
    d = got - want;
    if (d < 0)
      d = -d;
    return d * 100 <= longint'(pct) * want + 200;
  endfunction

  // CASE FILE
  initial begin
    string test;
    string path;
    string line;
    string word;
    int fd;
    int tick;
    int count;
    int c;
    longint l0;
    longint l1;
    logic [63:0] h0;
    logic [63:0] h1;
    int f [11];
    longint by;
    loaded = 1'b0;
    start_ps = 100000;
    lane_ps = 8012;
    expects = 0;
    readies = 0;
    if (!$value$plusargs("test=%s", test))
      test = "idle";
    path = {"tests/cases/", test, "/script.txt"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        if ($fgets(line, fd) == 0)
          break;
        count = $sscanf(line, "%d %s", tick, word);
        if (count < 2)
          continue;
        case (word)
          "timebase": begin
            count = $sscanf(line, "%d %s %d %d", tick, word, l0, l1);
            start_ps = l0;
            lane_ps = l1;
          end
          "ready": begin
            count = $sscanf(line, "%d %s %h %d", tick, word, h0, c);
            ready_tick[readies] = tick;
            ready_pattern[readies] = h0;
            ready_bits[readies] = c;
            readies++;
          end
          "exp": begin
            count = $sscanf(line, "%d %s %d %h %h %d %d %d %d %d %d %d %d %d %d %d", tick, word, c, h0, h1,
                            f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], by);
            exp_context[expects] = c;
            exp_word0[expects] = h0;
            exp_word1[expects] = h1;
            exp_time_tol[expects] = f[0];
            exp_symbol_tol[expects] = f[1];
            exp_mag_pct[expects] = f[2];
            exp_noise_pct[expects] = f[3];
            exp_lag_tol[expects] = f[4];
            exp_index_tol[expects] = f[5];
            exp_epoch_alt[expects] = f[6];
            exp_states[expects] = f[7];
            exp_flags[expects] = f[8];
            exp_after[expects] = f[9];
            exp_by[expects] = by;
            exp_done[expects] = 1'b0;
            exp_tick[expects] = -1;
            expects++;
          end
          default: ;
        endcase
      end
      $fclose(fd);
    end
    loaded = 1'b1;
  end

  // READY PATTERN
  initial begin
    pattern = 64'h1;
    pattern_bits = 1;
    wait (loaded);
    for (int r = 0; r < readies; r++) begin
      wait_until(start_ps + ready_tick[r] * lane_ps);
      pattern = ready_pattern[r];
      pattern_bits = (ready_bits[r] < 1) ? 1 : ready_bits[r];
    end
  end

  // FIELD COMPARISON
  function automatic longint first_path_time(input logic [63:0] w0, input logic [63:0] w1);
    longint symbol;
    symbol = longint'(w1[24:0]);
    return ((symbol * 496 + longint'(w0[48:40]) + longint'(w0[39:34]) - 1) * 64 + longint'(w0[27:22])) % TIME_WRAP;
  endfunction

  function automatic bit same_epoch(input int e, input logic [63:0] w0);
    return w0[57:50] == exp_word0[e][57:50] || (exp_epoch_alt[e] >= 0 && w0[57:50] == 8'(exp_epoch_alt[e]));
  endfunction

  function automatic string compare(input int e, input logic [63:0] w0, input logic [63:0] w1);
    logic [63:0] x0;
    logic [63:0] x1;
    x0 = exp_word0[e];
    x1 = exp_word1[e];
    if (w0[63:58] != x0[63:58])
      return "type or context";
    if (!same_epoch(e, w0))
      return "epoch";
    if (w0[49] != x0[49])
      return "stream";
    case (x0[63:60])
      4'd1: begin
        if (w0[21:0] != 0 || w1[63:59] != 0)
          return "reserved bits";
        if (exp_time_tol[e] < 0) begin
          if (w0[48:0] != x0[48:0])
            return "word 0 fields";
          if (w1 != x1)
            return "word 1 fields";
        end else begin
          if (circular(first_path_time(w0, w1), first_path_time(x0, x1), exp_symbol_tol[e] > 0 ? 496 * 64 : TIME_WRAP)
              > exp_time_tol[e])
            return "first-path time";
          if (exp_symbol_tol[e] >= 0 && circular(w1[24:0], x1[24:0], TIME_SPAN) > exp_symbol_tol[e])
            return "first_symbol";
          if (exp_mag_pct[e] >= 0 && !within_pct(w1[41:25], x1[41:25], exp_mag_pct[e]))
            return "peak_mag";
          if (exp_noise_pct[e] >= 0 && !within_pct(w1[58:42], x1[58:42], exp_noise_pct[e]))
            return "noise";
          if (exp_lag_tol[e] >= 0 &&
              circular(longint'(w0[48:40]) + longint'(w0[33:28]), longint'(x0[48:40]) + longint'(x0[33:28]), 496)
                > exp_lag_tol[e])
            return "peak lag";
        end
      end
      4'd2: begin
        if (w0[45:0] != 0)
          return "reserved bits";
        if (exp_states[e] < 0) begin
          if (w0[48:46] != x0[48:46])
            return "state";
        end else if (!exp_states[e][w0[48:46]]) begin
          return "state";
        end
      end
      4'd3: begin
        if (w0[39:32] != 0)
          return "reserved bits";
        if (exp_lag_tol[e] < 0 ? w0[48:40] != x0[48:40] : circular(w0[48:40], x0[48:40], 496) > exp_lag_tol[e])
          return "tracked lag";
        if (exp_index_tol[e] < 0 ? w0[31:0] != x0[31:0] : circular(w0[31:0], x0[31:0], INDEX_WRAP) > exp_index_tol[e])
          return "end index";
      end
      default: return "expected type";
    endcase
    return "";
  endfunction

  // MATCHING
  // Reports of one context are matched in the order of the case; an optional entry that
  // does not match is passed over.
  task automatic match(input logic [63:0] w0, input logic [63:0] w1, input int words);
    int c;
    int head;
    int skipped [$];
    string why;
    string first_why;
    received++;
    c = int'(w0[59:58]);
    if (words == 2)
      $display("REPORT %0t ns tick %0d: context %0d %016h %016h", $realtime, now_tick(), c, w0, w1);
    else
      $display("REPORT %0t ns tick %0d: context %0d %016h", $realtime, now_tick(), c, w0);
    head = -1;
    first_why = "";
    for (int e = 0; e < expects; e++) begin
      if (exp_done[e] || exp_context[e] != c)
        continue;
      why = compare(e, w0, w1);
      if (why == "") begin
        if (exp_after[e] >= 0 && !exp_done[exp_after[e]]) begin
          errors++;
          $display("ERROR report for expectation %0d arrived before expectation %0d", e, exp_after[e]);
        end
        exp_done[e] = 1'b1;
        exp_tick[e] = now_tick();
        foreach (skipped[s])
          exp_done[skipped[s]] = 1'b1;
        return;
      end
      if (head < 0) begin
        head = e;
        first_why = why;
      end
      if ((exp_flags[e] & OPTIONAL) != 0) begin
        skipped.push_back(e);
        continue;
      end
      break;
    end
    errors++;
    if (head < 0) begin
      $display("ERROR unexpected report from context %0d", c);
    end else begin
      $display("ERROR report does not match expectation %0d (%s): expected %016h %016h", head, first_why,
               exp_word0[head], exp_word1[head]);
      foreach (skipped[s])
        exp_done[skipped[s]] = 1'b1;
      exp_done[head] = 1'b1;
      exp_tick[head] = now_tick();
    end
  endtask

  task automatic take(input logic [63:0] data);
    if (!have_first) begin
      case (data[63:60])
        4'd1: begin
          first_word = data;
          have_first = 1'b1;
        end
        4'd2, 4'd3: match(data, 64'h0, 1);
        default: begin
          errors++;
          $display("ERROR report word %016h has no valid type", data);
        end
      endcase
    end else begin
      have_first = 1'b0;
      if (data[63:59] != 0) begin
        errors++;
        $display("ERROR word %016h after a detection word 0 is not its word 1", data);
      end
      match(first_word, data, 2);
    end
  endtask

  // RECEIVER
  always @(negedge core_rst_n)
    reset_seen = 1'b1;

  initial begin
    rpt_ready = 1'b0;
    errors = 0;
    done = 1'b0;
    cycle = 0;
    armed = 1'b0;
    reset_seen = 1'b0;
    held_valid = 1'b0;
    held_ready = 1'b0;
    held_data = '0;
    have_first = 1'b0;
    received = 0;
    wait (loaded);
    // Sampled on the falling edge, half a cycle after the link's outputs change. A word taken
    // on the rising edge just before a core reset is taken here before the reset is handled.
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        if (armed && held_valid && held_ready)
          take(held_data);
        if (armed && rpt_valid !== 1'b0) begin
          errors++;
          $display("ERROR rpt_valid is not low during core reset");
        end
        if (have_first && armed) begin
          errors++;
          $display("ERROR core reset between the two words of a detection report");
        end
        have_first = 1'b0;
        held_valid = 1'b0;
        reset_seen = 1'b1;
      end else if (reset_seen) begin
        if (have_first && armed) begin
          errors++;
          $display("ERROR core reset between the two words of a detection report");
        end
        have_first = 1'b0;
        held_valid = 1'b0;
        reset_seen = 1'b0;
        armed = 1'b1;
      end else if (armed) begin
        if (held_valid && held_ready)
          take(held_data);
        else if (held_valid && (rpt_valid !== 1'b1 || rpt_data !== held_data)) begin
          errors++;
          $display("ERROR report word %016h withdrawn or changed before it was taken", held_data);
        end
        if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
          errors++;
          $display("ERROR rpt_valid unknown");
        end
      end
      held_valid = armed && core_rst_n && rpt_valid === 1'b1;
      held_data = rpt_data;
      rpt_ready = pattern[cycle % pattern_bits];
      held_ready = rpt_ready;
      cycle++;
    end
  end

  // SUMMARY
  initial begin
    wait (loaded);
    wait (finish);
    for (int e = 0; e < expects; e++) begin
      if (!exp_done[e] && (exp_flags[e] & OPTIONAL) == 0) begin
        errors++;
        $display("ERROR expected report %0d from context %0d never arrived: %016h %016h", e, exp_context[e],
                 exp_word0[e], exp_word1[e]);
      end
      if (exp_done[e] && exp_by[e] >= 0 && exp_tick[e] > exp_by[e]) begin
        errors++;
        $display("ERROR report %0d arrived at tick %0d, after its deadline %0d", e, exp_tick[e], exp_by[e]);
      end
    end
    if (have_first) begin
      errors++;
      $display("ERROR detection report left without its word 1");
    end
    $display("reports: %0d received, %0d expected", received, expects);
    done = 1'b1;
  end

endmodule
