// Port partition of the attack fingerprint generator. The intake queues descriptors and issues one per two-cycle
// macro slot to the four field engines, which count them in per-slot histograms and top-k tables. The export unit
// walks the slots at every epoch end and answers the top's requests, and the memory test unit clears the macros
// after reset and runs the March test. The export unit is reset by port_rst alone: while init_done is low it keeps
// its walk, a remembered epoch end and a pending request, and starts no burst, so an epoch end or a request that
// arrives during a memory test or the clear after it is served once init_done rises.

module afg_port #(
    parameter TOPK_DEPTH = 7
) (
    input         core_clk,
    input         port_rst,

    input         desc_valid,
    input  [71:0] desc_data,

    input         epoch_end,
    input         exp_req,
    input  [5:0]  exp_slot,
    input  [1:0]  exp_field,
    output        exp_valid,
    output        exp_last,
    output [63:0] exp_data,

    output        init_done,
    input         mbist_start,
    output        mbist_done,
    output        mbist_fail,

    input         scan_en,
    input         test_mode,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    // Chains are stitched after synthesis.
    assign scan_out = 4'd0;

    // Macro slot phase: reads in even cycles, writes in odd cycles
    reg phase;
    always @(posedge core_clk) begin
        if (port_rst)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // Intake

    wire        claim;
    wire [3:0]  fifo_count;
    wire        issue_valid;
    wire        issue_ports;
    wire [5:0]  issue_slot;
    wire [15:0] issue_length;
    wire [15:0] issue_source;
    wire [15:0] issue_destination;
    wire [15:0] issue_ttl_flags;
    wire [4:0]  issue_length_bin;
    wire [4:0]  issue_source_bin;
    wire [4:0]  issue_destination_bin;
    wire [4:0]  issue_ttl_flags_bin;

    afg_intake u_intake (
        .clk                   (core_clk),
        .rst                   (port_rst),
        .phase                 (phase),
        .accept                (init_done),
        .claim                 (claim),
        .desc_valid            (desc_valid),
        .desc_data             (desc_data),
        .issue_valid           (issue_valid),
        .issue_ports           (issue_ports),
        .issue_slot            (issue_slot),
        .issue_length          (issue_length),
        .issue_source          (issue_source),
        .issue_destination     (issue_destination),
        .issue_ttl_flags       (issue_ttl_flags),
        .issue_length_bin      (issue_length_bin),
        .issue_source_bin      (issue_source_bin),
        .issue_destination_bin (issue_destination_bin),
        .issue_ttl_flags_bin   (issue_ttl_flags_bin),
        .fifo_count            (fifo_count)
    );

    // Macro control from the export walk once initialised, else from the memory test

    wire       export_hist_ce;
    wire       export_hist_we;
    wire [7:0] export_hist_addr;
    wire       export_topk_ce;
    wire       export_topk_we;
    wire [5:0] export_topk_addr;

    wire       test_hist_ce;
    wire       test_hist_we;
    wire       test_topk_ce;
    wire       test_topk_we;
    wire [7:0] test_addr;
    wire       test_fill;

    wire       ctl_hist_ce = init_done ? export_hist_ce : test_hist_ce;
    wire       ctl_hist_we = init_done ? export_hist_we : test_hist_we;
    wire [7:0] ctl_hist_addr = init_done ? export_hist_addr : test_addr;
    wire       ctl_topk_ce = init_done ? export_topk_ce : test_topk_ce;
    wire       ctl_topk_we = init_done ? export_topk_we : test_topk_we;
    wire [5:0] ctl_topk_addr = init_done ? export_topk_addr : test_addr[5:0];
    wire       ctl_fill = ~init_done & test_fill;

    // Field engines

    wire [127:0] length_hist;
    wire [255:0] length_topk;
    wire [255:0] source_topk;
    wire [255:0] destination_topk;
    wire [255:0] ttl_flags_topk;
    wire [3:0]   hist_any_one;
    wire [3:0]   hist_all_one;
    wire [3:0]   topk_any_one;
    wire [3:0]   topk_all_one;

    afg_engine #(
        .TOPK_DEPTH (TOPK_DEPTH)
    ) u_engine_length (
        .clk           (core_clk),
        .rst           (port_rst),
        .phase         (phase),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .issue_valid   (issue_valid),
        .issue_slot    (issue_slot),
        .issue_value   (issue_length),
        .issue_bin     (issue_length_bin),
        .ctl_hist_ce   (ctl_hist_ce),
        .ctl_hist_we   (ctl_hist_we),
        .ctl_hist_addr (ctl_hist_addr),
        .ctl_topk_ce   (ctl_topk_ce),
        .ctl_topk_we   (ctl_topk_we),
        .ctl_topk_addr (ctl_topk_addr),
        .ctl_fill      (ctl_fill),
        .hist_rdata    (length_hist),
        .topk_rdata    (length_topk),
        .hist_any_one  (hist_any_one[0]),
        .hist_all_one  (hist_all_one[0]),
        .topk_any_one  (topk_any_one[0]),
        .topk_all_one  (topk_all_one[0])
    );

    afg_engine #(
        .TOPK_DEPTH (TOPK_DEPTH)
    ) u_engine_srcport (
        .clk           (core_clk),
        .rst           (port_rst),
        .phase         (phase),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .issue_valid   (issue_ports),
        .issue_slot    (issue_slot),
        .issue_value   (issue_source),
        .issue_bin     (issue_source_bin),
        .ctl_hist_ce   (ctl_hist_ce),
        .ctl_hist_we   (ctl_hist_we),
        .ctl_hist_addr (ctl_hist_addr),
        .ctl_topk_ce   (ctl_topk_ce),
        .ctl_topk_we   (ctl_topk_we),
        .ctl_topk_addr (ctl_topk_addr),
        .ctl_fill      (ctl_fill),
        .hist_rdata    (),
        .topk_rdata    (source_topk),
        .hist_any_one  (hist_any_one[1]),
        .hist_all_one  (hist_all_one[1]),
        .topk_any_one  (topk_any_one[1]),
        .topk_all_one  (topk_all_one[1])
    );

    afg_engine #(
        .TOPK_DEPTH (TOPK_DEPTH)
    ) u_engine_dstport (
        .clk           (core_clk),
        .rst           (port_rst),
        .phase         (phase),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .issue_valid   (issue_ports),
        .issue_slot    (issue_slot),
        .issue_value   (issue_destination),
        .issue_bin     (issue_destination_bin),
        .ctl_hist_ce   (ctl_hist_ce),
        .ctl_hist_we   (ctl_hist_we),
        .ctl_hist_addr (ctl_hist_addr),
        .ctl_topk_ce   (ctl_topk_ce),
        .ctl_topk_we   (ctl_topk_we),
        .ctl_topk_addr (ctl_topk_addr),
        .ctl_fill      (ctl_fill),
        .hist_rdata    (),
        .topk_rdata    (destination_topk),
        .hist_any_one  (hist_any_one[2]),
        .hist_all_one  (hist_all_one[2]),
        .topk_any_one  (topk_any_one[2]),
        .topk_all_one  (topk_all_one[2])
    );

    afg_engine #(
        .TOPK_DEPTH (TOPK_DEPTH)
    ) u_engine_ttl (
        .clk           (core_clk),
        .rst           (port_rst),
        .phase         (phase),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .issue_valid   (issue_valid),
        .issue_slot    (issue_slot),
        .issue_value   (issue_ttl_flags),
        .issue_bin     (issue_ttl_flags_bin),
        .ctl_hist_ce   (ctl_hist_ce),
        .ctl_hist_we   (ctl_hist_we),
        .ctl_hist_addr (ctl_hist_addr),
        .ctl_topk_ce   (ctl_topk_ce),
        .ctl_topk_we   (ctl_topk_we),
        .ctl_topk_addr (ctl_topk_addr),
        .ctl_fill      (ctl_fill),
        .hist_rdata    (),
        .topk_rdata    (ttl_flags_topk),
        .hist_any_one  (hist_any_one[3]),
        .hist_all_one  (hist_all_one[3]),
        .topk_any_one  (topk_any_one[3]),
        .topk_all_one  (topk_all_one[3])
    );

    // Export

    afg_export #(
        .TOPK_DEPTH (TOPK_DEPTH)
    ) u_export (
        .clk              (core_clk),
        .rst              (port_rst),
        .run              (init_done),
        .phase            (phase),
        .epoch_end        (epoch_end),
        .exp_req          (exp_req),
        .exp_slot         (exp_slot),
        .exp_field        (exp_field),
        .exp_valid        (exp_valid),
        .exp_last         (exp_last),
        .exp_data         (exp_data),
        .fifo_count       (fifo_count),
        .claim            (claim),
        .ctl_hist_ce      (export_hist_ce),
        .ctl_hist_we      (export_hist_we),
        .ctl_hist_addr    (export_hist_addr),
        .ctl_topk_ce      (export_topk_ce),
        .ctl_topk_we      (export_topk_we),
        .ctl_topk_addr    (export_topk_addr),
        .length_rdata     (length_hist),
        .length_topk      (length_topk),
        .source_topk      (source_topk),
        .destination_topk (destination_topk),
        .ttl_flags_topk   (ttl_flags_topk)
    );

    // Memory clear and test. A test waits for the export's burst in progress, so that the burst's record is read
    // whole before the test takes the macros.

    afg_mbist u_mbist (
        .clk          (core_clk),
        .rst          (port_rst),
        .mbist_start  (mbist_start),
        .hold         (claim),
        .hist_any_one (hist_any_one),
        .hist_all_one (hist_all_one),
        .topk_any_one (topk_any_one),
        .topk_all_one (topk_all_one),
        .init_done    (init_done),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .ctl_hist_ce  (test_hist_ce),
        .ctl_hist_we  (test_hist_we),
        .ctl_topk_ce  (test_topk_ce),
        .ctl_topk_we  (test_topk_we),
        .ctl_addr     (test_addr),
        .ctl_fill     (test_fill)
    );

endmodule
