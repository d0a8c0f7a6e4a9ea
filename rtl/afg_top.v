// Top level of the attack fingerprint generator. The eight port partitions sit on
// the switched rail, so everything they drive passes a clamp and a register
// stage above the partition before it reaches the always-on logic, and every
// request towards them is registered above the partition too. The merge and the
// share test turn the partitions' export records into signatures, which cross to
// the host clock through an asynchronous FIFO; configuration comes the other way.
module afg_top (
    input          core_clk,
    input          host_clk,
    input          core_rst_n,
    input          host_rst_n,

    input          desc0_valid,
    input  [71:0]  desc0_data,
    input          desc1_valid,
    input  [71:0]  desc1_data,
    input          desc2_valid,
    input  [71:0]  desc2_data,
    input          desc3_valid,
    input  [71:0]  desc3_data,
    input          desc4_valid,
    input  [71:0]  desc4_data,
    input          desc5_valid,
    input  [71:0]  desc5_data,
    input          desc6_valid,
    input  [71:0]  desc6_data,
    input          desc7_valid,
    input  [71:0]  desc7_data,

    input          cfg_tvalid,
    output         cfg_tready,
    input  [63:0]  cfg_tdata,
    input  [7:0]   cfg_tkeep,
    input          cfg_tlast,

    output         sig_tvalid,
    input          sig_tready,
    output [63:0]  sig_tdata,
    output [7:0]   sig_tkeep,
    output         sig_tlast,

    input          pwr_req,
    output         pwr_ack,

    input          scan_en,
    input          test_mode,
    input  [35:0]  scan_in,
    output [35:0]  scan_out,
    input          mbist_start,
    output reg     mbist_done,
    output reg     mbist_fail
);

    // Must match the TOPK_DEPTH of afg_port, which is never overridden here.
    localparam TOPK_DEPTH = 7;
    localparam ENTRIES = 8 * TOPK_DEPTH;

    // Record width of the signature FIFO: kind, epoch, 24-bit head, 64-bit tail
    localparam RECORD = 105;

    // Resets. Each raw reset reaches only synchronizers. The host side also
    // synchronizes core_rst_n directly, so it stops reading the signature FIFO
    // before the core side can clear its write pointer.
    wire core_rst_n_sync;
    wire host_rst_n_sync;
    wire core_rst_n_host;
    wire host_reset_core;
    wire core_link_host;

    reg  core_reset;
    reg  core_link_reset;
    reg  host_reset;
    reg  core_link_host_q;

    afg_sync u_core_rst_sync (
        .clk(core_clk),
        .d(core_rst_n),
        .q(core_rst_n_sync)
    );

    afg_sync u_host_rst_sync (
        .clk(host_clk),
        .d(host_rst_n),
        .q(host_rst_n_sync)
    );

    afg_sync u_core_rst_to_host (
        .clk(host_clk),
        .d(core_rst_n),
        .q(core_rst_n_host)
    );

    afg_sync u_host_rst_to_core (
        .clk(core_clk),
        .d(host_reset),
        .q(host_reset_core)
    );

    afg_sync u_core_link_to_host (
        .clk(host_clk),
        .d(core_link_reset),
        .q(core_link_host)
    );

    always @(posedge core_clk) begin
        core_reset <= ~core_rst_n_sync;
        core_link_reset <= ~core_rst_n_sync | host_reset_core;
    end

    always @(posedge host_clk) begin
        host_reset <= ~host_rst_n_sync;
        core_link_host_q <= core_link_host;
    end

    // Either reset empties both FIFOs. The host side leaves reset only after
    // the core side has, and a core-side FIFO in reset drops signatures.
    wire core_fifo_reset = core_reset | host_reset_core;
    wire host_link_reset = host_reset | ~core_rst_n_host | core_link_host_q;

    // Power sequencer
    wire [7:0] clock_enable;
    wire       clock_test;
    wire [7:0] port_rst;
    wire [7:0] iso_n;
    wire       merge_stop;
    wire       merge_idle;
    wire [7:0] slice_init_done;

    afg_pwr_seq u_pwr_seq (
        .clk(core_clk),
        .reset(core_reset),
        .test_mode(test_mode),
        .pwr_req(pwr_req),
        .pwr_ack(pwr_ack),
        .merge_idle(merge_idle),
        .merge_stop(merge_stop),
        .init_done(slice_init_done),
        .clock_enable(clock_enable),
        .clock_test(clock_test),
        .port_rst(port_rst),
        .iso_n(iso_n)
    );

    // Partition clock gates
    wire [7:0] port_clk;

    afg_icg u_icg0 (
        .clk(core_clk),
        .enable(clock_enable[0]),
        .test_enable(clock_test),
        .gated_clk(port_clk[0])
    );

    afg_icg u_icg1 (
        .clk(core_clk),
        .enable(clock_enable[1]),
        .test_enable(clock_test),
        .gated_clk(port_clk[1])
    );

    afg_icg u_icg2 (
        .clk(core_clk),
        .enable(clock_enable[2]),
        .test_enable(clock_test),
        .gated_clk(port_clk[2])
    );

    afg_icg u_icg3 (
        .clk(core_clk),
        .enable(clock_enable[3]),
        .test_enable(clock_test),
        .gated_clk(port_clk[3])
    );

    afg_icg u_icg4 (
        .clk(core_clk),
        .enable(clock_enable[4]),
        .test_enable(clock_test),
        .gated_clk(port_clk[4])
    );

    afg_icg u_icg5 (
        .clk(core_clk),
        .enable(clock_enable[5]),
        .test_enable(clock_test),
        .gated_clk(port_clk[5])
    );

    afg_icg u_icg6 (
        .clk(core_clk),
        .enable(clock_enable[6]),
        .test_enable(clock_test),
        .gated_clk(port_clk[6])
    );

    afg_icg u_icg7 (
        .clk(core_clk),
        .enable(clock_enable[7]),
        .test_enable(clock_test),
        .gated_clk(port_clk[7])
    );


    // Partitions. Output bits per port: exp_data[63:0], exp_valid, exp_last,
    // init_done, mbist_done, mbist_fail, scan_out[3:0].
    localparam OUT = 73;

    wire [8*OUT-1:0] port_out;
    wire [8*OUT-1:0] clamped;
    wire [7:0]       slice_epoch_end;
    wire [7:0]       slice_request;
    wire [47:0]      slice_slot;
    wire [15:0]      slice_field;
    wire [7:0]       slice_mbist_start;

    afg_port u_port0 (
        .core_clk(port_clk[0]),
        .port_rst(port_rst[0]),
        .desc_valid(desc0_valid),
        .desc_data(desc0_data),
        .epoch_end(slice_epoch_end[0]),
        .exp_req(slice_request[0]),
        .exp_slot(slice_slot[6*0 +: 6]),
        .exp_field(slice_field[2*0 +: 2]),
        .exp_valid(port_out[OUT*0 + 64]),
        .exp_last(port_out[OUT*0 + 65]),
        .exp_data(port_out[OUT*0 +: 64]),
        .init_done(port_out[OUT*0 + 66]),
        .mbist_start(slice_mbist_start[0]),
        .mbist_done(port_out[OUT*0 + 67]),
        .mbist_fail(port_out[OUT*0 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*0 +: 4]),
        .scan_out(port_out[OUT*0 + 69 +: 4])
    );

    afg_port u_port1 (
        .core_clk(port_clk[1]),
        .port_rst(port_rst[1]),
        .desc_valid(desc1_valid),
        .desc_data(desc1_data),
        .epoch_end(slice_epoch_end[1]),
        .exp_req(slice_request[1]),
        .exp_slot(slice_slot[6*1 +: 6]),
        .exp_field(slice_field[2*1 +: 2]),
        .exp_valid(port_out[OUT*1 + 64]),
        .exp_last(port_out[OUT*1 + 65]),
        .exp_data(port_out[OUT*1 +: 64]),
        .init_done(port_out[OUT*1 + 66]),
        .mbist_start(slice_mbist_start[1]),
        .mbist_done(port_out[OUT*1 + 67]),
        .mbist_fail(port_out[OUT*1 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*1 +: 4]),
        .scan_out(port_out[OUT*1 + 69 +: 4])
    );

    afg_port u_port2 (
        .core_clk(port_clk[2]),
        .port_rst(port_rst[2]),
        .desc_valid(desc2_valid),
        .desc_data(desc2_data),
        .epoch_end(slice_epoch_end[2]),
        .exp_req(slice_request[2]),
        .exp_slot(slice_slot[6*2 +: 6]),
        .exp_field(slice_field[2*2 +: 2]),
        .exp_valid(port_out[OUT*2 + 64]),
        .exp_last(port_out[OUT*2 + 65]),
        .exp_data(port_out[OUT*2 +: 64]),
        .init_done(port_out[OUT*2 + 66]),
        .mbist_start(slice_mbist_start[2]),
        .mbist_done(port_out[OUT*2 + 67]),
        .mbist_fail(port_out[OUT*2 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*2 +: 4]),
        .scan_out(port_out[OUT*2 + 69 +: 4])
    );

    afg_port u_port3 (
        .core_clk(port_clk[3]),
        .port_rst(port_rst[3]),
        .desc_valid(desc3_valid),
        .desc_data(desc3_data),
        .epoch_end(slice_epoch_end[3]),
        .exp_req(slice_request[3]),
        .exp_slot(slice_slot[6*3 +: 6]),
        .exp_field(slice_field[2*3 +: 2]),
        .exp_valid(port_out[OUT*3 + 64]),
        .exp_last(port_out[OUT*3 + 65]),
        .exp_data(port_out[OUT*3 +: 64]),
        .init_done(port_out[OUT*3 + 66]),
        .mbist_start(slice_mbist_start[3]),
        .mbist_done(port_out[OUT*3 + 67]),
        .mbist_fail(port_out[OUT*3 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*3 +: 4]),
        .scan_out(port_out[OUT*3 + 69 +: 4])
    );

    afg_port u_port4 (
        .core_clk(port_clk[4]),
        .port_rst(port_rst[4]),
        .desc_valid(desc4_valid),
        .desc_data(desc4_data),
        .epoch_end(slice_epoch_end[4]),
        .exp_req(slice_request[4]),
        .exp_slot(slice_slot[6*4 +: 6]),
        .exp_field(slice_field[2*4 +: 2]),
        .exp_valid(port_out[OUT*4 + 64]),
        .exp_last(port_out[OUT*4 + 65]),
        .exp_data(port_out[OUT*4 +: 64]),
        .init_done(port_out[OUT*4 + 66]),
        .mbist_start(slice_mbist_start[4]),
        .mbist_done(port_out[OUT*4 + 67]),
        .mbist_fail(port_out[OUT*4 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*4 +: 4]),
        .scan_out(port_out[OUT*4 + 69 +: 4])
    );

    afg_port u_port5 (
        .core_clk(port_clk[5]),
        .port_rst(port_rst[5]),
        .desc_valid(desc5_valid),
        .desc_data(desc5_data),
        .epoch_end(slice_epoch_end[5]),
        .exp_req(slice_request[5]),
        .exp_slot(slice_slot[6*5 +: 6]),
        .exp_field(slice_field[2*5 +: 2]),
        .exp_valid(port_out[OUT*5 + 64]),
        .exp_last(port_out[OUT*5 + 65]),
        .exp_data(port_out[OUT*5 +: 64]),
        .init_done(port_out[OUT*5 + 66]),
        .mbist_start(slice_mbist_start[5]),
        .mbist_done(port_out[OUT*5 + 67]),
        .mbist_fail(port_out[OUT*5 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*5 +: 4]),
        .scan_out(port_out[OUT*5 + 69 +: 4])
    );

    afg_port u_port6 (
        .core_clk(port_clk[6]),
        .port_rst(port_rst[6]),
        .desc_valid(desc6_valid),
        .desc_data(desc6_data),
        .epoch_end(slice_epoch_end[6]),
        .exp_req(slice_request[6]),
        .exp_slot(slice_slot[6*6 +: 6]),
        .exp_field(slice_field[2*6 +: 2]),
        .exp_valid(port_out[OUT*6 + 64]),
        .exp_last(port_out[OUT*6 + 65]),
        .exp_data(port_out[OUT*6 +: 64]),
        .init_done(port_out[OUT*6 + 66]),
        .mbist_start(slice_mbist_start[6]),
        .mbist_done(port_out[OUT*6 + 67]),
        .mbist_fail(port_out[OUT*6 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*6 +: 4]),
        .scan_out(port_out[OUT*6 + 69 +: 4])
    );

    afg_port u_port7 (
        .core_clk(port_clk[7]),
        .port_rst(port_rst[7]),
        .desc_valid(desc7_valid),
        .desc_data(desc7_data),
        .epoch_end(slice_epoch_end[7]),
        .exp_req(slice_request[7]),
        .exp_slot(slice_slot[6*7 +: 6]),
        .exp_field(slice_field[2*7 +: 2]),
        .exp_valid(port_out[OUT*7 + 64]),
        .exp_last(port_out[OUT*7 + 65]),
        .exp_data(port_out[OUT*7 +: 64]),
        .init_done(port_out[OUT*7 + 66]),
        .mbist_start(slice_mbist_start[7]),
        .mbist_done(port_out[OUT*7 + 67]),
        .mbist_fail(port_out[OUT*7 + 68]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4*7 +: 4]),
        .scan_out(port_out[OUT*7 + 69 +: 4])
    );


    // Clamps
    afg_clamp #(.WIDTH(OUT)) u_clamp0 (
        .enable(iso_n[0]),
        .in(port_out[OUT*0 +: OUT]),
        .out(clamped[OUT*0 +: OUT])
    );

    afg_clamp #(.WIDTH(OUT)) u_clamp1 (
        .enable(iso_n[1]),
        .in(port_out[OUT*1 +: OUT]),
        .out(clamped[OUT*1 +: OUT])
    );

    afg_clamp #(.WIDTH(OUT)) u_clamp2 (
        .enable(iso_n[2]),
        .in(port_out[OUT*2 +: OUT]),
        .out(clamped[OUT*2 +: OUT])
    );

    afg_clamp #(.WIDTH(OUT)) u_clamp3 (
        .enable(iso_n[3]),
        .in(port_out[OUT*3 +: OUT]),
        .out(clamped[OUT*3 +: OUT])
    );

    afg_clamp #(.WIDTH(OUT)) u_clamp4 (
        .enable(iso_n[4]),
        .in(port_out[OUT*4 +: OUT]),
        .out(clamped[OUT*4 +: OUT])
    );

    afg_clamp #(.WIDTH(OUT)) u_clamp5 (
        .enable(iso_n[5]),
        .in(port_out[OUT*5 +: OUT]),
        .out(clamped[OUT*5 +: OUT])
    );

    afg_clamp #(.WIDTH(OUT)) u_clamp6 (
        .enable(iso_n[6]),
        .in(port_out[OUT*6 +: OUT]),
        .out(clamped[OUT*6 +: OUT])
    );

    afg_clamp #(.WIDTH(OUT)) u_clamp7 (
        .enable(iso_n[7]),
        .in(port_out[OUT*7 +: OUT]),
        .out(clamped[OUT*7 +: OUT])
    );


    // Slices above the partitions
    wire        epoch_end;
    wire        merge_request;
    wire [5:0]  merge_slot;
    wire [1:0]  merge_field;
    wire [7:0]  response_valid;
    wire [7:0]  response_last;
    wire [511:0] response_data;
    wire [7:0]  slice_mbist_done;
    wire [7:0]  slice_mbist_fail;

    wire [7:0]  slice_waiting;
    wire [7:0]  slice_pass;

    // Request chain. The merge asks port 0, and each slice asks the next port
    // as soon as its own response begins. The next response then starts right
    // after this one ends, provided a partition answers exp_req no sooner than
    // 3 cycles later (afg_port answers in exactly 3 once its record is ready).
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_slice
            // Broadcast signals. Synthesis merges the eight copies into one register, which meets timing
            // today; per-partition copies would need kit flops, as in afg_pwr_seq.
            reg       epoch_end_q;
            reg       mbist_start_q;
            reg       chain_q;
            reg       request_q;
            reg       waiting_q;
            reg       valid_q;
            reg [5:0] slot_q;
            reg [1:0] field_q;

            wire trigger;

            if (i == 0) begin : g_first
                assign trigger = merge_request & chain_q;
            end else begin : g_next
                assign trigger = slice_pass[i-1] & chain_q;
            end

            always @(posedge core_clk) begin
                if (core_reset) begin
                    epoch_end_q <= 1'b0;
                    mbist_start_q <= 1'b0;
                    chain_q <= 1'b0;
                    request_q <= 1'b0;
                    waiting_q <= 1'b0;
                end else begin
                    epoch_end_q <= epoch_end;
                    mbist_start_q <= mbist_start;
                    chain_q <= ~merge_stop;
                    request_q <= trigger;

                    // Once the merge stops, a request to a partition whose init_done is low is dropped. Such a
                    // partition is in a memory test or the clear after it and may hold the request until then,
                    // and the power-down that follows resets it.
                    if (trigger)
                        waiting_q <= 1'b1;
                    else if (valid_q | (~chain_q & ~slice_init_done[i]))
                        waiting_q <= 1'b0;
                end
            end

            always @(posedge core_clk) begin
                if (trigger) begin
                    slot_q <= merge_slot;
                    field_q <= merge_field;
                end
            end

            assign slice_epoch_end[i] = epoch_end_q;
            assign slice_mbist_start[i] = mbist_start_q;
            assign slice_request[i] = request_q;
            assign slice_slot[6*i +: 6] = slot_q;
            assign slice_field[2*i +: 2] = field_q;
            assign slice_waiting[i] = waiting_q;
            assign slice_pass[i] = valid_q & waiting_q;

            reg        last_q;
            reg        init_done_q;
            reg        mbist_done_q;
            reg        mbist_fail_q;
            reg [63:0] data_q;

            always @(posedge core_clk) begin
                if (core_reset) begin
                    valid_q <= 1'b0;
                    last_q <= 1'b0;
                    init_done_q <= 1'b0;
                    mbist_done_q <= 1'b0;
                    mbist_fail_q <= 1'b0;
                end else begin
                    valid_q <= clamped[OUT*i + 64];
                    last_q <= clamped[OUT*i + 65];
                    init_done_q <= clamped[OUT*i + 66];
                    mbist_done_q <= clamped[OUT*i + 67];
                    mbist_fail_q <= clamped[OUT*i + 68];
                end
            end

            always @(posedge core_clk) begin
                data_q <= clamped[OUT*i +: 64];
            end

            assign response_valid[i] = valid_q;
            assign response_last[i] = last_q;
            assign response_data[64*i +: 64] = data_q;
            assign slice_init_done[i] = init_done_q;
            assign slice_mbist_done[i] = mbist_done_q;
            assign slice_mbist_fail[i] = mbist_fail_q;

            assign scan_out[4*i +: 4] = clamped[OUT*i + 69 +: 4];
        end
    endgenerate

    // Top chains are stitched after synthesis.
    assign scan_out[35:32] = 4'd0;

    // Memory BIST flags
    always @(posedge core_clk) begin
        if (core_reset) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            mbist_done <= &slice_mbist_done;
            mbist_fail <= |slice_mbist_fail;
        end
    end

    // Configuration path
    wire        rx_write;
    wire [24:0] rx_data;
    wire        cfg_full;
    wire [2:0]  cfg_used;
    wire        cfg_read;
    wire [24:0] cfg_data;
    wire        cfg_empty;

    afg_host_rx #(.DEPTH_LOG2(2)) u_host_rx (
        .clk(host_clk),
        .reset(host_link_reset),
        .cfg_tvalid(cfg_tvalid),
        .cfg_tready(cfg_tready),
        .cfg_tdata(cfg_tdata),
        .cfg_tkeep(cfg_tkeep),
        .cfg_tlast(cfg_tlast),
        .fifo_write(rx_write),
        .fifo_data(rx_data),
        .fifo_used(cfg_used)
    );

    afg_cdc_fifo #(.WIDTH(25), .DEPTH_LOG2(2)) u_cfg_fifo (
        .wr_clk(host_clk),
        .wr_reset(host_link_reset),
        .wr_en(rx_write),
        .wr_data(rx_data),
        .wr_full(cfg_full),
        .wr_used(cfg_used),
        .rd_clk(core_clk),
        .rd_reset(core_fifo_reset),
        .rd_en(cfg_read),
        .rd_data(cfg_data),
        .rd_empty(cfg_empty)
    );

    wire [5:0]  lookup_slot;
    wire [31:0] lookup_limits;
    wire [16:0] epoch_length;
    wire [31:0] malformed;

    afg_cfg u_cfg (
        .clk(core_clk),
        .reset(core_reset),
        .fifo_empty(cfg_empty),
        .fifo_data(cfg_data),
        .fifo_read(cfg_read),
        .lookup_slot(lookup_slot),
        .lookup_limits(lookup_limits),
        .epoch_length(epoch_length),
        .malformed(malformed)
    );

    // Epoch timer
    wire [16:0] running_length;

    afg_epoch u_epoch (
        .clk(core_clk),
        .reset(core_reset),
        .run(pwr_ack),
        .length(epoch_length),
        .epoch_end(epoch_end),
        .running_length(running_length)
    );

    // Merge and share test
    wire                 epoch_start;
    wire [15:0]          epoch_number;
    wire [16:0]          record_length;
    wire [5:0]           test_slot;
    wire [1:0]           test_field;
    wire [23:0]          total;
    wire [7:0]           limit;
    wire                 total_ready;
    wire                 test_start;
    wire                 status_start;
    wire                 test_done;
    wire [ENTRIES-1:0]   list_valid;
    wire [19*ENTRIES-1:0] list_count;
    wire [ENTRIES-1:0]   write_a;
    wire [ENTRIES-1:0]   write_b;
    wire [18:0]          write_sum_a;
    wire [18:0]          write_sum_b;
    wire [ENTRIES-1:0]   pick;
    wire [15:0]          pick_value;
    wire [18:0]          pick_count;

    afg_merge #(.TOPK_DEPTH(TOPK_DEPTH)) u_merge (
        .clk(core_clk),
        .reset(core_reset),
        .epoch_end(epoch_end),
        .running_length(running_length),
        .stop(merge_stop),
        .idle(merge_idle),
        .lookup_slot(lookup_slot),
        .lookup_limits(lookup_limits),
        .request(merge_request),
        .request_slot(merge_slot),
        .request_field(merge_field),
        .response_waiting(slice_waiting),
        .response_valid(response_valid),
        .response_last(response_last),
        .response_data(response_data),
        .epoch_start(epoch_start),
        .epoch_number(epoch_number),
        .epoch_length(record_length),
        .slot(test_slot),
        .field(test_field),
        .total(total),
        .limit(limit),
        .total_ready(total_ready),
        .test_start(test_start),
        .status_start(status_start),
        .test_done(test_done),
        .list_valid(list_valid),
        .list_count(list_count),
        .write_a(write_a),
        .write_b(write_b),
        .write_sum_a(write_sum_a),
        .write_sum_b(write_sum_b),
        .pick(pick),
        .pick_value(pick_value),
        .pick_count(pick_count)
    );

    wire               sig_write;
    wire [RECORD-1:0]  sig_record;
    wire               sig_full;

    afg_share #(.ENTRIES(ENTRIES)) u_share (
        .clk(core_clk),
        .reset(core_reset),
        .abort(merge_stop),
        .epoch_start(epoch_start),
        .epoch_number(epoch_number),
        .epoch_length(record_length),
        .slot(test_slot),
        .field(test_field),
        .total(total),
        .limit(limit),
        .total_ready(total_ready),
        .test_start(test_start),
        .status_start(status_start),
        .test_done(test_done),
        .list_valid(list_valid),
        .list_count(list_count),
        .write_a(write_a),
        .write_b(write_b),
        .write_sum_a(write_sum_a),
        .write_sum_b(write_sum_b),
        .pick(pick),
        .pick_value(pick_value),
        .pick_count(pick_count),
        .malformed(malformed),
        .fifo_reset(core_fifo_reset),
        .fifo_full(sig_full),
        .fifo_write(sig_write),
        .fifo_data(sig_record)
    );

    // Signature FIFO. An always-ready host takes a record every 5 core cycles and
    // empties the FIFO between fields, so a field reports about 10 records without
    // a wait and each further one waits about 4 cycles. The 2,048-cycle budget is
    // used up after about 500 such records in one epoch.
    wire              tx_read;
    wire [RECORD-1:0] tx_record;
    wire              tx_empty;
    wire [3:0]        sig_used;

    afg_cdc_fifo #(.WIDTH(RECORD), .DEPTH_LOG2(3)) u_sig_fifo (
        .wr_clk(core_clk),
        .wr_reset(core_fifo_reset),
        .wr_en(sig_write),
        .wr_data(sig_record),
        .wr_full(sig_full),
        .wr_used(sig_used),
        .rd_clk(host_clk),
        .rd_reset(host_link_reset),
        .rd_en(tx_read),
        .rd_data(tx_record),
        .rd_empty(tx_empty)
    );

    afg_host_tx u_host_tx (
        .clk(host_clk),
        .reset(host_link_reset),
        .sig_tvalid(sig_tvalid),
        .sig_tready(sig_tready),
        .sig_tdata(sig_tdata),
        .sig_tkeep(sig_tkeep),
        .sig_tlast(sig_tlast),
        .fifo_data(tx_record),
        .fifo_empty(tx_empty),
        .fifo_read(tx_read)
    );

endmodule
