// Scan shift through the 36 chains of the afg_top netlist with its eight afg_port partitions
`timescale 1ns/1ps

module scan_top_tb;

  `include "scan_flops.svh"

  localparam int CHAINS = 36;
  localparam int SCAN_FLOPS = TOP_FLOPS + PORTS * PORT_FLOPS;
  localparam int LONGEST_BOUND = (TOP_FLOPS > PORT_FLOPS ? TOP_FLOPS : PORT_FLOPS) + 2;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // Test mode opens the clamps and forces the partition clock gates on, and is used only with VDD_SW on, so
  // the power request stands high and both resets are released.
  afg_top dut (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .core_rst_n  (1'b1),
    .host_rst_n  (1'b1),
    .desc0_valid (1'b0), .desc0_data (72'd0),
    .desc1_valid (1'b0), .desc1_data (72'd0),
    .desc2_valid (1'b0), .desc2_data (72'd0),
    .desc3_valid (1'b0), .desc3_data (72'd0),
    .desc4_valid (1'b0), .desc4_data (72'd0),
    .desc5_valid (1'b0), .desc5_data (72'd0),
    .desc6_valid (1'b0), .desc6_data (72'd0),
    .desc7_valid (1'b0), .desc7_data (72'd0),
    .cfg_tvalid  (1'b0),
    .cfg_tready  (),
    .cfg_tdata   (64'd0),
    .cfg_tkeep   (8'hFF),
    .cfg_tlast   (1'b1),
    .sig_tvalid  (),
    .sig_tready  (1'b1),
    .sig_tdata   (),
    .sig_tkeep   (),
    .sig_tlast   (),
    .pwr_req     (1'b1),
    .pwr_ack     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  ()
  );

  // Both shift clocks run at 100 MHz. The host clock lags by a quarter period, so a chain link from a
  // core flop into a host flop would lose a bit and show in the flop count.
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 host_clk = ~host_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("SCAN FAIL: %s", message);
  endfunction

  // scan_in changes and scan_out is sampled at the falling edge of the later clock
  task automatic shift(logic [35:0] value, output logic [35:0] observed);
    @(negedge host_clk);
    observed = scan_out;
    scan_in = value;
  endtask

  function automatic string chain_name(int chain);
    if (chain < 32)
      return $sformatf("chain %0d (u_port%0d scan_out[%0d])", chain, chain / 4, chain % 4);
    return $sformatf("chain %0d (top %s)", chain, chain == 35 ? "host_clk" : "core_clk");
  endfunction

  int length [CHAINS];
  bit done [CHAINS];
  int finished;
  int total = 0;
  int longest = 0;
  int wrong;
  int pattern_length;
  logic [35:0] flushed;
  logic [35:0] observed;
  logic [35:0] pattern [];
  logic [35:0] seen [];
  logic [35:0] sent;
  logic [35:0] arrived;

  initial begin
    $display("%0d top scan flops, %0d partitions of %0d", TOP_FLOPS, PORTS, PORT_FLOPS);

    // zeros through every flop: the chains then alternate, so each output shows its chain's parity
    repeat (LONGEST_BOUND) shift('0, observed);
    shift('1, flushed);
    $display("after the flush of zeros scan_out = %b", flushed);
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(flushed[chain]))
        fail($sformatf("%s: scan_out unknown after %0d shifts of zeros", chain_name(chain), LONGEST_BOUND));

    // ones: the output turns after as many shifts as the chain has flops
    finished = 0;
    for (int cycle = 1; cycle <= LONGEST_BOUND && finished < CHAINS; cycle++) begin
      shift('1, observed);
      for (int chain = 0; chain < CHAINS; chain++)
        if (!done[chain] && observed[chain] !== flushed[chain]) begin
          done[chain] = 1;
          length[chain] = cycle;
          finished++;
          if ($isunknown(observed[chain]))
            fail($sformatf("%s: scan_out unknown while ones shift in", chain_name(chain)));
        end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) begin
        fail($sformatf("%s: ones never reach scan_out", chain_name(chain)));
        continue;
      end
      $display("%s: %0d flops", chain_name(chain), length[chain]);
      if (flushed[chain] !== 1'(length[chain] % 2))
        fail($sformatf("%s: %0d inverting flops flushed with zeros show %b", chain_name(chain), length[chain],
                       flushed[chain]));
      total += length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (total != SCAN_FLOPS)
      fail($sformatf("chains hold %0d flops, the netlists have %0d scan flops", total, SCAN_FLOPS));

    // a random pattern arrives after each chain's length, inverted by its parity
    pattern_length = 2 * longest + 64;
    pattern = new[pattern_length];
    seen = new[pattern_length + longest];
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      if (cycle < pattern_length)
        pattern[cycle] = 36'({$urandom, $urandom});
      shift(cycle < pattern_length ? pattern[cycle] : '0, seen[cycle]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      if (!done[chain])
        continue;
      for (int cycle = 0; cycle < pattern_length; cycle++) begin
        sent = pattern[cycle];
        arrived = seen[cycle + length[chain]];
        if (arrived[chain] !== (sent[chain] ^ 1'(length[chain] % 2)))
          wrong++;
      end
      if (wrong)
        fail($sformatf("%s: %0d of %0d pattern bits wrong", chain_name(chain), wrong, pattern_length));
    end
    $display("%0d pattern bits through every chain", pattern_length);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d failures", errors);
    $finish;
  end

endmodule
