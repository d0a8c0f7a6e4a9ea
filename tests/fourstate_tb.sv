// Four-state run of afg_top: every control output must be known once the resets are released
`timescale 1ns/1ps

module fourstate_tb;

  // Both resets at their minimum length by default. A reset length of 0 leaves that reset high throughout.
  int core_reset_ns = 16;
  int host_reset_ns = 16;
  int cycles = 6000;

  `include "afg_top_harness.svh"

  // resets
  logic released = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_ns=%d", core_reset_ns));
    void'($value$plusargs("host_reset_ns=%d", host_reset_ns));
    void'($value$plusargs("cycles=%d", cycles));
    $display("resets: core_rst_n %0d ns, host_rst_n %0d ns, then %0d core cycles", core_reset_ns,
             host_reset_ns, cycles);
    fork
      if (core_reset_ns > 0) begin
        core_rst_n = 1'b0;
        #(core_reset_ns) core_rst_n = 1'b1;
      end
      if (host_reset_ns > 0) begin
        host_rst_n = 1'b0;
        #(host_reset_ns) host_rst_n = 1'b1;
      end
    join
    #1 released = 1'b1;
  end

  // checks
  int errors = 0;
  int core_cycles = 0;
  int records = 0;
  longint ack_cycle = -1;

  task automatic report(string name, string value);
    errors++;
    if (errors <= 20)
      $display("FOURSTATE FAIL: %s = %s at %0t ps (core cycle %0d)", name, value, $time, core_cycles);
  endtask

  always @(negedge core_clk) if (released) begin
    core_cycles++;
    if ($isunknown(pwr_ack)) report("pwr_ack", $sformatf("%h", pwr_ack));
    if ($isunknown(mbist_done)) report("mbist_done", $sformatf("%h", mbist_done));
    if ($isunknown(mbist_fail)) report("mbist_fail", $sformatf("%h", mbist_fail));
    if (pwr_ack === 1'b1 && ack_cycle < 0) begin
      ack_cycle = core_cycles;
      $display("pwr_ack high at core cycle %0d", core_cycles);
    end
  end

  always @(negedge host_clk) if (released) begin
    if ($isunknown(cfg_tready)) report("cfg_tready", $sformatf("%h", cfg_tready));
    if ($isunknown(sig_tvalid)) report("sig_tvalid", $sformatf("%h", sig_tvalid));
    if ($isunknown(sig_tlast)) report("sig_tlast", $sformatf("%h", sig_tlast));
    if (sig_tvalid === 1'b1) begin
      if ($isunknown(sig_tdata)) report("sig_tdata", $sformatf("%h", sig_tdata));
      if ($isunknown(sig_tkeep)) report("sig_tkeep", $sformatf("%h", sig_tkeep));
    end
  end

  always @(posedge host_clk)
    if (sig_tvalid === 1'b1 && sig_tready && sig_tlast === 1'b1)
      records++;

  // configuration: shortest epoch, and a low limit on every field of profile 0
  task automatic send(logic [63:0] beat);
    @(posedge host_clk);
    cfg_tdata <= beat;
    cfg_tvalid <= 1'b1;
    do @(posedge host_clk); while (cfg_tready !== 1'b1);
    cfg_tvalid <= 1'b0;
  endtask

  initial begin
    wait (pwr_ack === 1'b1);
    send({8'h03, 8'd0, 16'd0, 32'd16384});
    for (int field = 0; field < 4; field++)
      send({8'h01, 6'd0, field[1:0], 16'd0, 32'd32});
  end

  // descriptors on every port, one in three cycles, few values so the tables fill
  int count = 0;

  initial begin
    wait (pwr_ack === 1'b1);
    forever begin
      @(posedge core_clk);
      desc_valid <= '0;
      if (count % 3 == 0)
        for (int port = 0; port < 8; port++) begin
          desc_valid[port] <= 1'b1;
          desc_data[72*port +: 72] <= {2'b11, 6'($urandom_range(3)), 8'h12, 8'($urandom_range(70, 60)),
                                       16'($urandom_range(90, 80)), 16'($urandom_range(1030, 1024)),
                                       16'($urandom_range(1500, 60))};
        end
      count++;
    end
  end

  // end of run
  initial begin
    wait (released);
    wait (core_cycles >= cycles);
    if (ack_cycle < 0) begin
      errors++;
      $display("FOURSTATE FAIL: pwr_ack never rose");
    end
    $display("%0d core cycles checked, %0d records on sig_t*", core_cycles, records);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
