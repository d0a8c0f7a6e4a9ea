// Export records of one partition, read at its own ports
`timescale 1ns/1ps

module afg_port_tb;

  localparam int SLOTS = 64;
  localparam int DEPTH = 7;
  localparam int BEATS = 5;

  // clock and ports
  real period_ns = 0.8;
  logic core_clk = 1'b0;
  logic port_rst = 1'b1;
  logic desc_valid = 1'b0;
  logic [71:0] desc_data = '0;
  logic epoch_end = 1'b0;
  logic exp_req = 1'b0;
  logic [5:0] exp_slot = '0;
  logic [1:0] exp_field = '0;
  logic exp_valid;
  logic exp_last;
  logic [63:0] exp_data;
  logic init_done;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  afg_port dut (
    .core_clk    (core_clk),
    .port_rst    (port_rst),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .epoch_end   (epoch_end),
    .exp_req     (exp_req),
    .exp_slot    (exp_slot),
    .exp_field   (exp_field),
    .exp_valid   (exp_valid),
    .exp_last    (exp_last),
    .exp_data    (exp_data),
    .init_done   (init_done),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run selection
  int unsigned seed = 1;
  int unsigned random_state;
  int max_profiles = 7;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("profiles=%d", max_profiles));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
  end

  initial begin
    #0.01;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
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

  // failure and watchdog
  int cyc = 0;
  int watchdog_cycles = 260000;
  bit finished = 1'b0;
  bit armed = 1'b0;

  function automatic void fail(string why);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (seed %0d, cycle %0d, %0t)", why, seed, cyc, $realtime);
      $error("%s", why);
      $finish;
    end
  endfunction

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
    if (cyc > watchdog_cycles)
      fail("watchdog");
  end

  // The memory test flags clear within this many cycles of the fall of mbist_start.
  localparam int FLAG_CLEAR = 2;
  int since_test = FLAG_CLEAR + 1;

  // Outputs are sampled on the falling edge, and every cycle counts: data and last stay low between beats.
  always @(negedge core_clk) if (armed) begin
    since_test = mbist_start ? 0 : since_test + 1;
    if (!exp_valid && exp_data != 64'd0)
      fail($sformatf("exp_data %h without exp_valid", exp_data));
    if (exp_last && !exp_valid)
      fail("exp_last without exp_valid");
    if (mbist_fail)
      fail("mbist_fail on good memories");
    if (mbist_done && since_test > FLAG_CLEAR)
      fail("mbist_done without mbist_start");
    if (scan_out != 4'd0)
      fail("scan_out not low in functional mode");
  end

  // expected tables, one list per slot and field in order of first appearance
  int total [SLOTS];
  int entries [SLOTS][4];
  logic [15:0] value_of [SLOTS][4][DEPTH];
  int count_of [SLOTS][4][DEPTH];

  function automatic void model_clear();
    for (int s = 0; s < SLOTS; s++) begin
      total[s] = 0;
      for (int f = 0; f < 4; f++)
        entries[s][f] = 0;
    end
  endfunction

  function automatic void model_count(input int s, input int f, input logic [15:0] v);
    for (int e = 0; e < entries[s][f]; e++)
      if (value_of[s][f][e] == v) begin
        count_of[s][f][e]++;
        return;
      end
    if (entries[s][f] == DEPTH)
      fail("traffic exceeds the table depth");
    value_of[s][f][entries[s][f]] = v;
    count_of[s][f][entries[s][f]] = 1;
    entries[s][f]++;
  endfunction

  function automatic void model_add(input logic [71:0] d);
    int s = int'(d[69:64]);
    total[s]++;
    model_count(s, 0, d[15:0]);
    if (d[70]) begin
      model_count(s, 1, d[31:16]);
      model_count(s, 2, d[47:32]);
    end
    model_count(s, 3, {d[55:48], d[71] ? d[63:56] : 8'h00});
  endfunction

  // descriptor list of one epoch, drawn per slot from a few profiles
  logic [71:0] queue [$];

  function automatic void draw_slot(input int s);
    int profiles = 1 + random_below(max_profiles);
    logic [71:0] profile [DEPTH];
    for (int p = 0; p < profiles; p++) begin
      profile[p] = {random_next(), random_next(), random_next()};
      profile[p][69:64] = s[5:0];
      profile[p][15:0] = 16'(random_below(1600));
    end
    for (int p = 0; p < profiles; p++)
      repeat (1 + random_below(3))
        queue.push_back(profile[p]);
  endfunction

  task automatic send_all();
    while (queue.size() > 0) begin
      int pick = random_below(queue.size());
      logic [71:0] d = queue[pick];
      queue.delete(pick);
      model_add(d);
      @(negedge core_clk);
      desc_valid = 1'b1;
      desc_data = d;
      @(negedge core_clk);
      desc_valid = 1'b0;
      desc_data = {random_next(), random_next(), random_next()};
      repeat (random_below(3)) @(negedge core_clk);
    end
    repeat (40) @(negedge core_clk);
  endtask

  // One record field, five beats straight after the request. Where cleared_ok is set, a record of a cleared slot
  // (total 0, no entries) is taken as well, and cleared tells which one came.
  int answer_cycle;
  int asked_slot = -1;
  int asked_field = -1;

  task automatic read_field(input int s, input int f, input int limit = 400, input bit cleared_ok = 1'b0,
                            output bit cleared);
    int wait_cycles = 0;
    logic [63:0] expect_beat;
    logic [63:0] beats [BEATS];
    bit exact;
    cleared = 1'b0;
    @(negedge core_clk);
    exp_req = 1'b1;
    exp_slot = s[5:0];
    exp_field = f[1:0];
    asked_slot = s;
    asked_field = f;
    @(negedge core_clk);
    exp_req = 1'b0;
    exp_slot = 6'(random_next());
    exp_field = 2'(random_next());
    while (!exp_valid) begin
      @(negedge core_clk);
      if (++wait_cycles > limit)
        fail($sformatf("no answer for slot %0d field %0d within %0d cycles", s, f, limit));
    end
    answer_cycle = cyc;
    for (int b = 0; b < BEATS; b++) begin
      if (!exp_valid)
        fail($sformatf("slot %0d field %0d: exp_valid fell at beat %0d", s, f, b));
      if (exp_last != (b == BEATS - 1))
        fail($sformatf("slot %0d field %0d: exp_last %0b at beat %0d", s, f, exp_last, b));
      beats[b] = exp_data;
      @(negedge core_clk);
    end
    if (exp_valid)
      fail($sformatf("slot %0d field %0d: more than %0d beats", s, f, BEATS));

    // the record as counted
    exact = 1'b1;
    for (int b = 0; b < BEATS; b++) begin
      if (b == 0) begin
        expect_beat = {24'd0, f[1:0], s[5:0], 11'd0, 21'(total[s])};
      end else begin
        expect_beat = '0;
        for (int half = 0; half < 2; half++) begin
          int e = 2 * (b - 1) + half;
          if (e < entries[s][f])
            expect_beat[32 * half +: 32] = {value_of[s][f][e], 16'(count_of[s][f][e])};
        end
      end
      if (beats[b] !== expect_beat) begin
        if (!cleared_ok)
          fail($sformatf("slot %0d field %0d beat %0d: %h, expected %h", s, f, b, beats[b], expect_beat));
        exact = 1'b0;
      end
    end
    if (exact)
      return;

    // the record of a cleared slot
    for (int b = 0; b < BEATS; b++) begin
      expect_beat = b == 0 ? {24'd0, f[1:0], s[5:0], 32'd0} : 64'd0;
      if (beats[b] !== expect_beat)
        fail($sformatf("slot %0d field %0d beat %0d: %h, neither the record as counted nor a cleared one", s, f,
                       b, beats[b]));
    end
    cleared = 1'b1;
  endtask

  task automatic walk();
    bit cleared;
    @(negedge core_clk);
    epoch_end = 1'b1;
    @(negedge core_clk);
    epoch_end = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      for (int f = 0; f < 4; f++)
        read_field(s, f, 400, 1'b0, cleared);
  endtask

  // March test of the eight macros, about 3,100 cycles
  localparam int MBIST_BOUND = 6000;

  // The walk of an epoch end with a memory test while the records are asked for. The test starts offset cycles
  // after the end for slot 0, or after the request that releases the record of the slot before. A record answered
  // before the test must be exact. A later one is exact if its slot was read before the test and cleared otherwise,
  // with all four fields alike, and every slot after a cleared one is cleared too.
  task automatic walk_over_test(input int slot, input int offset);
    int test_at = -1;
    int first_cleared = SLOTS;
    bit cleared;
    asked_slot = -1;
    asked_field = -1;
    @(negedge core_clk);
    epoch_end = 1'b1;
    fork
      begin
        if (slot > 0)
          while (asked_slot != slot - 1 || asked_field != 3)
            @(negedge core_clk);
        repeat (offset) @(negedge core_clk);
        mbist_start = 1'b1;
        test_at = cyc;
        repeat (MBIST_BOUND) begin
          if (mbist_done)
            break;
          @(negedge core_clk);
        end
        if (!mbist_done)
          fail($sformatf("mbist_done does not rise within %0d cycles", MBIST_BOUND));
        repeat (10) @(negedge core_clk);
        mbist_start = 1'b0;
      end
      begin
        @(negedge core_clk);
        epoch_end = 1'b0;
        for (int s = 0; s < SLOTS; s++)
          for (int f = 0; f < 4; f++) begin
            read_field(s, f, MBIST_BOUND + 1000, 1'b1, cleared);
            if (cleared && (test_at < 0 || answer_cycle <= test_at))
              fail($sformatf("slot %0d field %0d: cleared record answered before the test", s, f));
            if (f == 0 && cleared && first_cleared == SLOTS)
              first_cleared = s;
            if (cleared != (s >= first_cleared))
              fail($sformatf("slot %0d field %0d: %s record, first cleared slot %0d", s, f,
                             cleared ? "cleared" : "exact", first_cleared));
          end
      end
    join
    $display("memory test %0d cycles into the walk of slot %0d: %0d slots exact, the rest cleared", offset, slot,
             first_cleared);
    if (!init_done)
      fail("init_done low after the walk");
  endtask

  initial begin
    #1.0;
    repeat (20) @(negedge core_clk);
    port_rst = 1'b0;
    while (!init_done) begin
      @(negedge core_clk);
      if (cyc > 2000)
        fail("init_done does not rise");
    end
    armed = 1'b1;

    // every slot
    model_clear();
    for (int s = 0; s < SLOTS; s++)
      draw_slot(s);
    send_all();
    walk();

    // a few slots, the rest must read back cleared
    model_clear();
    for (int s = 0; s < SLOTS; s++)
      if (random_below(4) == 0)
        draw_slot(s);
    send_all();
    walk();

    // memory test around the bursts of slots 0 and 6, then an epoch in full
    for (int slot = 0; slot <= 6; slot += 6)
      for (int offset = 0; offset <= 12; offset++) begin
        model_clear();
        for (int s = 0; s < SLOTS; s++)
          draw_slot(s);
        send_all();
        walk_over_test(slot, offset);
      end
    model_clear();
    for (int s = 0; s < SLOTS; s++)
      draw_slot(s);
    send_all();
    walk();

    repeat (10) @(negedge core_clk);
    if (!finished) begin
      finished = 1'b1;
      $display("%0d core cycles", cyc);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
