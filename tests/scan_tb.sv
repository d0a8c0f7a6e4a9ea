// Scan shift through the four chains of the afg_port netlist
`timescale 1ns/1ps

module scan_tb;

  `include "scan_flops.svh"

  localparam int CHAINS = 4;

  logic       clock = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  afg_port dut (
    .core_clk    (clock),
    .port_rst    (1'b0),
    .desc_valid  (1'b0),
    .desc_data   (72'd0),
    .epoch_end   (1'b0),
    .exp_req     (1'b0),
    .exp_slot    (6'd0),
    .exp_field   (2'd0),
    .exp_valid   (),
    .exp_last    (),
    .exp_data    (),
    .init_done   (),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  initial begin
    `include "clock_pins.svh"
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("SCAN FAIL: %s", message);
  endfunction

  // scan_in changes and scan_out is sampled at the falling edge
  task automatic shift(logic [3:0] value, output logic [3:0] observed);
    @(negedge clock);
    observed = scan_out;
    scan_in = value;
    @(posedge clock);
  endtask

  int length [CHAINS];
  logic [3:0] flushed;
  logic [3:0] observed;
  bit done [CHAINS];
  int total = 0;
  int longest = 0;
  int wrong;
  int pattern_length;
  logic [3:0] pattern [];
  logic [3:0] seen [];
  logic [3:0] sent;
  logic [3:0] arrived;

  initial begin
    // zeros through every flop: the chains then alternate, so each output shows its chain's parity
    repeat (SCAN_FLOPS + 2) shift(4'b0000, observed);
    shift(4'b1111, flushed);
    $display("after the flush of zeros scan_out = %b", flushed);
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(flushed[chain]))
        fail($sformatf("chain %0d: scan_out unknown after %0d shifts of zeros", chain, SCAN_FLOPS + 2));

    // ones: the output turns after as many shifts as the chain has flops
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      done[chain] = 0;
    end
    for (int cycle = 1; cycle <= SCAN_FLOPS + 2 && !(done[0] && done[1] && done[2] && done[3]); cycle++) begin
      shift(4'b1111, observed);
      for (int chain = 0; chain < CHAINS; chain++)
        if (!done[chain]) begin
          if (observed[chain] !== flushed[chain]) begin
            done[chain] = 1;
            length[chain] = cycle;
            if ($isunknown(observed[chain]))
              fail($sformatf("chain %0d: scan_out unknown while ones shift in", chain));
          end
        end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) begin
        fail($sformatf("chain %0d: ones never reach scan_out", chain));
        continue;
      end
      $display("chain %0d: %0d flops", chain, length[chain]);
      if (flushed[chain] !== 1'(length[chain] % 2))
        fail($sformatf("chain %0d: %0d inverting flops flushed with zeros show %b", chain, length[chain],
                       flushed[chain]));
      total += length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (total != SCAN_FLOPS)
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS));

    // a random pattern arrives after each chain's length, inverted by its parity
    pattern_length = 2 * longest + 64;
    pattern = new[pattern_length];
    seen = new[pattern_length + longest];
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      if (cycle < pattern_length)
        pattern[cycle] = 4'($urandom);
      shift(cycle < pattern_length ? pattern[cycle] : 4'b0000, seen[cycle]);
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
      $display("chain %0d: %0d of %0d pattern bits wrong", chain, wrong, pattern_length);
      if (wrong)
        fail($sformatf("chain %0d: %0d pattern bits wrong", chain, wrong));
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d failures", errors);
    $finish;
  end

endmodule
