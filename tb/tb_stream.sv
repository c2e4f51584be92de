module tb_stream (
  output logic [3:0]      lane_clk,
  output logic [3:0][5:0] lane_i,
  output logic [3:0][5:0] lane_q,
  output logic [3:0]      lane_marker,
  output logic [3:0]      lane_valid
);

  localparam int SYMBOL = 496;
  localparam int MARKER_PERIOD = 64;
  localparam int RING = 64;
  localparam int MAX_ITEMS = 64;

  // CASE SETTINGS
  logic           loaded;
  longint         start_ps;
  longint         lane_ps;
  longint         phase_ps [4];
  longint         fall_ps;  // common falling edge, from each lane period's start
  int             skew [4];
  int             marker_phase;
  int unsigned    noise_seed;
  int             noise_sigma;
  int             packets;
  int             packet_wave [MAX_ITEMS];
  int             packet_symbols [MAX_ITEMS];
  longint         packet_start [MAX_ITEMS];
  int             packet_length [MAX_ITEMS];
  int             gaps;
  int             gap_mask [MAX_ITEMS];
  longint         gap_from [MAX_ITEMS];
  longint         gap_to [MAX_ITEMS];
  int             losses;
  int             loss_lane [MAX_ITEMS];
  longint         loss_word [MAX_ITEMS];
  int             bursts;
  int             burst_lane [MAX_ITEMS];
  longint         burst_from [MAX_ITEMS];
  longint         burst_to [MAX_ITEMS];
  logic [31:0]    table_data [0:65535];

  // WORD RING
  logic [47:0]    ring_samples [RING];
  logic [3:0]     ring_valid [RING];
  logic [3:0]     ring_marker [RING];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(input longint target_ps);
    longint now;
    now = now_ps();
    if (target_ps > now)
      #((target_ps - now) / 1000.0);
  endtask

  // CASE FILE
  initial begin
    string test;
    string path;
    string line;
    string word;
    int fd;
    int tick;
    int count;
    longint a0;
    longint a1;
    longint a2;
    longint a3;
    loaded = 1'b0;
    start_ps = 100000;
    lane_ps = 8012;
    marker_phase = 0;
    noise_seed = 1;
    noise_sigma = 0;
    packets = 0;
    gaps = 0;
    losses = 0;
    bursts = 0;
    for (int n = 0; n < 4; n++) begin
      phase_ps[n] = 0;
      skew[n] = 0;
    end
    for (int k = 0; k < RING; k++) begin
      ring_samples[k] = '0;
      ring_valid[k] = '0;
      ring_marker[k] = '0;
    end
    for (int k = 0; k < 65536; k++)
      table_data[k] = '0;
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
            count = $sscanf(line, "%d %s %d %d", tick, word, a0, a1);
            start_ps = a0;
            lane_ps = a1;
          end
          "lane": begin
            count = $sscanf(line, "%d %s %d %d %d", tick, word, a0, a1, a2);
            phase_ps[a0] = a1;
            skew[a0] = int'(a2);
          end
          "marker": begin
            count = $sscanf(line, "%d %s %d", tick, word, a0);
            marker_phase = int'(a0);
          end
          "noise": begin
            count = $sscanf(line, "%d %s %d %d", tick, word, a0, a1);
            noise_seed = int'(a0);
            noise_sigma = int'(a1);
          end
          "packet": begin
            count = $sscanf(line, "%d %s %d %d %d %d", tick, word, a0, a1, a2, a3);
            packet_wave[packets] = int'(a0);
            packet_symbols[packets] = int'(a1);
            packet_start[packets] = a2;
            packet_length[packets] = int'(a3);
            packets++;
          end
          "gap": begin
            count = $sscanf(line, "%d %s %d %d %d", tick, word, a0, a1, a2);
            gap_mask[gaps] = int'(a0);
            gap_from[gaps] = a1;
            gap_to[gaps] = a2;
            gaps++;
          end
          "nomarker": begin
            count = $sscanf(line, "%d %s %d %d", tick, word, a0, a1);
            loss_lane[losses] = int'(a0);
            loss_word[losses] = a1;
            losses++;
          end
          "fastclk": begin
            count = $sscanf(line, "%d %s %d %d %d", tick, word, a0, a1, a2);
            burst_lane[bursts] = int'(a0);
            burst_from[bursts] = a1;
            burst_to[bursts] = a2;
            bursts++;
          end
          default: ;
        endcase
      end
      $fclose(fd);
      path = {"tests/cases/", test, "/lanes.hex"};
      $readmemh(path, table_data);
    end
    fall_ps = 0;
    for (int n = 0; n < 4; n++)
      if (phase_ps[n] > fall_ps)
        fall_ps = phase_ps[n];
    fall_ps = (fall_ps + lane_ps) / 2;
    loaded = 1'b1;
  end

  // NOISE
  // A counter-based hash gives every sample its own draw, so that the case generator
  // reproduces the stream without replaying a sequence.
  function automatic int noise(input longint sample, input int part);
    logic [31:0] h;
    h = noise_seed + 32'(sample) * 2 + 32'(part);
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return int'(h[7:0]) + int'(h[15:8]) + int'(h[23:16]) + int'(h[31:24]) - 510;
  endfunction

  function automatic logic [5:0] quantize(input int value);
    int v;
    v = (value + 1024) >>> 11;
    if (v > 31)
      v = 31;
    if (v < -32)
      v = -32;
    return 6'(v);
  endfunction

  // WORD SYNTHESIS
  task automatic synthesize(input longint word);
    int slot;
    logic [47:0] samples;
    logic [3:0] valid;
    logic [3:0] marker;
    slot = int'(word % RING);
    for (int j = 0; j < 4; j++) begin
      longint s;
      int acc_i;
      int acc_q;
      s = 4 * word + j;
      acc_i = 0;
      acc_q = 0;
      for (int c = 0; c < packets; c++) begin
        longint d;
        d = s - packet_start[c];
        if (d >= 0 && d < longint'(SYMBOL) * packet_length[c]) begin
          int m;
          int p;
          logic [31:0] entry;
          m = int'(d / SYMBOL);
          p = int'(d % SYMBOL);
          entry = table_data[packet_symbols[c] + m];
          if (entry[9:8] == 2'd1 || entry[9:8] == 2'd2) begin
            logic [31:0] wave;
            logic [31:0] trig;
            int wi;
            int wq;
            int cs;
            int sn;
            int ri;
            int rq;
            wave = table_data[packet_wave[c] + p];
            trig = table_data[entry[7:0]];
            wi = int'($signed(wave[31:16]));
            wq = int'($signed(wave[15:0]));
            cs = int'($signed(trig[31:16]));
            sn = int'($signed(trig[15:0]));
            ri = wi * cs - wq * sn;
            rq = wi * sn + wq * cs;
            if (entry[9:8] == 2'd2) begin
              ri = -ri;
              rq = -rq;
            end
            acc_i += ri;
            acc_q += rq;
          end
        end
      end
      acc_i += noise(s, 0) * noise_sigma;
      acc_q += noise(s, 1) * noise_sigma;
      samples[12 * j +: 12] = {quantize(acc_i), quantize(acc_q)};
    end

    valid = 4'hF;
    for (int g = 0; g < gaps; g++)
      if (word >= gap_from[g] && word < gap_to[g])
        valid = valid & ~4'(gap_mask[g]);

    marker = (int'(word % MARKER_PERIOD) == marker_phase) ? 4'hF : 4'h0;
    for (int l = 0; l < losses; l++)
      if (word == loss_word[l])
        marker[loss_lane[l]] = 1'b0;

    ring_samples[slot] = samples;
    ring_valid[slot] = valid;
    ring_marker[slot] = marker;
  endtask

  initial begin
    wait (loaded);
    for (longint k = 0; ; k++) begin
      wait_until(start_ps + k * lane_ps);
      synthesize(k);
    end
  end

  // LANES
  function automatic bit burst(input int lane, input longint cycle);
    for (int b = 0; b < bursts; b++)
      if (burst_lane[b] == lane && cycle >= burst_from[b] && cycle < burst_to[b])
        return 1'b1;
    return 1'b0;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic       clk;
    logic [5:0] sample_i;
    logic [5:0] sample_q;
    logic       marker;
    logic       valid;

    assign lane_clk[n] = clk;
    assign lane_i[n] = sample_i;
    assign lane_q[n] = sample_q;
    assign lane_marker[n] = marker;
    assign lane_valid[n] = valid;

    // All four lane clocks fall, and all lane outputs change, at one common time in each lane
    // period, halfway between the latest rising edge and the next period. Every separate event
    // time costs the simulator a full evaluation of the design, and the rising edges alone set
    // what the lanes capture. A lane clock in a burst gives two rising edges per sample period,
    // so the lane writes every sample twice, and its outputs then change between the two edges.
    initial begin
      clk = 1'b0;
      wait (loaded);
      for (longint k = 0; ; k++) begin
        wait_until(start_ps + phase_ps[n] + k * lane_ps);
        clk = 1'b1;
        if (burst(n, k)) begin
          wait_until(start_ps + phase_ps[n] + k * lane_ps + lane_ps / 4);
          clk = 1'b0;
          wait_until(start_ps + phase_ps[n] + k * lane_ps + lane_ps / 2);
          clk = 1'b1;
          wait_until(start_ps + phase_ps[n] + k * lane_ps + 3 * lane_ps / 4);
          clk = 1'b0;
        end else begin
          wait_until(start_ps + k * lane_ps + fall_ps);
          clk = 1'b0;
        end
      end
    end

    initial begin
      sample_i = '0;
      sample_q = '0;
      marker = 1'b0;
      valid = 1'b0;
      wait (loaded);
      for (longint k = 0; ; k++) begin
        longint word;
        int slot;
        if (burst(n, k))
          wait_until(start_ps + phase_ps[n] + k * lane_ps + lane_ps / 4);
        else
          wait_until(start_ps + k * lane_ps + fall_ps);
        word = k - skew[n];
        if (word >= 0) begin
          slot = int'(word % RING);
          sample_i = ring_samples[slot][12 * n + 6 +: 6];
          sample_q = ring_samples[slot][12 * n +: 6];
          marker = ring_marker[slot][n];
          valid = ring_valid[slot][n];
        end
      end
    end
  end

endmodule
