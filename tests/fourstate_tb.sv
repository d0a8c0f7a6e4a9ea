// Four-state run of afg_top: every control output must be known once the resets are released
`timescale 1ns/1ps

module fourstate_tb;

  // Both resets at their minimum length by default. A reset length of 0 leaves that reset high throughout.
  int core_reset_ns = 16;
  int host_reset_ns = 16;
  int cycles = 6000;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  logic [7:0]   desc_valid = '0;
  logic [575:0] desc_data = '0;
  logic         cfg_tvalid = 1'b0;
  logic         cfg_tready;
  logic [63:0]  cfg_tdata = '0;
  logic [7:0]   cfg_tkeep = 8'hFF;
  logic         cfg_tlast = 1'b1;
  logic         sig_tvalid;
  logic         sig_tready = 1'b1;
  logic [63:0]  sig_tdata;
  logic [7:0]   sig_tkeep;
  logic         sig_tlast;
  logic         pwr_req = 1'b1;
  logic         pwr_ack;
  logic [35:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  afg_top dut (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .core_rst_n  (core_rst_n),
    .host_rst_n  (host_rst_n),
    .desc0_valid (desc_valid[0]), .desc0_data (desc_data[72*0 +: 72]),
    .desc1_valid (desc_valid[1]), .desc1_data (desc_data[72*1 +: 72]),
    .desc2_valid (desc_valid[2]), .desc2_data (desc_data[72*2 +: 72]),
    .desc3_valid (desc_valid[3]), .desc3_data (desc_data[72*3 +: 72]),
    .desc4_valid (desc_valid[4]), .desc4_data (desc_data[72*4 +: 72]),
    .desc5_valid (desc_valid[5]), .desc5_data (desc_data[72*5 +: 72]),
    .desc6_valid (desc_valid[6]), .desc6_data (desc_data[72*6 +: 72]),
    .desc7_valid (desc_valid[7]), .desc7_data (desc_data[72*7 +: 72]),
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  always #0.4 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #1.0 host_clk = ~host_clk;
  end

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
