// Self-checking top-level testbench of afg_top
`timescale 1ns/1ps

module afg_tb;

  localparam int PORTS = 8;
  localparam int SLOTS = 64;
  localparam int DEPTH = 7;
  localparam int EPOCH_MIN = 16384;
  localparam int EPOCH_MAX = 125000;
  localparam int EPOCH_RESET = 100000;

  // Descriptors this close to a predicted epoch end may fall on either side of it.
  localparam int END_MARGIN = 100;
  // The walk starts with slot 0 as soon as the intake has room.
  localparam int SLOT0_BOUND = 100;
  // Walk, merge and the signature wait budget fit in the shortest epoch.
  localparam int WALK_BOUND = EPOCH_MIN - END_MARGIN;
  // A slot more than this many cycles from a host reset loses no record to it.
  localparam int HOST_RESET_REACH = 1000;

  // clocks and resets
  real period_ns = 0.8;
  real host_period_ns = 2.0;
  real host_phase_ns = 0.37;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  // ports
  logic        desc_valid [PORTS];
  logic [71:0] desc_data [PORTS];
  logic        cfg_tvalid = 1'b0;
  logic        cfg_tready;
  logic [63:0] cfg_tdata = '0;
  logic [7:0]  cfg_tkeep = '0;
  logic        cfg_tlast = 1'b0;
  logic        sig_tvalid;
  logic        sig_tready = 1'b1;
  logic [63:0] sig_tdata;
  logic [7:0]  sig_tkeep;
  logic        sig_tlast;
  logic        pwr_req = 1'b0;
  logic        pwr_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  afg_top dut (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .core_rst_n  (core_rst_n),
    .host_rst_n  (host_rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_data  (desc_data[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_data  (desc_data[1]),
    .desc2_valid (desc_valid[2]),
    .desc2_data  (desc_data[2]),
    .desc3_valid (desc_valid[3]),
    .desc3_data  (desc_data[3]),
    .desc4_valid (desc_valid[4]),
    .desc4_data  (desc_data[4]),
    .desc5_valid (desc_valid[5]),
    .desc5_data  (desc_data[5]),
    .desc6_valid (desc_valid[6]),
    .desc6_data  (desc_data[6]),
    .desc7_valid (desc_valid[7]),
    .desc7_data  (desc_data[7]),
    .cfg_tvalid  (cfg_tvalid),
    .cfg_tready  (cfg_tready),
    .cfg_tdata   (cfg_tdata),
    .cfg_tkeep   (cfg_tkeep),
    .cfg_tlast   (cfg_tlast),
    .sig_tvalid  (sig_tvalid),
    .sig_tready  (sig_tready),
    .sig_tdata   (sig_tdata),
    .sig_tkeep   (sig_tkeep),
    .sig_tlast   (sig_tlast),
    .pwr_req     (pwr_req),
    .pwr_ack     (pwr_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // loop bounds kept out of constant folding, so that loops are not unrolled
  int n_ports = PORTS;
  int n_slots = SLOTS;

  // run selection
  string test_name = "workload";
  int unsigned seed = 1;
  // where a test places its memory test against an epoch end, or -1 for the test's own choice
  int test_offset = -1;
  bit verbose = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offset=%d", test_offset));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    host_phase_ns = 0.13 + 0.1 * (seed % 7);
  end

  initial begin
    #0.01;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(host_phase_ns);
    forever #(host_period_ns / 2.0) host_clk = ~host_clk;
  end

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return random_next() % bound;
  endfunction

  // failure and watchdog, counted from the start of the test
  int cyc = 0;
  int test_start = 0;
  int watchdog_cycles = 400000;
  bit finished = 1'b0;
  // outputs are judged only once the first reset has acted
  bit armed = 1'b0;

  function automatic void fail(string why);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", why, test_name, cyc, $realtime);
      $error("%s", why);
      $finish;
    end
  endfunction

  // descriptor fields
  function automatic logic [71:0] make_desc(input int length, input int source, input int destination,
                                            input int ttl, input int flags, input int slot,
                                            input bit l4, input bit tcp);
    logic [71:0] d;
    d[15:0]  = length[15:0];
    d[31:16] = source[15:0];
    d[47:32] = destination[15:0];
    d[55:48] = ttl[7:0];
    d[63:56] = flags[7:0];
    d[69:64] = slot[5:0];
    d[70]    = l4;
    d[71]    = tcp;
    return d;
  endfunction

  function automatic logic [4:0] fold(input logic [15:0] v);
    return v[4:0] ^ v[9:5] ^ v[14:10] ^ {4'b0, v[15]};
  endfunction

  function automatic int length_bin(input logic [15:0] length);
    if (length < 64)
      return 0;
    if (length >= 1024)
      return 31;
    return 1 + (int'(length) - 64) / 32;
  endfunction

  function automatic logic [15:0] field_value(input int field, input logic [71:0] d);
    case (field)
      0: return d[15:0];
      1: return d[31:16];
      2: return d[47:32];
      default: return {d[55:48], d[71] ? d[63:56] : 8'h00};
    endcase
  endfunction

  function automatic int field_bin(input int field, input logic [15:0] v);
    return field == 0 ? length_bin(v) : int'(fold(v));
  endfunction

  // configuration shadow
  logic [7:0] limit_shadow [16][4];
  logic [3:0] profile_shadow [SLOTS];
  int epoch_len_shadow = EPOCH_RESET;
  int malformed_shadow = 0;
  bit cfg_partial = 1'b0;
  bit cfg_broken = 1'b0;

  function automatic void shadow_reset();
    for (int p = 0; p < 16; p++)
      for (int f = 0; f < 4; f++)
        limit_shadow[p][f] = '0;
    for (int s = 0; s < n_slots; s++)
      profile_shadow[s] = '0;
    epoch_len_shadow = EPOCH_RESET;
    malformed_shadow = 0;
    cfg_partial = 1'b0;
    cfg_broken = 1'b0;
  endfunction

  function automatic int clamp_len(input logic [31:0] value);
    int v;
    v = int'(value[16:0]);
    if (v < EPOCH_MIN)
      return EPOCH_MIN;
    if (v > EPOCH_MAX)
      return EPOCH_MAX;
    return v;
  endfunction

  function automatic void shadow_beat(input logic [63:0] data, input logic [7:0] keep, input logic last);
    if (cfg_partial || !last || keep != 8'hFF)
      cfg_broken = 1'b1;
    cfg_partial = !last;
    if (!last)
      return;
    if (cfg_broken) begin
      cfg_broken = 1'b0;
      malformed_shadow++;
      return;
    end
    case (data[63:56])
      8'h01: limit_shadow[data[53:50]][data[49:48]] = data[7:0];
      8'h02: profile_shadow[data[53:48]] = data[3:0];
      8'h03: epoch_len_shadow = clamp_len(data[31:0]);
      default: malformed_shadow++;
    endcase
  endfunction

  // configuration driver
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  beat_t cfg_queue [$];
  int cfg_gap_percent = 0;
  int cfg_accepted = 0;
  bit cfg_drop_pending = 1'b0;

  always @(posedge host_clk) begin
    if (cfg_tvalid && cfg_tready && armed) begin
      if (!host_rst_n)
        fail("configuration beat accepted during host reset");
      shadow_beat(cfg_tdata, cfg_tkeep, cfg_tlast);
      cfg_accepted++;
      void'(cfg_queue.pop_front());
    end
    if (cfg_drop_pending) begin
      cfg_queue.delete();
      cfg_drop_pending = 1'b0;
    end
    if (cfg_queue.size() > 0 && (cfg_tvalid || random_below(100) >= cfg_gap_percent)) begin
      cfg_tvalid <= 1'b1;
      cfg_tdata <= cfg_queue[0].data;
      cfg_tkeep <= cfg_queue[0].keep;
      cfg_tlast <= cfg_queue[0].last;
    end else begin
      cfg_tvalid <= 1'b0;
    end
  end

  function automatic logic [63:0] cfg_word(input int opcode, input int index, input logic [31:0] value);
    return {opcode[7:0], index[7:0], 16'h0, value};
  endfunction

  task automatic cfg_beat(input logic [63:0] data, input logic [7:0] keep = 8'hFF, input logic last = 1'b1);
    beat_t b;
    b.data = data;
    b.keep = keep;
    b.last = last;
    cfg_queue.push_back(b);
  endtask

  task automatic cfg_write(input int opcode, input int index, input logic [31:0] value);
    cfg_beat(cfg_word(opcode, index, value));
  endtask

  task automatic set_limits(input int profile, input int l0, input int l1, input int l2, input int l3);
    cfg_write(1, profile * 4 + 0, l0);
    cfg_write(1, profile * 4 + 1, l1);
    cfg_write(1, profile * 4 + 2, l2);
    cfg_write(1, profile * 4 + 3, l3);
  endtask

  task automatic cfg_idle();
    while (cfg_queue.size() > 0 || cfg_tvalid)
      @(posedge host_clk);
  endtask

  task automatic cfg_flush();
    int limit;
    limit = cyc + 20000;
    while (cfg_queue.size() > 0 || cfg_tvalid) begin
      @(posedge core_clk);
      if (cyc > limit)
        fail("configuration stream stalled");
    end
    repeat (100) @(posedge core_clk);
  endtask

  // power and test control seen by the descriptor driver
  int ack_age = 0;
  int since_up = 100000;
  int since_bist = 100000;
  int generation = 0;
  bit core_in_reset = 1'b1;

  // descriptor driver
  logic [71:0] tx_queue [PORTS][$];
  int gen_kind = 0;
  bit gen_on = 1'b0;
  int gen_index [PORTS];
  bit force_port0 = 1'b0;
  // back-to-back burst on one port, outside the scoreboard
  int burst_port = -1;
  logic [71:0] burst_queue [$];
  logic [71:0] burst_sent [$];
  int burst_epoch = -1;
  int burst_slot = -1;
  bit stats_on = 1'b0;
  longint offered [PORTS];
  longint counted [PORTS];
  longint sent_total = 0;

  typedef struct packed {
    logic [71:0] d;
    int unsigned t;
    int unsigned g;
  } entry_t;

  entry_t pend [PORTS][SLOTS][$];

  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_FLOOD = 2;
  localparam int GEN_ONE_BIN = 3;
  localparam int GEN_RANDOM = 4;

  function automatic int slot_length(input int port, input int slot, input int pick);
    return 64 + 32 * ((slot + port + 16 * pick) % 30) + 8 + port;
  endfunction

  function automatic logic [71:0] generate_desc(input int port, input int index);
    int slot;
    int source;
    int destination;
    int ttl;
    int flags;
    int roll;
    int length;
    case (gen_kind)
      GEN_WORKLOAD: begin
        slot = (index * 5 + port * 8) % SLOTS;
        length = slot_length(port, slot, (slot % 2 == 1 && (index / 64) % 3 == 0) ? 1 : 0);
        roll = random_below(100);
        source = roll < 25 ? 443 : 1000 + 37 * random_below(12);
        roll = random_below(100);
        destination = roll < 25 ? 80 : roll < 50 ? 53 : 2000 + 101 * random_below(20);
        roll = random_below(100);
        ttl = roll < 40 ? 64 : roll < 70 ? 128 : 30 + random_below(4);
        flags = random_below(4);
        flags = flags == 0 ? 8'h02 : flags == 1 ? 8'h10 : flags == 2 ? 8'h18 : 8'h12;
        return make_desc(length, source, destination, ttl, flags, slot, random_below(10) != 0,
                         random_below(5) != 0);
      end
      GEN_FLOOD: begin
        source = 3000 + 7 * ((index / 40) % 12);
        destination = 5000 + (index % 3);
        ttl = index % 5 == 0 ? 200 + port : 64;
        return make_desc(200 + port, source, destination, ttl, 8'h18, 17, 1'b1, index % 7 != 0);
      end
      GEN_ONE_BIN: begin
        return make_desc(192 + port, 7, 7, 64, 8'h10, 9, 1'b1, 1'b1);
      end
      default: begin
        slot = random_below(SLOTS);
        source = random_below(4) == 0 ? 22 : random_below(2000);
        destination = random_below(3) == 0 ? 443 : random_below(30);
        return make_desc(slot_length(port, slot, 0), source, destination, 32 + random_below(3),
                         random_below(256), slot, random_below(8) != 0, random_below(2) != 0);
      end
    endcase
  endfunction

  function automatic bit line_rate_slot(input int port, input int cycle);
    int phase;
    phase = (cycle + port) % 42;
    return phase < 40 && phase % 2 == 0;
  endfunction

  always @(posedge core_clk) begin
    bit hold;
    bit counting;
    logic [71:0] d;
    bit send;
    entry_t e;
    cyc <= cyc + 1;
    if (cyc - test_start > watchdog_cycles)
      fail("watchdog");
    hold = (pwr_req && !pwr_ack && since_up > 200) || (pwr_ack && ack_age < 3) ||
           (since_bist >= 150 && since_bist < 1000);
    counting = core_rst_n && !core_in_reset && pwr_req && pwr_ack && ack_age >= 3 && !mbist_start &&
               since_bist >= 1000;
    for (int p = 0; p < n_ports; p++) begin
      send = 1'b0;
      d = '0;
      if (p == burst_port) begin
        if (burst_queue.size() > 0) begin
          d = burst_queue.pop_front();
          d[2:0] = p[2:0];
          burst_sent.push_back(d);
          sent_total++;
          send = 1'b1;
        end
        desc_valid[p] <= send;
        desc_data[p] <= send ? d : 72'h0;
        continue;
      end
      if (!hold && (line_rate_slot(p, cyc + 1) || (p == 0 && force_port0))) begin
        if (tx_queue[p].size() > 0) begin
          d = tx_queue[p].pop_front();
          send = 1'b1;
        end else if (gen_on) begin
          d = generate_desc(p, gen_index[p]);
          gen_index[p]++;
          send = 1'b1;
        end
      end
      if (p == 0 && force_port0 && !send) begin
        d = make_desc(64, 1, 1, 1, 1, 0, 1'b1, 1'b1);
        send = 1'b1;
      end
      if (send) begin
        d[2:0] = p[2:0];
        sent_total++;
        if (stats_on)
          offered[p]++;
        if (counting) begin
          e.d = d;
          e.t = cyc + 1;
          e.g = generation;
          pend[p][d[69:64]].push_back(e);
        end
      end
      desc_valid[p] <= send;
      desc_data[p] <= send ? d : 72'h0;
    end
    force_port0 = 1'b0;
  end

  task automatic send(input int port, input logic [71:0] d);
    tx_queue[port].push_back(d);
  endtask

  task automatic traffic_drain();
    int limit;
    limit = cyc + 400000;
    for (int p = 0; p < n_ports; p++)
      while (tx_queue[p].size() > 0) begin
        @(posedge core_clk);
        if (cyc > limit)
          fail("descriptor queue does not drain");
      end
    repeat (4) @(posedge core_clk);
  endtask

  // Back-to-back descriptors for one slot, with a quiet port 42 cycles either side, so that only the burst
  // breaks the contract. Field 1 takes a value of its own bin for each descriptor.
  task automatic overfill(input int port, input int slot, input int count);
    while (tx_queue[port].size() > 0)
      @(posedge core_clk);
    burst_port = port;
    repeat (42) @(posedge core_clk);
    burst_epoch = n_pred;
    burst_slot = slot;
    burst_sent.delete();
    for (int i = 0; i < count; i++)
      burst_queue.push_back(make_desc(300, 1 + i, 4000, 64, 8'h10, slot, 1'b1, 1'b1));
    while (burst_queue.size() > 0)
      @(posedge core_clk);
    repeat (42) @(posedge core_clk);
    burst_port = -1;
  endtask

  task automatic wait_until(input int cycle);
    while (cyc < cycle)
      @(posedge core_clk);
  endtask

  // power handshake and epoch prediction
  int ack_rise = -1;
  int n_pred = 0;
  bit timer_run = 1'b0;
  int next_end = 0;
  int ends [int];
  int gen_of [int];
  int len_run [int];
  bit lossy [int];
  bit reset_lossy [int];
  // records may be lost only near a host reset: those in the FIFO and those emitted during it
  int reset_window_low [$];
  int reset_window_high [$];
  bit loose [int];
  bit cut_ok [int];
  int cut_at [int];
  bit cut_happened [int];
  // a slot of a late walk whose descriptors up to a known cycle are all in its record
  int split_at [int];
  bit status_seen [int];
  int status_time [int];
  int last_status = -1;
  bit check_status_gap = 1'b0;
  // epochs whose macros a memory test cleared: slots first reported from this cycle on are not compared
  int clear_at [int];

  function automatic void mark_cut();
    for (int e = 0; e < n_pred; e++)
      if (!status_seen.exists(e) && !cut_ok.exists(e)) begin
        cut_ok[e] = 1'b1;
        cut_at[e] = cyc;
      end
    generation++;
  endfunction

  always @(posedge core_clk) begin
    since_bist <= mbist_start ? 0 : (since_bist < 100000 ? since_bist + 1 : since_bist);
    if (!core_rst_n || core_in_reset || !pwr_ack) begin
      timer_run = 1'b0;
      ack_age <= 0;
    end else begin
      ack_age <= ack_age + 1;
      if (!timer_run) begin
        timer_run = 1'b1;
        ack_rise = cyc;
        next_end = cyc + epoch_len_shadow;
      end else if (cyc == next_end) begin
        ends[n_pred] = cyc;
        gen_of[n_pred] = generation;
        len_run[n_pred] = epoch_len_shadow;
        n_pred++;
        next_end = cyc + epoch_len_shadow;
      end
    end
    since_up = since_up + 1;
  end

  task automatic power_up(input int timeout = 6000);
    int limit;
    if (!pwr_req) begin
      pwr_req = 1'b1;
      since_up = 0;
    end
    limit = cyc + timeout;
    while (!(pwr_ack && timer_run)) begin
      @(posedge core_clk);
      if (cyc > limit)
        fail("pwr_ack does not rise");
    end
  endtask

  // Behind the request synchronizer the sequencer isolates for 4 cycles, resets the partitions for 8 and stops their
  // clocks for 4, so pwr_ack falls no sooner than this after pwr_req even with the merge idle.
  localparam int POWER_DOWN_MIN = 18;

  task automatic power_down(input int timeout = 6000);
    int limit;
    int start;
    pwr_req = 1'b0;
    mark_cut();
    start = cyc;
    limit = cyc + timeout;
    while (pwr_ack) begin
      @(posedge core_clk);
      if (cyc > limit)
        fail($sformatf("pwr_ack does not fall within %0d cycles of pwr_req", timeout));
    end
    if (verbose)
      $display("pwr_ack fell %0d cycles after pwr_req", cyc - start);
    if (cyc - start < POWER_DOWN_MIN)
      fail($sformatf("pwr_ack fell %0d cycles after pwr_req, before the partitions were reset and stopped",
                     cyc - start));
  endtask

  // signature monitor and checker
  typedef logic [127:0] record_t;
  record_t slot_records [$];
  record_t expected [$];
  int cur_e = 0;
  int cur_s = -1;
  int cur_first_t = 0;
  longint miss_total = 0;
  longint drops_seen = 0;
  int records_seen = 0;
  int signatures_seen = 0;
  int last_rx_e = -1;
  int last_rx_s = -1;
  bit malformed_loose = 1'b0;
  bit loose_pending = 1'b0;
  int session_switches = 0;

  // port replay state
  int m_hist [PORTS][4][32];
  logic [15:0] m_value [PORTS][4][DEPTH];
  int m_count [PORTS][4][DEPTH];
  longint m_total [PORTS];
  logic [15:0] cand_value [PORTS * DEPTH];
  longint cand_count [PORTS * DEPTH];
  int cand_n;

  function automatic void m_clear(input int p);
    for (int f = 0; f < 4; f++) begin
      for (int b = 0; b < 32; b++)
        m_hist[p][f][b] = 0;
      for (int i = 0; i < DEPTH; i++) begin
        m_value[p][f][i] = '0;
        m_count[p][f][i] = 0;
      end
    end
    m_total[p] = 0;
  endfunction

  function automatic void m_enter(input int p, input logic [71:0] d);
    logic [15:0] v;
    int b;
    int count;
    int smallest;
    bit done;
    for (int f = 0; f < 4; f++) begin
      if ((f == 1 || f == 2) && !d[70])
        continue;
      v = field_value(f, d);
      b = field_bin(f, v);
      if (m_hist[p][f][b] < 65535) begin
        m_hist[p][f][b]++;
        if (f == 0)
          m_total[p]++;
      end
      count = m_hist[p][f][b];
      done = 1'b0;
      for (int i = 0; i < DEPTH && !done; i++)
        if (m_count[p][f][i] != 0 && m_value[p][f][i] == v) begin
          if (m_count[p][f][i] < 65535)
            m_count[p][f][i]++;
          done = 1'b1;
        end
      for (int i = 0; i < DEPTH && !done; i++)
        if (m_count[p][f][i] == 0) begin
          m_value[p][f][i] = v;
          m_count[p][f][i] = 1;
          done = 1'b1;
        end
      if (!done) begin
        smallest = 65536;
        for (int i = 0; i < DEPTH; i++)
          if (m_count[p][f][i] < smallest)
            smallest = m_count[p][f][i];
        if (count > smallest)
          for (int i = 0; i < DEPTH && !done; i++)
            if (m_count[p][f][i] == smallest) begin
              m_value[p][f][i] = v;
              m_count[p][f][i] = smallest + 1;
              done = 1'b1;
            end
      end
    end
  endfunction

  function automatic void m_replay(input int p, input int s, input int k);
    m_clear(p);
    for (int i = 0; i < k; i++)
      m_enter(p, pend[p][s][i].d);
  endfunction

  function automatic void m_merge(input int f);
    bit found;
    cand_n = 0;
    for (int p = 0; p < n_ports; p++)
      for (int i = 0; i < DEPTH; i++) begin
        if (m_count[p][f][i] == 0)
          continue;
        found = 1'b0;
        for (int c = 0; c < cand_n && !found; c++)
          if (cand_value[c] == m_value[p][f][i]) begin
            cand_count[c] += m_count[p][f][i];
            found = 1'b1;
          end
        if (!found) begin
          cand_value[cand_n] = m_value[p][f][i];
          cand_count[cand_n] = m_count[p][f][i];
          cand_n++;
        end
      end
  endfunction

  function automatic bit reported(input longint count, input longint total, input int limit);
    return limit != 0 && 256 * count >= longint'(limit) * total;
  endfunction

  function automatic record_t signature_record(input int e, input int f, input int s, input logic [15:0] v,
                                               input longint total, input longint count);
    record_t r;
    r[127:120] = 8'h51;
    r[119:104] = e[15:0];
    r[103:102] = f[1:0];
    r[101:96]  = s[5:0];
    r[95:80]   = v;
    r[79:64]   = 16'h0;
    r[63:32]   = total[31:0];
    r[31:0]    = count[31:0];
    return r;
  endfunction

  // expected records of one slot from the replayed port state
  function automatic void build_expected(input int e, input int s);
    longint total;
    int limit;
    expected.delete();
    total = 0;
    for (int p = 0; p < n_ports; p++)
      total += m_total[p];
    for (int f = 0; f < 4; f++) begin
      limit = limit_shadow[profile_shadow[s]][f];
      m_merge(f);
      for (int c = 0; c < cand_n; c++)
        if (reported(cand_count[c], total, limit))
          expected.push_back(signature_record(e, f, s, cand_value[c], total, cand_count[c]));
    end
  endfunction

  // 0 equal, 1 proper prefix, 2 subsequence, -1 neither
  function automatic int compare_records(output int missing);
    int j;
    bit prefix;
    missing = expected.size() - slot_records.size();
    if (expected.size() == slot_records.size()) begin
      for (int i = 0; i < expected.size(); i++)
        if (expected[i] != slot_records[i])
          return -1;
      return 0;
    end
    if (slot_records.size() > expected.size())
      return -1;
    prefix = 1'b1;
    for (int i = 0; i < slot_records.size(); i++)
      if (expected[i] != slot_records[i])
        prefix = 1'b0;
    if (prefix)
      return 1;
    j = 0;
    for (int i = 0; i < expected.size() && j < slot_records.size(); i++)
      if (expected[i] == slot_records[j])
        j++;
    return j == slot_records.size() ? 2 : -1;
  endfunction

  function automatic string show_record(input record_t r);
    if (r[127:120] == 8'h51)
      return $sformatf("sig e%0d f%0d s%0d v%0d T%0d c%0d", r[119:104], r[103:102], r[101:96], r[95:80],
                       r[63:32], r[31:0]);
    return $sformatf("rec %032h", r);
  endfunction

  function automatic void report_mismatch(input int e, input int s, input string why);
    int n;
    n = expected.size() > slot_records.size() ? expected.size() : slot_records.size();
    $display("epoch %0d slot %0d: %s, expected %0d records, received %0d", e, s, why, expected.size(),
             slot_records.size());
    for (int i = 0; i < n && i < 24; i++)
      $display("  %0d expected %s | received %s", i,
               i < expected.size() ? show_record(expected[i]) : "-",
               i < slot_records.size() ? show_record(slot_records[i]) : "-");
    fail($sformatf("epoch %0d slot %0d records differ (%s)", e, s, why));
  endfunction

  int kmin [PORTS];
  int kmax [PORTS];
  int kpick [PORTS];
  int kcand [PORTS][$];

  function automatic bit received_length_match(input int p, input longint total, input int limit);
    int want;
    int have;
    bit found;
    want = 0;
    for (int i = 0; i < DEPTH; i++)
      if (m_count[p][0][i] != 0 && reported(m_count[p][0][i], total, limit))
        want++;
    have = 0;
    for (int r = 0; r < slot_records.size(); r++)
      if (slot_records[r][103:102] == 2'd0 && slot_records[r][82:80] == p[2:0]) begin
        have++;
        found = 1'b0;
        for (int i = 0; i < DEPTH; i++)
          if (m_count[p][0][i] != 0 && m_value[p][0][i] == slot_records[r][95:80] &&
              longint'(m_count[p][0][i]) == longint'(slot_records[r][31:0]))
            found = 1'b1;
        if (!found)
          return 1'b0;
      end
    return want == have;
  endfunction

  function automatic bit length_received(input int p);
    for (int r = 0; r < slot_records.size(); r++)
      if (slot_records[r][103:102] == 2'd0 && slot_records[r][82:80] == p[2:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // The burst breaks the input contract, so each of its descriptors after the first may be lost, and a lost one
  // has no other effect. Its source ports all have bins of their own, so no entry of field 1 can pass a count of 1
  // and the table keeps the first seven that were counted, in arrival order. Fields 0, 2 and 3 hold one value each.
  function automatic void check_burst(input int e, input int s);
    longint total;
    int field;
    int entries;
    int last;
    int index;
    int others;
    if (slot_records.size() == 0)
      fail($sformatf("epoch %0d slot %0d: no records of the burst", e, s));
    total = slot_records[0][63:32];
    if (total < 1 || total > burst_sent.size())
      fail($sformatf("epoch %0d slot %0d: total %0d of a burst of %0d", e, s, total, burst_sent.size()));
    entries = 0;
    others = 0;
    last = -1;
    field = 0;
    for (int r = 0; r < slot_records.size(); r++) begin
      if (verbose)
        $display("burst record %0d: %s", r, show_record(slot_records[r]));
      if (slot_records[r][103:102] < field)
        fail($sformatf("epoch %0d slot %0d: burst records out of field order", e, s));
      field = slot_records[r][103:102];
      if (slot_records[r][63:32] != total)
        fail($sformatf("epoch %0d slot %0d: burst records with different totals", e, s));
      if (field != 1) begin
        others++;
        if (slot_records[r][95:80] != field_value(field, burst_sent[0]) || slot_records[r][31:0] != total)
          fail($sformatf("epoch %0d slot %0d: burst field %0d %s, expected value %0d count %0d", e, s, field,
                         show_record(slot_records[r]), field_value(field, burst_sent[0]), total));
        continue;
      end
      index = -1;
      for (int i = 0; i < burst_sent.size(); i++)
        if (field_value(1, burst_sent[i]) == slot_records[r][95:80])
          index = i;
      if (index <= last || (entries == 0 && index != 0) || slot_records[r][31:0] != 1)
        fail($sformatf("epoch %0d slot %0d: burst entry %s after descriptor %0d of the burst", e, s,
                       show_record(slot_records[r]), last));
      last = index;
      entries++;
    end
    if (others != 3 || entries != (total < DEPTH ? total : DEPTH))
      fail($sformatf("epoch %0d slot %0d: %0d burst entries in field 1 and %0d in the others, total %0d", e, s,
                     entries, others, total));
    if (verbose)
      $display("burst of %0d descriptors, %0d counted", burst_sent.size(), total);
  endfunction

  function automatic void finalize_slot(input int e, input int s, input int trigger);
    int low;
    int high;
    int g;
    bit ambiguous;
    longint total;
    int limit;
    int combos;
    int result;
    int missing;
    int index;
    bit matched;
    bit partial_unknown;

    if (!ends.exists(e))
      fail($sformatf("records of epoch %0d before its end", e));
    if (trigger < ends[e])
      fail($sformatf("record of epoch %0d slot %0d arrived before the epoch end", e, s));
    g = gen_of[e];

    // a cut epoch reports nothing after the cut
    if (cut_happened.exists(e) && cut_happened[e]) begin
      if (slot_records.size() != 0)
        fail($sformatf("epoch %0d slot %0d reported after the merge stopped", e, s));
      return;
    end

    if (e == burst_epoch && s == burst_slot) begin
      check_burst(e, s);
      return;
    end

    // A memory test cleared this slot, so its record is not compared. Descriptors counted before the end are dropped
    // here, which holds only because such tests send none from shortly before the end up to the status record.
    if (clear_at.exists(e) && trigger >= clear_at[e]) begin
      for (int p = 0; p < n_ports; p++)
        while (pend[p][s].size() > 0 && int'(pend[p][s][0].t) < ends[e])
          void'(pend[p][s].pop_front());
      return;
    end

    // bounds of each port's share of the epoch
    low = ends[e] - END_MARGIN;
    high = trigger;
    if (ends[e] + (s == 0 ? SLOT0_BOUND : WALK_BOUND) < high)
      high = ends[e] + (s == 0 ? SLOT0_BOUND : WALK_BOUND);
    if (split_at.exists(e * SLOTS + s)) begin
      low = split_at[e * SLOTS + s];
      high = low;
    end
    if (cut_at.exists(e) && cut_at[e] < high)
      high = cut_at[e];
    ambiguous = 1'b0;
    partial_unknown = 1'b0;
    for (int p = 0; p < n_ports; p++) begin
      while (pend[p][s].size() > 0 && pend[p][s][0].g < g)
        void'(pend[p][s].pop_front());
      kmin[p] = 0;
      kmax[p] = 0;
      for (int i = 0; i < pend[p][s].size(); i++) begin
        if (pend[p][s][i].g != g)
          break;
        if (int'(pend[p][s][i].t) < low)
          kmin[p]++;
        if (int'(pend[p][s][i].t) < high)
          kmax[p]++;
      end
      if (kmax[p] < kmin[p])
        kmax[p] = kmin[p];
      kcand[p].delete();
      if (kmin[p] == kmax[p])
        kcand[p].push_back(kmin[p]);
      else
        ambiguous = 1'b1;
    end

    // split near an epoch end inferred from each port's own length values
    if (ambiguous) begin
      limit = limit_shadow[profile_shadow[s]][0];
      if (slot_records.size() == 0 && cut_ok.exists(e)) begin
        cut_happened[e] = 1'b1;
        return;
      end
      if (limit == 0)
        fail($sformatf("epoch %0d slot %0d: split at the epoch end cannot be determined (no length limit)", e, s));
      if (slot_records.size() == 0)
        fail($sformatf("epoch %0d slot %0d: split at the epoch end cannot be determined (no records)", e, s));
      total = slot_records[0][63:32];
      for (int p = 0; p < n_ports; p++) begin
        if (kmin[p] == kmax[p])
          continue;
        m_replay(p, s, kmin[p]);
        for (int k = kmin[p]; k <= kmax[p]; k++) begin
          if (received_length_match(p, total, limit))
            kcand[p].push_back(k);
          if (k < kmax[p])
            m_enter(p, pend[p][s][k].d);
        end
        if (kcand[p].size() == 0 && cut_ok.exists(e) && !length_received(p)) begin
          // the cut came before this port's length records, so its share is not visible
          partial_unknown = 1'b1;
          kcand[p].push_back(kmin[p]);
        end
        if (kcand[p].size() == 0) begin
          $display("epoch %0d slot %0d port %0d: no split in %0d..%0d matches the length signatures", e, s,
                   p, kmin[p], kmax[p]);
          kcand[p].push_back(kmin[p]);
        end
      end
    end

    combos = 1;
    for (int p = 0; p < n_ports; p++)
      combos *= kcand[p].size();
    if (combos > 64)
      fail($sformatf("epoch %0d slot %0d: %0d possible splits", e, s, combos));

    matched = 1'b0;
    for (int c = 0; c < combos && !matched; c++) begin
      index = c;
      for (int p = 0; p < n_ports; p++) begin
        kpick[p] = kcand[p][index % kcand[p].size()];
        index = index / kcand[p].size();
        m_replay(p, s, kpick[p]);
      end
      build_expected(e, s);
      result = compare_records(missing);
      if (result == 0)
        matched = 1'b1;
      else if (result == 1 && cut_ok.exists(e)) begin
        matched = 1'b1;
        cut_happened[e] = 1'b1;
        if (verbose)
          $display("epoch %0d cut in slot %0d after %0d of %0d records", e, s, slot_records.size(),
                   expected.size());
      end else if (result >= 1 && (lossy.exists(e) || (reset_lossy.exists(e) && near_host_reset(trigger)))) begin
        matched = 1'b1;
        miss_total += missing;
        if (verbose && missing != 0)
          $display("epoch %0d slot %0d: %0d of %0d records missing", e, s, missing, expected.size());
      end
    end
    if (!matched && partial_unknown) begin
      if (verbose)
        $display("epoch %0d slot %0d: cut before every port's length records, %0d records taken", e, s,
                 slot_records.size());
      cut_happened[e] = 1'b1;
      return;
    end
    if (!matched) begin
      for (int p = 0; p < n_ports; p++) begin
        kpick[p] = kcand[p][0];
        m_replay(p, s, kpick[p]);
      end
      build_expected(e, s);
      report_mismatch(e, s, $sformatf("split %0d %0d %0d %0d %0d %0d %0d %0d", kpick[0], kpick[1], kpick[2],
                                      kpick[3], kpick[4], kpick[5], kpick[6], kpick[7]));
    end

    for (int p = 0; p < n_ports; p++) begin
      for (int i = 0; i < kpick[p]; i++)
        void'(pend[p][s].pop_front());
      counted[p] += kpick[p];
    end
  endfunction

  function automatic void finalize_rest(input int e, input int trigger);
    slot_records.delete();
    for (int s = cur_s + 1; s < n_slots; s++)
      finalize_slot(e, s, trigger);
  endfunction

  function automatic void close_epoch_without_status(input int e, input int trigger);
    if (cur_s >= 0)
      finalize_slot(e, cur_s, cur_first_t);
    finalize_rest(e, trigger);
    if (loose.exists(e))
      loose_pending = 1'b1;
    if (lossy.exists(e) || (reset_lossy.exists(e) && near_host_reset(trigger)))
      miss_total++;
    else if (!cut_ok.exists(e))
      fail($sformatf("status record of epoch %0d missing", e));
  endfunction

  // fields that do not depend on the slots' records
  function automatic void check_status_header(input record_t r);
    int e;
    e = cur_e;
    if (r[103:96] != 8'h0)
      fail($sformatf("status record of epoch %0d: bits 39:32 not zero", e));
    if (len_run.exists(e) && int'(r[95:64]) != len_run[e])
      fail($sformatf("status record of epoch %0d: EPOCH_LEN %0d, expected %0d", e, r[95:64], len_run[e]));
    if (malformed_loose) begin
      if (int'(r[31:0]) > malformed_shadow)
        fail($sformatf("status record of epoch %0d: %0d malformed, at most %0d sent", e, r[31:0],
                       malformed_shadow));
    end else if (int'(r[31:0]) != malformed_shadow)
      fail($sformatf("status record of epoch %0d: %0d malformed, expected %0d", e, r[31:0], malformed_shadow));
  endfunction

  function automatic void check_status(input record_t r, input int now);
    int e;
    e = cur_e;
    if (loose.exists(e) || loose_pending) begin
      loose_pending = 1'b0;
      if (longint'(r[63:32]) > miss_total || longint'(r[63:32]) < drops_seen)
        fail($sformatf("status record of epoch %0d: %0d dropped, expected %0d to %0d", e, r[63:32],
                       drops_seen, miss_total));
      miss_total = r[63:32];
    end else if (longint'(r[63:32]) != miss_total)
      fail($sformatf("status record of epoch %0d: %0d dropped, expected %0d", e, r[63:32], miss_total));
    drops_seen = r[63:32];
    if (check_status_gap && status_time.exists(e - 1) && len_run.exists(e - 1) && !cut_ok.exists(e - 1)) begin
      int gap;
      gap = now - status_time[e - 1];
      if (gap < len_run[e - 1] - 2000 || gap > len_run[e - 1] + 2000)
        fail($sformatf("status records of epochs %0d and %0d are %0d cycles apart, EPOCH_LEN %0d", e - 1, e,
                       gap, len_run[e - 1]));
    end
    if (verbose)
      $display("status e%0d at cycle %0d: len %0d dropped %0d malformed %0d, bench missing %0d", e, now,
               r[95:64], r[63:32], r[31:0], miss_total);
    status_seen[e] = 1'b1;
    status_time[e] = now;
    last_status = e;
  endfunction

  function automatic void process_record(input record_t r, input int now);
    int e;
    int s;
    records_seen++;
    if (r[127:120] == 8'h51) begin
      signatures_seen++;
      if (r[79:64] != 16'h0)
        fail("signature record: bits 15:0 of the first beat not zero");
    end else if (r[127:120] != 8'h53)
      fail($sformatf("record with unknown tag %02h", r[127:120]));

    // epochs that ended without a status record
    e = int'(r[119:104]);
    if (e != (cur_e & 16'hFFFF)) begin
      if (e < cur_e || e >= n_pred)
        fail($sformatf("record of epoch %0d while epoch %0d is expected", e, cur_e));
      while (cur_e < e) begin
        close_epoch_without_status(cur_e, now);
        cur_e++;
        cur_s = -1;
        slot_records.delete();
      end
    end

    if (r[127:120] == 8'h53) begin
      check_status_header(r);
      if (cur_s >= 0)
        finalize_slot(cur_e, cur_s, cur_first_t);
      finalize_rest(cur_e, now);
      if (cut_happened.exists(cur_e) && cut_happened[cur_e])
        fail($sformatf("status record of epoch %0d after the merge stopped", cur_e));
      check_status(r, now);
      cur_e++;
      cur_s = -1;
      slot_records.delete();
      return;
    end

    s = int'(r[101:96]);
    last_rx_e = e;
    last_rx_s = s;
    if (s == cur_s) begin
      slot_records.push_back(r);
      return;
    end
    if (s < cur_s)
      fail($sformatf("epoch %0d: slot %0d after slot %0d", e, s, cur_s));
    if (cur_s >= 0)
      finalize_slot(cur_e, cur_s, cur_first_t);
    slot_records.delete();
    for (int q = cur_s + 1; q < s; q++)
      finalize_slot(cur_e, q, now);
    slot_records.delete();
    cur_s = s;
    cur_first_t = now;
    slot_records.push_back(r);
  endfunction

  // a core reset starts a new session: epoch numbers, counts and configuration restart
  function automatic void new_session();
    if (cur_s >= 0 && cut_ok.exists(cur_e))
      finalize_slot(cur_e, cur_s, cur_first_t);
    slot_records.delete();
    cur_e = 0;
    cur_s = -1;
    n_pred = 0;
    ends.delete();
    gen_of.delete();
    len_run.delete();
    lossy.delete();
    reset_lossy.delete();
    loose.delete();
    cut_ok.delete();
    cut_at.delete();
    cut_happened.delete();
    split_at.delete();
    clear_at.delete();
    status_seen.delete();
    status_time.delete();
    last_status = -1;
    last_rx_e = -1;
    last_rx_s = -1;
    miss_total = 0;
    drops_seen = 0;
    malformed_loose = 1'b0;
    loose_pending = 1'b0;
    for (int p = 0; p < n_ports; p++)
      for (int s = 0; s < n_slots; s++)
        pend[p][s].delete();
    shadow_reset();
    session_switches++;
  endfunction

  // signature stream sink
  int ready_mode = 0;
  logic [63:0] first_beat;
  bit have_first = 1'b0;
  bit reset_since_first = 1'b0;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;

  always @(posedge host_clk) begin
    if (!host_rst_n || !core_rst_n || !armed)
      reset_since_first = 1'b1;
    if (held_valid && host_rst_n && core_rst_n && !reset_since_first) begin
      if (!sig_tvalid)
        fail("sig_tvalid fell before the beat was taken");
      else if (sig_tdata != held_data || sig_tlast != held_last)
        fail("sig_tdata changed while sig_tready was low");
    end
    held_valid = sig_tvalid && !sig_tready;
    held_data = sig_tdata;
    held_last = sig_tlast;
    if (sig_tvalid && sig_tready && armed) begin
      if (sig_tkeep != 8'hFF)
        fail($sformatf("sig_tkeep %02h", sig_tkeep));
      if (!have_first || (reset_since_first && !sig_tlast)) begin
        if (sig_tlast)
          fail("record of one beat");
        first_beat = sig_tdata;
        have_first = 1'b1;
        reset_since_first = 1'b0;
      end else begin
        if (!sig_tlast)
          fail("record of more than two beats");
        have_first = 1'b0;
        process_record({first_beat, sig_tdata}, cyc);
      end
    end
    case (ready_mode)
      0: sig_tready <= 1'b1;
      1: sig_tready <= random_below(100) < 70;
      default: sig_tready <= 1'b0;
    endcase
  end

  // no port takes a transfer while the logic behind it is in reset
  realtime core_fall = -1.0;
  realtime core_rise = -1.0;
  int host_low_run = 0;

  always @(negedge core_rst_n) core_fall = $realtime;
  always @(posedge core_rst_n) core_rise = $realtime;

  always @(posedge host_clk) begin
    realtime now;
    now = $realtime;
    if (host_low_run >= 3 && (cfg_tready || sig_tvalid))
      fail("cfg_tready or sig_tvalid high during host reset");
    if (core_fall >= 0.0 && now >= core_fall + 12.0 && (core_rise < core_fall || now <= core_rise + 8.0) &&
        (cfg_tready || sig_tvalid))
      fail("cfg_tready or sig_tvalid high during core reset");
    host_low_run = host_rst_n ? 0 : host_low_run + 1;
  end

  logic ack_before = 1'b0;

  always @(posedge core_clk) begin
    if (armed && core_rst_n && !core_in_reset && pwr_ack && !ack_before && !pwr_req)
      fail("pwr_ack rose without pwr_req");
    ack_before = pwr_ack;
  end

  // resets
  task automatic core_reset(input real length_ns = 16.0);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    mark_cut();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  function automatic bit near_host_reset(input int cycle);
    for (int i = 0; i < reset_window_low.size(); i++)
      if (cycle >= reset_window_low[i] && cycle <= reset_window_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic host_reset(input real length_ns = 16.0);
    reset_window_low.push_back(cyc - HOST_RESET_REACH);
    host_rst_n = 1'b0;
    cfg_drop_pending = 1'b1;
    cfg_partial = 1'b0;
    cfg_broken = 1'b0;
    #(length_ns);
    host_rst_n = 1'b1;
    reset_window_high.push_back(cyc + HOST_RESET_REACH);
  endtask

  // the checker switches session once the old records can no longer arrive
  always @(negedge core_rst_n) begin
    #12.0;
    new_session();
  end

  always @(posedge core_clk)
    if (core_rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      since_up = 0;
    end

  task automatic reset_both(input real length_ns = 40.0);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cfg_drop_pending = 1'b1;
    mark_cut();
    #(length_ns);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
  endtask

  task automatic start_run(input int epoch_len);
    for (int p = 0; p < n_ports; p++) begin
      desc_valid[p] = 1'b0;
      desc_data[p] = '0;
      gen_index[p] = 0;
      offered[p] = 0;
      counted[p] = 0;
    end
    shadow_reset();
    reset_both(40.0);
    armed = 1'b1;
    repeat (10) @(posedge host_clk);
    cfg_write(3, 0, epoch_len);
  endtask

  task automatic wait_status(input int e, input int timeout);
    int limit;
    limit = cyc + timeout;
    while (last_status < e) begin
      @(posedge core_clk);
      if (cyc > limit)
        fail($sformatf("status record of epoch %0d not received", e));
    end
  endtask

  task automatic wait_record(input int e, input int s, input int timeout);
    int limit;
    limit = cyc + timeout;
    while (last_rx_e < e || (last_rx_e == e && last_rx_s < s)) begin
      @(posedge core_clk);
      if (cyc > limit)
        fail($sformatf("no record of epoch %0d slot %0d", e, s));
    end
  endtask

  function automatic void expect_consumed();
    for (int p = 0; p < n_ports; p++)
      for (int s = 0; s < n_slots; s++)
        if (pend[p][s].size() != 0 && pend[p][s][0].g == generation)
          fail($sformatf("port %0d slot %0d: %0d counted descriptors never exported", p, s, pend[p][s].size()));
  endfunction

  // tests
  task automatic test_workload();
    int start;
    int stop;
    longint lowest;
    longint lost;
    watchdog_cycles = 90000;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 20, 20, 32);
    cfg_flush();
    power_up();

    start = ((ack_rise + 8) / 42 + 1) * 42;
    stop = start + 42 * ((3 * EPOCH_MIN - 300) / 42);
    wait_until(start - 1);
    gen_kind = GEN_WORKLOAD;
    stats_on = 1'b1;
    gen_on = 1'b1;
    wait_until(stop - 1);
    gen_on = 1'b0;
    @(posedge core_clk);
    stats_on = 1'b0;
    wait_status(2, 40000);
    expect_consumed();

    lowest = counted[0];
    lost = 0;
    for (int p = 0; p < n_ports; p++) begin
      if (counted[p] < lowest)
        lowest = counted[p];
      lost += offered[p] - counted[p];
    end
    $display("workload: %0d cycles offered, %0d descriptors a port, %0d signatures", stop - start, offered[0],
             signatures_seen);
    $display("FIGURE desc_per_kcycle %0d", lowest * 1000 / (stop - start));
    $display("FIGURE desc_lost %0d", lost);
    if (lost != 0)
      fail($sformatf("%0d descriptors lost", lost));
  endtask

  task automatic test_flood();
    int stop;
    watchdog_cycles = 70000;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 1, 1, 1);
    cfg_flush();
    power_up();
    gen_kind = GEN_FLOOD;
    gen_on = 1'b1;
    stop = ack_rise + EPOCH_MIN + 4000;
    wait_until(stop);
    gen_on = 1'b0;

    // a burst beyond the contract, and descriptors after it on the same port
    wait_status(0, 40000);
    overfill(4, 20, 22);
    for (int i = 0; i < 6; i++)
      send(4, make_desc(400, 60 + i % 2, 70, 80, 8'h10, 21, 1'b1, 1'b1));
    traffic_drain();
    if (cyc > ends[0] + EPOCH_MIN - 2 * END_MARGIN)
      fail("flood: burst did not fit the epoch");

    wait_status(1, 40000);
    expect_consumed();
    if (counted[0] < 9000)
      fail("flood: too few descriptors exported");
  endtask

  task automatic test_maxlen();
    int end0;
    int saturate_start;
    watchdog_cycles = 450000;
    start_run(32'h0001_FFFF);
    set_limits(0, 1, 1, 1, 1);
    cfg_flush();
    check_status_gap = 1'b1;
    power_up();
    end0 = ack_rise + EPOCH_MAX;
    gen_kind = GEN_ONE_BIN;
    gen_on = 1'b1;
    wait_until(ack_rise + 60000);
    cfg_write(3, 0, EPOCH_MIN - 1);
    wait_until(end0 - 400);
    gen_on = 1'b0;
    wait_until(end0 - END_MARGIN - 12);
    send(1, make_desc(64, 11, 12, 13, 0, 0, 1'b1, 1'b0));
    wait_until(end0 + SLOT0_BOUND + 2);
    send(1, make_desc(64, 21, 22, 23, 0, 0, 1'b1, 1'b0));
    send(2, make_desc(64, 31, 32, 33, 0, 0, 1'b1, 1'b0));
    wait_status(0, 20000);
    cfg_write(3, 0, 125001);
    gen_kind = GEN_ONE_BIN;
    gen_on = 1'b1;
    wait_until(ends[0] + EPOCH_MIN - 600);
    gen_on = 1'b0;
    wait_status(1, 20000);

    // Epoch 2 runs at the upper bound and its merge reports about 14,000 records, one cycle each, so the walk
    // reaches slot 63 about 16,000 cycles later than in epoch 1. That slot's window then holds more descriptors at
    // line rate than a counter can, and port 7's source port bin of V (16'h0021) saturates. W (16'h0042), in the
    // same bin, misses the full table after that and still ranks above its minimum, so it replaces Y (5).
    check_status_gap = 1'b0;
    lossy[2] = 1'b1;
    saturate_start = cyc;
    for (int p = 0; p < n_ports; p++)
      for (int s = 0; s < 62; s++)
        for (int k = 0; k < DEPTH; k++)
          send(p, make_desc(128 + 8 * k, 10000 + 8 * p + k, 20000 + 8 * p + k, 8 * p + k, 8'h10, s, 1'b1, 1'b0));
    send(7, make_desc(200, 16'h0005, 53, 64, 8'h10, 63, 1'b1, 1'b1));
    for (int v = 6; v < 11; v++)
      send(7, make_desc(400, v, 53, 64, 8'h10, 63, 1'b1, 1'b1));
    for (int i = 0; i < 65536; i++)
      send(7, make_desc(200 + 200 * (i % 4), 16'h0021, 53, 64, 8'h10, 63, 1'b1, 1'b1));
    send(7, make_desc(600, 16'h0042, 53, 64, 8'h10, 63, 1'b1, 1'b1));
    for (int i = 0; i < 6000; i++)
      send(7, make_desc(200 + 200 * (i % 4), 16'h0021, 53, 64, 8'h10, 63, 1'b1, 1'b1));
    for (int p = 0; p < 7; p++)
      for (int i = 0; i < 60; i++)
        send(p, make_desc(300, 16'h0005, 80, 32, 8'h10, 63, 1'b1, 1'b1));

    // stop well before slot 63's burst, which follows the records of slots 61 and 62
    wait_record(2, 61, 200000);
    $display("saturation: window of %0d cycles from cycle %0d, epoch 1 ends at %0d, epoch 2 at %0d, %0d left",
             cyc - saturate_start, saturate_start, ends[1], ends[2], tx_queue[7].size());
    if (tx_queue[7].size() >= 6000)
      fail($sformatf("maxlen: slot 63 window ended %0d descriptors before saturation", tx_queue[7].size() - 5999));
    tx_queue[7].delete();
    split_at[2 * SLOTS + 63] = cyc + 2;
    wait_status(2, 60000);
    expect_consumed();
  endtask

  task automatic light_traffic(input int per_slot, input int salt);
    for (int i = 0; i < per_slot; i++)
      for (int s = 0; s < n_slots; s++)
        for (int p = 0; p < n_ports; p++)
          send(p, make_desc(slot_length(p, s, 0), 100 + (i + salt) % 3, 200 + p, 64 + (i % 2), 8'h10, s, 1'b1,
                            1'b1));
  endtask

  task automatic test_backpressure();
    int end0;
    int end1;
    watchdog_cycles = 80000;
    start_run(20000);
    set_limits(0, 1, 0, 1, 1);
    cfg_flush();
    power_up();
    end0 = ack_rise + 20000;
    light_traffic(4, 0);
    traffic_drain();
    if (cyc > end0 - 2 * END_MARGIN)
      fail("backpressure: traffic did not fit the epoch");

    // host stops taking signatures before the epoch end
    lossy[0] = 1'b1;
    wait_until(end0 - 500);
    ready_mode = 2;
    wait_until(end0 + WALK_BOUND + 2 * END_MARGIN);
    light_traffic(2, 1);
    traffic_drain();
    end1 = end0 + 20000;
    if (cyc > end1 - 2 * END_MARGIN)
      fail("backpressure: second traffic did not fit the epoch");
    ready_mode = 0;
    wait_status(1, 30000);
    if (status_time[1] > end1 + WALK_BOUND)
      fail("backpressure: merge stalled past the budget");
    if (miss_total == 0)
      fail("backpressure: nothing was dropped");
    expect_consumed();
  endtask

  // One slot of share test cases. Field f takes value j for counts[f][j] descriptors and a filler value for the
  // rest of the total, so each field's limit meets counts just below, at and above limit * total / 256.
  task automatic share_slot(input int slot, input int total, input int counts [4][6]);
    int pick [4];
    int left [4];
    for (int f = 0; f < 4; f++) begin
      pick[f] = 0;
      left[f] = counts[f][0];
    end
    for (int i = 0; i < total; i++) begin
      for (int f = 0; f < 4; f++) begin
        while (pick[f] < 5 && left[f] == 0) begin
          pick[f]++;
          left[f] = pick[f] < 5 ? counts[f][pick[f]] : total;
        end
        left[f]--;
      end
      send(i % PORTS, make_desc(128 + 64 * pick[0], 20000 + pick[1], 30000 + pick[2], 20 + pick[3], 8'h18, slot,
                                1'b1, 1'b1));
    end
  endtask

  // Every candidate position below a threshold of 4,096 by a count that agrees with it in bits 11 to 8 and
  // exceeds it in bits 7 to 4. Each port holds seven values per field, one of them large, and the large one
  // sits at entry 0, 0, 6 and 3 of fields 0 to 3.
  task automatic share_positions(input int slot);
    int busy [4] = '{0, 0, 6, 3};
    int pick [4];
    int left [4];
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < 4; f++) begin
        pick[f] = 0;
        left[f] = -1;
      end
      for (int i = 0; i < 514; i++) begin
        for (int f = 0; f < 4; f++) begin
          if (left[f] == 0)
            pick[f]++;
          if (left[f] <= 0) begin
            left[f] = 20 + 3 * pick[f] + p;
            if (pick[f] == busy[f])
              left[f] = 514 - 6 * (20 + p) - 3 * (21 - busy[f]);
          end
          left[f]--;
        end
        send(p, make_desc(128 + 64 * pick[0], 21000 + 8 * p + pick[1], 31000 + 8 * p + pick[2], 8 * p + pick[3],
                          8'h18, slot, 1'b1, 1'b1));
      end
    end
  endtask

  task automatic test_merge();
    int salt;
    watchdog_cycles = 60000;
    start_run(EPOCH_MIN);
    ready_mode = 1;
    cfg_gap_percent = 30;
    set_limits(0, 1, 0, 0, 0);
    set_limits(1, 1, 0, 1, 0);
    set_limits(2, 1, 1, 0, 0);
    set_limits(3, 1, 0, 10, 0);
    set_limits(4, 1, 0, 0, 1);
    set_limits(5, 1, 1, 0, 0);
    set_limits(6, 1, 1, 1, 1);
    cfg_write(2, 5, 1);
    cfg_write(2, 6, 1);
    cfg_write(2, 7, 2);
    cfg_write(2, 12, 3);
    cfg_write(2, 33, 4);
    cfg_write(2, 0, 5);
    cfg_write(2, 40, 6);
    cfg_write(2, 41, 6);
    cfg_write(2, 34, 6);
    set_limits(7, 16, 255, 128, 64);
    set_limits(8, 200, 199, 100, 37);
    set_limits(9, 128, 255, 254, 3);
    set_limits(10, 255, 255, 250, 128);
    set_limits(11, 255, 255, 255, 255);
    for (int s = 50; s < 55; s++)
      cfg_write(2, s, s - 43);
    cfg_flush();
    power_up();

    // rare value folding into a busy bin, free entries
    for (int i = 0; i < 600; i++)
      send(2, make_desc(300, 1, 80, 64, 0, 5, 1'b1, 1'b0));
    send(2, make_desc(300, 1, 18, 64, 0, 5, 1'b1, 1'b0));

    // the same into a full table
    for (int i = 0; i < 600; i++)
      send(3, make_desc(300, 1, 80, 64, 0, 6, 1'b1, 1'b0));
    for (int v = 0; v < DEPTH - 1; v++)
      for (int i = 0; i < 5; i++)
        send(3, make_desc(300, 1, 1000 + 33 * v, 64, 0, 6, 1'b1, 1'b0));
    send(3, make_desc(300, 1, 18, 64, 0, 6, 1'b1, 1'b0));

    // value 0 in a busy slot
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < n_ports; p++)
        send(p, make_desc(64 + 8 * i, 100 + i % 4, 7, 64, 0, 7, 1'b1, 1'b0));
    send(4, make_desc(64, 0, 7, 64, 0, 7, 1'b1, 1'b0));

    // twenty values at five percent
    for (int v = 0; v < 20; v++)
      for (int copy = 0; copy < 2; copy++)
        for (int i = 0; i < 6; i++)
          send((v + 3 * copy) % PORTS, make_desc(400, 9, 5000 + 97 * v, 64, 0, 12, 1'b1, 1'b0));

    // one value in every list, and 64 different values
    for (int p = 0; p < n_ports; p++) begin
      for (int i = 0; i <= p; i++)
        send(p, make_desc(500, 4242, 1, 64, 0, 0, 1'b1, 1'b0));
      for (int i = 0; i < 3; i++)
        send(p, make_desc(500, 6000 + p, 1, 64, 0, 0, 1'b1, 1'b0));
      for (int v = 0; v < DEPTH; v++)
        for (int i = 0; i < 2; i++)
          send(p, make_desc(600, 1, 1, 8 * p + v, 8'h12, 33, 1'b1, 1'b1));
    end

    // The next list holds the last value of that full list, and value 0, at even and odd table entries. Neither
    // may match what the full list left behind.
    for (int p = 0; p < n_ports; p++) begin
      if (p % 2 == 1)
        send(p, make_desc(90, 7, 7, 1, 8'h01, 34, 1'b1, 1'b1));
      send(p, make_desc(16'h3E12, 16'h3E12, 16'h3E12, 8'h3E, 8'h12, 34, 1'b1, 1'b1));
      send(p, make_desc(0, 0, 0, 0, 0, 34, 1'b1, 1'b1));
      if (p % 2 == 0)
        send(p, make_desc(90, 7, 7, 1, 8'h01, 34, 1'b1, 1'b1));
    end

    // share test at its boundary, with totals from 512 to 4,112
    share_slot(50, 4112, '{'{1000, 600, 0, 0, 0, 0}, '{100, 300, 3712, 0, 0, 0}, '{2055, 2056, 1, 0, 0, 0},
                           '{1027, 1028, 1029, 1028, 0, 0}});
    share_slot(51, 700, '{'{300, 200, 0, 0, 0, 0}, '{545, 155, 0, 0, 0, 0}, '{273, 274, 153, 0, 0, 0},
                          '{101, 102, 103, 95, 299, 0}});
    share_slot(52, 512, '{'{256, 255, 1, 0, 0, 0}, '{510, 2, 0, 0, 0, 0}, '{507, 5, 0, 0, 0, 0},
                          '{6, 5, 7, 494, 0, 0}});
    share_slot(53, 2600, '{'{2590, 10, 0, 0, 0, 0}, '{2589, 11, 0, 0, 0, 0}, '{2303, 297, 0, 0, 0, 0},
                           '{1300, 1299, 1, 0, 0, 0}});
    share_positions(54);

    // fields 1 and 2 need L4, flags need TCP
    for (int i = 0; i < 12; i++) begin
      send(5, make_desc(700, 40000 + i, 41000 + i, 99, 8'hFF, 40, 1'b0, 1'b0));
      send(6, make_desc(700, 40000, 41000, 99, 8'hFF, 40, 1'b1, i % 2));
      send(7, make_desc(40 + i, 65535, 32768, 255, 8'h80, 41, i % 3 != 0, 1'b1));
    end
    traffic_drain();
    if (cyc > ack_rise + EPOCH_MIN - 2 * END_MARGIN)
      fail("merge: traffic did not fit the epoch");
    wait_status(0, 40000);

    // tables start empty in the next epoch
    salt = 3;
    for (int p = 0; p < n_ports; p++)
      for (int i = 0; i < 5; i++)
        send(p, make_desc(800, 1, 80 + salt, 64, 0, 5, 1'b1, 1'b0));
    traffic_drain();
    wait_status(1, 40000);
    expect_consumed();
  endtask

  task automatic test_config();
    watchdog_cycles = 60000;
    start_run(EPOCH_MIN);
    ready_mode = 1;
    cfg_gap_percent = 50;

    // malformed packets
    cfg_beat(cfg_word(1, 4 * 1 + 1, 1), 8'hFF, 1'b0);
    cfg_beat(cfg_word(1, 4 * 1 + 1, 1), 8'hFF, 1'b1);
    cfg_beat(cfg_word(2, 3, 1), 8'hFF, 1'b0);
    cfg_beat(cfg_word(2, 3, 1), 8'h0F, 1'b0);
    cfg_beat(cfg_word(2, 3, 1), 8'hFF, 1'b1);
    cfg_beat(cfg_word(1, 4 * 1 + 2, 1), 8'h7F, 1'b1);
    cfg_beat(cfg_word(1, 4 * 1 + 3, 1), 8'h00, 1'b1);
    cfg_write(0, 4 * 1 + 1, 1);
    cfg_write(4, 4 * 1 + 1, 1);
    cfg_write(8'h51, 0, 1);
    cfg_write(8'hFF, 4 * 1 + 1, 1);

    // well-formed writes, unused bits set
    cfg_beat({8'h01, 8'hC4, 16'hFFFF, 32'hFFFF_FF01});
    cfg_beat({8'h01, 8'h05, 16'h1234, 32'h0000_0102});
    cfg_beat({8'h01, 8'h0B, 16'h0, 32'h0000_0003});
    cfg_beat({8'h02, 8'hC3, 16'hABCD, 32'hFFFF_FFF1});
    cfg_beat({8'h02, 8'h04, 16'h0, 32'h0000_0002});
    cfg_beat({8'h02, 8'h3F, 16'h0, 32'h0000_000F});
    set_limits(15, 1, 2, 3, 4);
    set_limits(0, 0, 0, 0, 0);
    cfg_beat({8'h03, 8'hFF, 16'hFFFF, 32'hFFFE_0000 | 32'd20000});
    cfg_flush();
    power_up();

    for (int i = 0; i < 40; i++)
      for (int p = 0; p < n_ports; p++) begin
        send(p, make_desc(slot_length(p, 3, 0), 10 + i % 3, 20 + i % 5, 30 + i % 2, 8'h10, 3, 1'b1, 1'b1));
        send(p, make_desc(slot_length(p, 4, 0), 10 + i % 3, 20 + i % 5, 30 + i % 2, 8'h10, 4, 1'b1, 1'b1));
        send(p, make_desc(slot_length(p, 63, 0), 10 + i % 4, 20 + i % 6, 30 + i % 3, 8'h10, 63, 1'b1, 1'b1));
        send(p, make_desc(slot_length(p, 8, 0), 10 + i % 3, 20 + i % 5, 30 + i % 2, 8'h10, 8, 1'b1, 1'b1));
      end
    traffic_drain();

    // EPOCH_LEN at the lower bound from the next epoch on
    cfg_write(3, 0, EPOCH_MIN);
    cfg_flush();
    if (cyc > ack_rise + EPOCH_MIN - 2 * END_MARGIN)
      fail("config: traffic did not fit the epoch");
    wait_status(0, 40000);
    if (malformed_shadow != 8)
      fail("config: bench counted the wrong number of malformed packets");

    // profile change between epochs
    set_limits(2, 1, 1, 1, 1);
    cfg_write(2, 8, 2);
    cfg_flush();
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < n_ports; p++)
        send(p, make_desc(slot_length(p, 8, 0), 10 + i % 3, 20 + i % 5, 30 + i % 2, 8'h10, 8, 1'b1, 1'b1));
    traffic_drain();
    wait_status(1, 40000);
    expect_consumed();
  endtask

  task automatic test_power();
    int delay;
    int probe_start;
    watchdog_cycles = 110000;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 1, 0, 1);
    cfg_flush();
    power_up();

    // epoch 0 with traffic everywhere, then power down in mid-record
    light_traffic(3, 0);
    traffic_drain();
    wait_record(0, 20, 30000);
    delay = random_below(60);
    repeat (delay) @(posedge core_clk);
    gen_kind = GEN_RANDOM;
    gen_on = 1'b1;
    power_down();
    repeat (300) @(posedge core_clk);
    gen_on = 1'b0;

    // power up: descriptors while the partitions clear are not counted
    pwr_req = 1'b1;
    since_up = 0;
    gen_on = 1'b1;
    repeat (150) @(posedge core_clk);
    gen_on = 1'b0;
    power_up();

    // slot 0 probes around the first epoch end
    light_traffic(2, 1);
    traffic_drain();
    probe_start = ack_rise + EPOCH_MIN - 300;
    wait_until(probe_start);
    for (int i = 0; i < 300; i++)
      send(3, make_desc(slot_length(3, 0, 0), 7, 8, 9, 0, 0, 1'b1, 1'b0));
    traffic_drain();
    wait_status(1, 40000);

    // power down in mid-traffic while no walk runs
    gen_kind = GEN_RANDOM;
    gen_on = 1'b1;
    delay = cyc + 3000 + random_below(2000);
    if (delay > ends[1] + EPOCH_MIN - 500)
      delay = ends[1] + EPOCH_MIN - 500;
    wait_until(delay);
    power_down();
    repeat (200) @(posedge core_clk);
    gen_on = 1'b0;
    power_up();
    light_traffic(2, 2);
    traffic_drain();
    wait_status(2, 40000);
    expect_consumed();
  endtask

  task automatic test_reset();
    int start_cycles;
    int lastly;
    watchdog_cycles = 140000;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 40, 40, 0);
    set_limits(1, 1, 0, 20, 20);
    for (int s = 0; s < n_slots; s += 1 + random_below(6))
      cfg_write(2, s, random_below(2));
    cfg_flush();
    power_up();

    // random start state, then a core reset in mid-traffic
    start_cycles = seed % 2 == 1 ? 2000 + random_below(10000) : EPOCH_MIN + 500 + random_below(6000);
    gen_kind = GEN_RANDOM;
    gen_on = 1'b1;
    repeat (start_cycles) @(posedge core_clk);
    core_reset(16.0);
    force_port0 = 1'b1;
    @(posedge host_clk);
    cfg_write(3, 0, EPOCH_MIN);
    set_limits(0, 1, 40, 40, 0);
    cfg_flush();
    gen_on = 1'b0;
    power_up();

    // an epoch after the core reset
    gen_on = 1'b1;
    wait_until(ack_rise + EPOCH_MIN - 2 * END_MARGIN);
    gen_on = 1'b0;

    // host reset alone in mid-record and mid-packet
    wait_record(0, 8 + seed % 16, 30000);
    reset_lossy[0] = 1'b1;
    loose[0] = 1'b1;
    cfg_beat(cfg_word(1, 9, 5), 8'hFF, 1'b0);
    lastly = cfg_accepted;
    while (cfg_accepted == lastly)
      @(posedge host_clk);
    repeat (random_below(20)) @(posedge host_clk);
    host_reset(16.0);
    // A limit of 16/256 keeps the epoch's records within the signature wait budget, so only a reset can drop them.
    cfg_write(1, 3, 16);
    wait_status(0, 40000);

    // the write after the host reset is in effect
    light_traffic(1, 0);
    traffic_drain();
    gen_on = 1'b1;
    wait_until(ends[0] + EPOCH_MIN - 2 * END_MARGIN);
    gen_on = 1'b0;
    wait_status(1, 40000);
    if (signatures_seen == 0)
      fail("reset: no signatures");

    // both resets together in mid-traffic
    gen_on = 1'b1;
    repeat (500 + random_below(3000)) @(posedge core_clk);
    fork
      core_reset(16.0);
      host_reset(16.0);
    join
    @(posedge host_clk);
    cfg_write(3, 0, EPOCH_MIN);
    set_limits(0, 1, 1, 1, 1);
    cfg_flush();
    gen_on = 1'b0;
    power_up();
    light_traffic(2, 5);
    traffic_drain();
    wait_status(0, 40000);
    expect_consumed();
  endtask

  task automatic test_reset_cdc();
    int lastly;
    watchdog_cycles = 90000;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 0, 0, 0);
    cfg_flush();
    power_up();

    // host reset in each host cycle of a configuration crossing
    for (int k = 0; k < 10; k++) begin
      cfg_idle();
      cfg_write(1, 4 * 9 + k % 4, k + 1);
      lastly = cfg_accepted;
      while (cfg_accepted == lastly)
        @(posedge host_clk);
      repeat (k) @(posedge host_clk);
      host_reset(16.0);
      cfg_write(1, 3, k + 1);
      @(posedge host_clk);
    end
    cfg_flush();

    // core reset in each host cycle of a configuration crossing
    for (int k = 0; k < 10; k++) begin
      cfg_idle();
      cfg_write(2, 10, 9);
      lastly = cfg_accepted;
      while (cfg_accepted == lastly)
        @(posedge host_clk);
      repeat (k) @(posedge host_clk);
      core_reset(16.0);
      @(posedge host_clk);
      cfg_write(3, 0, EPOCH_MIN);
      cfg_flush();
      power_up();
    end
    set_limits(0, 1, 1, 1, 1);
    cfg_flush();

    // host resets across signature transfers
    light_traffic(4, 0);
    traffic_drain();
    reset_lossy[0] = 1'b1;
    loose[0] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      wait_record(0, 10 + 12 * k, 30000);
      while (!(sig_tvalid && sig_tready))
        @(posedge host_clk);
      repeat (k) @(posedge host_clk);
      host_reset(16.0);
    end
    wait_status(0, 40000);

    // core reset across a signature transfer
    light_traffic(2, 1);
    traffic_drain();
    wait_record(1, 30, 30000);
    while (!(sig_tvalid && sig_tready))
      @(posedge host_clk);
    repeat (seed % 3) @(posedge host_clk);
    core_reset(16.0);
    @(posedge host_clk);
    cfg_write(3, 0, EPOCH_MIN);
    set_limits(0, 1, 1, 1, 1);
    cfg_flush();
    power_up();
    light_traffic(2, 2);
    traffic_drain();
    wait_status(0, 40000);
    expect_consumed();
  endtask

  // top-k cases: the field under test takes a value in the given bin, the other fields stay constant
  function automatic logic [15:0] case_value(input int field, input int bin, input int variant);
    if (field != 0)
      return 16'(bin + (variant << 5) + (variant << 10));
    if (bin == 0)
      return 16'(8 * variant);
    if (bin == 31)
      return 16'(1024 + 8 * variant);
    return 16'(64 + 32 * (bin - 1) + 8 * variant);
  endfunction

  task automatic case_desc(input int port, input int slot, input int field, input int bin, input int variant);
    logic [15:0] v;
    logic [15:0] ttl_flags;
    v = case_value(field, bin, variant);
    ttl_flags = field == 3 ? v : 16'h4010;
    send(port, make_desc(field == 0 ? v : 40, field == 1 ? v : 9999, field == 2 ? v : 9999, ttl_flags[15:8],
                         ttl_flags[7:0], slot, 1'b1, 1'b1));
  endtask

  // a full table, entry i from bin entry_bins[i] with count counts[i]
  task automatic case_table(input int port, input int slot, input int field, input int entry_bins [DEPTH],
                            input int counts [DEPTH]);
    for (int i = 0; i < DEPTH; i++)
      case_desc(port, slot, field, entry_bins[i], 0);
    for (int i = 0; i < DEPTH; i++)
      for (int c = 1; c < counts[i]; c++)
        case_desc(port, slot, field, entry_bins[i], 0);
  endtask

  function automatic int other_entry(input int a, input int b);
    for (int i = 0; i < DEPTH; i++)
      if (i != a && i != b)
        return i;
    return 0;
  endfunction

  // Rule 3 cases for one field, one slot each. The misses land in the bin of a larger entry, so b exceeds
  // every count unless a case says otherwise.
  task automatic topk_cases(input int port, input int field);
    int slot;
    int entry_bins [DEPTH];
    int counts [DEPTH];
    int pairs [5][2];
    slot = 0;
    for (int i = 0; i < DEPTH; i++)
      entry_bins[i] = 1 + i;

    // single minimum at each entry
    for (int k = 0; k < DEPTH; k++) begin
      for (int i = 0; i < DEPTH; i++)
        counts[i] = i == k ? 1 : 2;
      case_table(port, slot, field, entry_bins, counts);
      case_desc(port, slot, field, entry_bins[(k + 1) % DEPTH], 1);
      slot++;
    end

    // two minima: the lower-numbered one is replaced
    for (int n = 0; n < DEPTH; n++)
      for (int m = n + 1; m < DEPTH; m++) begin
        for (int i = 0; i < DEPTH; i++)
          counts[i] = i == n || i == m ? 1 : 2;
        case_table(port, slot, field, entry_bins, counts);
        case_desc(port, slot, field, entry_bins[other_entry(n, m)], 1);
        slot++;
      end

    // the minimum after a count that is smaller than every earlier one
    for (int m = 0; m < DEPTH; m++)
      for (int n = m + 1; n < DEPTH; n++) begin
        for (int i = 0; i < DEPTH; i++)
          counts[i] = i == n ? 1 : i == m ? 2 : 3;
        case_table(port, slot, field, entry_bins, counts);
        case_desc(port, slot, field, entry_bins[other_entry(m, n)], 1);
        slot++;
      end

    // b equal to the minimum leaves the table, b one above it replaces
    for (int i = 0; i < DEPTH; i++)
      counts[i] = 1;
    case_table(port, slot, field, entry_bins, counts);
    case_desc(port, slot, field, 20, 1);
    case_desc(port, slot, field, entry_bins[0], 1);
    slot++;
    for (int i = 0; i < DEPTH; i++)
      counts[i] = 2;
    case_table(port, slot, field, entry_bins, counts);
    for (int v = 1; v <= 3; v++)
      case_desc(port, slot, field, 20, v);
    slot++;

    // successive misses move the minimum along the ties
    for (int i = 0; i < DEPTH; i++)
      counts[i] = i % 2 == 0 ? 3 : 2;
    case_table(port, slot, field, entry_bins, counts);
    for (int v = 1; v <= 3; v++)
      case_desc(port, slot, field, entry_bins[0], v);
    case_desc(port, slot, field, entry_bins[2], 1);
    slot++;

    if (field != 0)
      return;

    // Length entry_bins that differ in one bit of the bin number. The miss finds its own bin empty, so it must
    // not enter, while the other bin of the pair holds five.
    pairs = '{'{9, 1}, '{25, 17}, '{31, 23}, '{25, 9}, '{31, 15}};
    for (int k = 0; k < 5; k++)
      for (int side = 0; side < 2; side++) begin
        entry_bins[0] = pairs[k][side];
        for (int i = 0; i < DEPTH; i++)
          counts[i] = i == 0 ? 5 : 1;
        case_table(port, slot, field, entry_bins, counts);
        case_desc(port, slot, field, pairs[k][1 - side], 1);
        slot++;
      end

    // more than 2,048 in entry_bins 4 to 7, the upper half of the first length word
    for (int i = 0; i < 550; i++)
      for (int b = 4; b < 8; b++)
        case_desc(port, 63, 0, b, 0);
  endtask

  task automatic test_topk();
    int length;
    watchdog_cycles = 230000;
    length = 24000;
    start_run(length);

    // Every slot but none through profile 0, which keeps its zero limits. At the slots' small totals a limit
    // that is not 1/256 hides the entries of count 1.
    for (int profile = 1; profile < 16; profile++)
      set_limits(profile, 1, 1, 1, 1);
    for (int s = 0; s < n_slots; s++)
      cfg_write(2, s, 1 + s % 15);
    cfg_flush();
    power_up();

    // Every engine of every port in turn, one epoch each. Four ports at a time keep each slot and field to
    // one full table, so that no field waits for the signature FIFO.
    for (int r = 0; r < 8; r++) begin
      if (r > 0)
        wait_status(r - 1, 40000);
      for (int p = 4 * (r / 4); p < 4 * (r / 4) + 4; p++)
        topk_cases(p, (p + r) % 4);
      traffic_drain();
      if (cyc > ack_rise + (r + 1) * length - 2 * END_MARGIN)
        fail($sformatf("topk: traffic did not fit epoch %0d", r));
    end
    wait_status(7, 40000);
    expect_consumed();
  endtask

  task automatic test_mbist();
    int limit;
    watchdog_cycles = 70000;
    start_run(30000);
    set_limits(0, 1, 1, 1, 1);
    cfg_flush();
    power_up();
    if (mbist_done || mbist_fail)
      fail("mbist_done or mbist_fail high before the test");
    mbist_start = 1'b1;
    limit = cyc + 20000;
    while (!mbist_done) begin
      @(posedge core_clk);
      if (cyc > limit)
        fail("mbist_done does not rise");
    end
    repeat (20) @(posedge core_clk);
    if (mbist_fail)
      fail("mbist_fail on good memories");
    if (!mbist_done)
      fail("mbist_done fell while mbist_start is high");
    $display("memory BIST done %0d cycles after pwr_ack", cyc - ack_rise);
    mbist_start = 1'b0;

    // descriptors while the partitions clear again are not counted
    gen_kind = GEN_RANDOM;
    gen_on = 1'b1;
    repeat (100) @(posedge core_clk);
    gen_on = 1'b0;
    repeat (20) @(posedge core_clk);
    if (mbist_done || mbist_fail)
      fail("mbist_done or mbist_fail stays high after mbist_start falls");
    wait_until(cyc + 1000);
    light_traffic(3, 0);
    traffic_drain();
    if (cyc > ack_rise + 30000 - 2 * END_MARGIN)
      fail("mbist: traffic did not fit the epoch");
    wait_status(0, 40000);
    expect_consumed();
  endtask

  // The March test of every macro takes about 3,100 cycles.
  localparam int MBIST_BOUND = 6000;
  // With the merge idle, pwr_ack falls within this many cycles of pwr_req: the synchronizer, then 16 cycles of
  // isolation, partition reset and clock stop.
  localparam int POWER_DOWN_BOUND = 64;

  // entry checks of a memory test, then mbist_start rises
  task automatic memory_test_start();
    for (int p = 0; p < n_ports; p++)
      if (tx_queue[p].size() > 0)
        fail("memory test planned with descriptors queued");
    if (gen_on || !pwr_ack)
      fail("memory test planned with descriptors arriving or pwr_ack low");
    if (mbist_done || mbist_fail)
      fail("mbist_done or mbist_fail high before the test");
    mbist_start = 1'b1;
    generation++;
  endtask

  task automatic wait_mbist_done();
    int limit;
    limit = cyc + MBIST_BOUND;
    while (!mbist_done) begin
      @(posedge core_clk);
      if (cyc > limit)
        fail($sformatf("mbist_done does not rise within %0d cycles", MBIST_BOUND));
    end
    if (mbist_fail)
      fail("mbist_fail on good memories");
  endtask

  // Memory test with pwr_ack high and no descriptors arriving. mbist_start falls at the cycle fall_at, which must
  // come after mbist_done, or 10 cycles after mbist_done if fall_at is negative. Descriptors counted before the
  // test are either in a record already read or cleared.
  task automatic memory_test(input int fall_at = -1);
    int start;
    int fall;
    memory_test_start();
    start = cyc;
    wait_mbist_done();
    fall = fall_at < 0 ? cyc + 10 : fall_at;
    if (cyc >= fall)
      fail($sformatf("mbist_done rose at cycle %0d, after the planned fall of mbist_start at %0d", cyc, fall));
    wait_until(fall);
    if (!mbist_done || mbist_fail)
      fail("mbist_done fell or mbist_fail rose while mbist_start is high");
    mbist_start = 1'b0;
    if (verbose)
      $display("memory test from cycle %0d to %0d", start, cyc);
  endtask

  // The test starts while the walk of epoch 1 runs. Epochs 1 and 2 must close with their status records, and
  // epoch 3 and the first epoch after a power cycle are checked in full.
  task automatic test_mbist_walk();
    int start;
    int after;
    int epoch;
    watchdog_cycles = 140000;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 1, 0, 1);
    cfg_flush();
    power_up();

    // epoch 0, and traffic for epoch 1
    light_traffic(2, 0);
    traffic_drain();
    wait_status(0, 40000);
    light_traffic(2, 1);
    traffic_drain();
    if (cyc > next_end - 2 * END_MARGIN)
      fail("mbist_walk: traffic did not fit epoch 1");

    // light traffic early in the walk, then quiet before the test
    wait_until(next_end + 200);
    light_traffic(1, 2);
    traffic_drain();
    start = ends[1] + (test_offset >= 0 ? test_offset : 3000);
    if (cyc > start - 1000)
      fail("mbist_walk: traffic did not end 1,000 cycles before the test");
    wait_until(start);
    if (last_rx_e != 1 || last_status >= 1)
      fail("mbist_walk: the walk of epoch 1 is not running at the test");
    clear_at[1] = cyc;
    clear_at[2] = 0;
    memory_test();
    $display("mbist_walk: memory test from %0d to %0d cycles after the end of epoch 1, last record of slot %0d",
             start - ends[1], cyc - ends[1], last_rx_s);

    // traffic again once the partitions count, quiet again before the end of epoch 2
    after = cyc + 1000;
    wait_until(after);
    if (after + 1000 < ends[1] + EPOCH_MIN - 2 * END_MARGIN) begin
      light_traffic(1, 3);
      traffic_drain();
      if (cyc > ends[1] + EPOCH_MIN - 2 * END_MARGIN)
        fail("mbist_walk: traffic after the test did not fit epoch 2");
    end
    wait_status(1, 2 * EPOCH_MIN);
    wait_status(2, 40000);
    $display("mbist_walk: status records of epochs 1 and 2 at %0d and %0d cycles after their ends",
             status_time[1] - ends[1], status_time[2] - ends[2]);

    // epoch 3 in full
    light_traffic(2, 4);
    traffic_drain();
    if (cyc > ends[2] + EPOCH_MIN - 2 * END_MARGIN)
      fail("mbist_walk: traffic did not fit epoch 3");
    wait_status(3, 40000);

    // power cycle, then one epoch in full
    power_down(POWER_DOWN_BOUND);
    power_up();
    epoch = n_pred;
    light_traffic(2, 5);
    traffic_drain();
    if (cyc > ack_rise + EPOCH_MIN - 2 * END_MARGIN)
      fail("mbist_walk: traffic did not fit the epoch after the power cycle");
    wait_status(epoch, 40000);
    expect_consumed();
  endtask

  // The test ends just before an epoch end, with the walk idle and no descriptors since the last status record.
  // Epoch 1 has no descriptors, so that its merge reports nothing and leaves room for the test before the end of
  // epoch 2. Epoch 2 then has no records but its status record, and epoch 3 and the first epoch after a power
  // cycle are checked in full.
  task automatic test_mbist_edge();
    int lead;
    int boundary;
    int start;
    int epoch;
    watchdog_cycles = 130000;
    lead = test_offset >= 0 ? test_offset : 8;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 1, 0, 1);
    cfg_flush();
    power_up();

    light_traffic(2, 0);
    traffic_drain();
    wait_status(0, 40000);
    wait_status(1, 40000);

    // mbist_start falls lead cycles before the end of epoch 2
    boundary = next_end;
    repeat (16) @(posedge core_clk);
    start = cyc;
    memory_test(boundary - lead);
    $display("mbist_edge: memory test from %0d cycles after the status record of epoch 1 to %0d cycles before %s",
             start - status_time[1], lead, "the end of epoch 2");
    wait_status(2, 2 * EPOCH_MIN);

    // epoch 3 in full
    light_traffic(2, 1);
    traffic_drain();
    if (cyc > ends[2] + EPOCH_MIN - 2 * END_MARGIN)
      fail("mbist_edge: traffic did not fit epoch 3");
    wait_status(3, 40000);

    // power cycle, then one epoch in full
    power_down(POWER_DOWN_BOUND);
    power_up();
    epoch = n_pred;
    light_traffic(2, 2);
    traffic_drain();
    if (cyc > ack_rise + EPOCH_MIN - 2 * END_MARGIN)
      fail("mbist_edge: traffic did not fit the epoch after the power cycle");
    wait_status(epoch, 40000);
    expect_consumed();
  endtask

  // Memory test with pwr_ack high and no descriptors arriving, cut by a power-down. pwr_req falls delay cycles
  // after mbist_start rises, before mbist_done, or delay cycles after mbist_done if after_done is set.
  // mbist_start stays high until pwr_ack has fallen.
  task automatic memory_test_cut(input int delay, input bit after_done);
    int start;
    int done;
    memory_test_start();
    start = cyc;
    done = -1;
    if (after_done) begin
      wait_mbist_done();
      done = cyc;
    end
    wait_until(cyc + delay);
    if (after_done && (!mbist_done || mbist_fail))
      fail("mbist_done fell or mbist_fail rose while mbist_start is high");
    if (!after_done && mbist_done)
      fail("memory test ended before the planned power-down");
    $display("%s: mbist_start at cycle %0d%s, pwr_req falls at %0d", test_name, start,
             after_done ? $sformatf(", mbist_done at %0d", done) : "", cyc);

    // power-down with the test cut or finished
    power_down(POWER_DOWN_BOUND);
    if (mbist_done || mbist_fail)
      fail("mbist_done or mbist_fail high when pwr_ack falls");
    $display("%s: pwr_ack falls at cycle %0d", test_name, cyc);
    mbist_start = 1'b0;
  endtask

  // A memory test that starts while the merge takes field 3 of slot 0, after port k - 1 has answered and before port
  // k has, leaves slot 1 in the record buffers of ports 0 to k - 1 alone. Port k then keeps the merge's request for
  // slot 1 over the test, and slice k waits for it when pwr_req falls. In an empty epoch the answers come five
  // cycles apart. HOLD_LEAD and HOLD_STEP are tuned to the walk and merge timing of the present RTL, and no output
  // shows which port holds the request, so a change of that timing moves the wait to another port unnoticed.
  localparam int HOLD_LEAD = 161;
  localparam int HOLD_STEP = 5;
  // pwr_req falls this many cycles into the test, after the merge has asked port k for slot 1.
  localparam int HOLD_CUT = 100;

  // Memory test at the answer of the given port in the walk of the next epoch, which has no descriptors, cut by a
  // power-down before mbist_done.
  task automatic memory_test_held(input int port);
    int epoch;
    int start;
    epoch = n_pred;
    start = next_end + HOLD_LEAD + HOLD_STEP * port;
    wait_until(start);
    if (n_pred != epoch + 1 || cyc != ends[epoch] + HOLD_LEAD + HOLD_STEP * port)
      fail($sformatf("mbist_power: the end of epoch %0d did not come as predicted", epoch));
    $display("mbist_power: memory test %0d cycles after the end of empty epoch %0d, at the answer of port %0d",
             cyc - ends[epoch], epoch, port);
    memory_test_cut(HOLD_CUT, 1'b0);
  endtask

  // Twice a memory test while a walk waits, cut by a power-down with mbist_start still high: first before
  // mbist_done, then after it. The first epoch after each power cycle is checked in full. Between the two, one cut
  // test at the answer of each port from 1 to 7.
  task automatic test_mbist_power();
    int boundary;
    int start;
    int epoch;
    watchdog_cycles = 240000;
    start_run(EPOCH_MIN);
    set_limits(0, 1, 1, 0, 1);
    cfg_flush();
    power_up();

    for (int round = 0; round < 2; round++) begin
      // traffic, then quiet before the test in the walk
      epoch = n_pred;
      boundary = next_end;
      light_traffic(2, 2 * round);
      traffic_drain();
      if (cyc > boundary - 2 * END_MARGIN)
        fail($sformatf("mbist_power: traffic did not fit epoch %0d", epoch));
      start = boundary + (test_offset >= 0 ? test_offset : 3000);
      wait_until(start);
      if (last_rx_e != epoch || last_status >= epoch)
        fail($sformatf("mbist_power: the walk of epoch %0d is not running at the test", epoch));
      $display("mbist_power: memory test %0d cycles after the end of epoch %0d, last record of slot %0d",
               start - ends[epoch], epoch, last_rx_s);
      memory_test_cut(round == 0 ? 1000 : 80, round == 1);

      // power up, then one epoch in full
      power_up();
      if (mbist_done || mbist_fail)
        fail("mbist_done or mbist_fail high after the power-up");
      epoch = n_pred;
      light_traffic(2, 2 * round + 1);
      traffic_drain();
      if (cyc > ack_rise + EPOCH_MIN - 2 * END_MARGIN)
        fail("mbist_power: traffic did not fit the epoch after the power cycle");
      wait_status(epoch, 40000);

      // a slice waiting on each port in turn
      if (round == 0)
        for (int port = 1; port < n_ports; port++) begin
          memory_test_held(port);
          power_up();
          if (mbist_done || mbist_fail)
            fail("mbist_done or mbist_fail high after the power-up");
        end
    end
    expect_consumed();
  endtask

  // A comma-separated list runs its tests in turn, each from its own reset.
  initial begin
    string tests [$];
    int from;
    #1.0;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (tests[t]) begin
      test_name = tests[t];
      test_start = cyc;
      case (test_name)
        "workload": test_workload();
        "flood": test_flood();
        "maxlen": test_maxlen();
        "backpressure": test_backpressure();
        "merge": test_merge();
        "config": test_config();
        "power": test_power();
        "reset": test_reset();
        "reset_cdc": test_reset_cdc();
        "mbist": test_mbist();
        "mbist_walk": test_mbist_walk();
        "mbist_edge": test_mbist_edge();
        "mbist_power": test_mbist_power();
        "topk": test_topk();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (tests.size() > 1 && !finished)
        $display("test %s passed at core cycle %0d", test_name, cyc);
    end
    repeat (20) @(posedge host_clk);
    if (!finished) begin
      finished = 1'b1;
      $display("%0d records, %0d signatures, %0d descriptors sent, %0d core cycles", records_seen,
               signatures_seen, sent_total, cyc);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
