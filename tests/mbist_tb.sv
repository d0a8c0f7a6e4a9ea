// Memory BIST of the afg_port netlist on the macro models
`timescale 1ns/1ps

module mbist_tb;

  logic clock = 1'b0;
  logic port_rst = 1'b1;
  logic mbist_start = 1'b0;
  logic init_done;
  logic mbist_done;
  logic mbist_fail;

  afg_port dut (
    .core_clk    (clock),
    .port_rst    (port_rst),
    .desc_valid  (1'b0),
    .desc_data   (72'd0),
    .epoch_end   (1'b0),
    .exp_req     (1'b0),
    .exp_slot    (6'd0),
    .exp_field   (2'd0),
    .exp_valid   (),
    .exp_last    (),
    .exp_data    (),
    .init_done   (init_done),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // functional clock, 1.25 GHz
  always #0.4 clock = ~clock;

  initial begin
    `include "clock_pins.svh"
  end

  int cycle = 0;
  int errors = 0;
  bit checking = 0;

  always @(posedge clock) cycle++;

  always @(negedge clock)
    if (checking && ($isunknown(init_done) || $isunknown(mbist_done) || $isunknown(mbist_fail))) begin
      errors++;
      if (errors <= 10)
        $display("MBIST FAIL: init_done %b, mbist_done %b, mbist_fail %b at cycle %0d", init_done, mbist_done,
                 mbist_fail, cycle);
    end

  function automatic logic flag(bit done);
    return done ? mbist_done : init_done;
  endfunction

  int waited;

  task automatic wait_for(bit done, int limit, string name);
    waited = 0;
    while (flag(done) !== 1'b1 && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    if (flag(done) !== 1'b1) begin
      errors++;
      $display("MBIST FAIL: no %s within %0d cycles", name, limit);
    end else
      $display("%s at cycle %0d", name, cycle);
  endtask

  initial begin
    // partition reset as the sequencer gives it
    repeat (16) @(posedge clock);
    port_rst <= 1'b0;
    @(posedge clock);
    checking = 1;
    wait_for(0, 1000, "init_done");

    mbist_start <= 1'b1;
    wait_for(1, 40000, "mbist_done");
    repeat (4) @(posedge clock);
    if (mbist_done !== 1'b1) begin
      errors++;
      $display("MBIST FAIL: mbist_done fell while mbist_start is held");
    end
    if (mbist_fail !== 1'b0) begin
      errors++;
      $display("MBIST FAIL: mbist_fail = %b with mbist_done", mbist_fail);
    end

    // release: flags clear and the macros are cleared again
    mbist_start <= 1'b0;
    repeat (8) @(posedge clock);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      errors++;
      $display("MBIST FAIL: flags %b%b after mbist_start fell", mbist_done, mbist_fail);
    end
    wait_for(0, 1000, "init_done after the test");

    if (errors == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL: %0d failures", errors);
    $finish;
  end

endmodule
