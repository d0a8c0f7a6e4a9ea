// Memory clear and March C- test of the partition's eight macros. After reset, and again after a test, every
// address is written with zeros, one per cycle, before init_done rises. While mbist_start is held the March
// elements run on all macros at once in two-cycle steps, reading in the first cycle and writing in the second, and
// the read data are checked against all-zero or all-one words in the second cycle. A test starts only in a cycle
// in which no export burst is in progress or starting (hold low).

module afg_mbist (
    input            clk,
    input            rst,
    input            mbist_start,
    input            hold,

    input      [3:0] hist_any_one,
    input      [3:0] hist_all_one,
    input      [3:0] topk_any_one,
    input      [3:0] topk_all_one,

    output reg       init_done,
    output reg       mbist_done,
    output reg       mbist_fail,

    output           ctl_hist_ce,
    output           ctl_hist_we,
    output           ctl_topk_ce,
    output           ctl_topk_we,
    output     [7:0] ctl_addr,
    output           ctl_fill
);

    localparam CLEAR = 3'd0;
    localparam READY = 3'd1;
    localparam DRAIN = 3'd2;
    localparam MARCH = 3'd3;
    localparam DONE  = 3'd4;

    reg       start;
    reg [2:0] state;
    reg [7:0] address;
    reg [2:0] element;
    reg       half;

    always @(posedge clk) begin
        if (rst)
            start <= 1'b0;
        else
            start <= mbist_start;
    end

    // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
    wire reading = element != 3'd0;
    wire writing = element != 3'd5;
    wire down = (element == 3'd3) | (element == 3'd4);
    wire next_down = (element == 3'd2) | (element == 3'd3);
    wire last_address = down ? address == 8'd0 : address == 8'd255;
    wire expect_one = ~element[0];

    // The top-k macros hold 64 words, so they take part in the lowest quarter of the addresses.
    wire topk_range = address[7:6] == 2'd0;

    wire clearing = state == CLEAR;
    wire marching = state == MARCH;
    wire march_read = marching & ~half & reading;
    wire march_write = marching & half & writing;

    assign ctl_hist_ce = clearing | march_read | march_write;
    assign ctl_hist_we = clearing | march_write;
    assign ctl_topk_ce = ctl_hist_ce & topk_range;
    assign ctl_topk_we = ctl_hist_we & topk_range;
    assign ctl_addr = address;
    assign ctl_fill = marching & element[0];

    // Read check, one cycle after the read data, when the engines have registered their reductions of the words
    reg check;
    reg check_one;
    reg check_topk;

    always @(posedge clk) begin
        check_one <= expect_one;
        check_topk <= topk_range;
    end

    always @(posedge clk) begin
        if (rst)
            check <= 1'b0;
        else
            check <= marching & half & reading;
    end

    wire hist_bad = check_one ? ~(&hist_all_one) : |hist_any_one;
    wire topk_bad = check_one ? ~(&topk_all_one) : |topk_any_one;
    wire bad = check & (hist_bad | (check_topk & topk_bad));

    always @(posedge clk) begin
        if (rst) begin
            state <= CLEAR;
            address <= 8'd0;
            element <= 3'd0;
            half <= 1'b0;
            init_done <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            case (state)
                CLEAR: begin
                    address <= address + 8'd1;
                    if (address == 8'd255) begin
                        state <= READY;
                        init_done <= 1'b1;
                    end
                end

                READY: begin
                    address <= 8'd0;
                    if (start & ~hold) begin
                        state <= DRAIN;
                        init_done <= 1'b0;
                    end
                end

                // Let descriptors already issued finish their writes before the test takes the macros.
                DRAIN: begin
                    address <= address + 8'd1;
                    element <= 3'd0;
                    half <= 1'b0;
                    mbist_fail <= 1'b0;
                    if (~start) begin
                        state <= CLEAR;
                        address <= 8'd0;
                    end else if (address == 8'd7) begin
                        state <= MARCH;
                        address <= 8'd0;
                    end
                end

                MARCH: begin
                    half <= ~half;
                    if (bad)
                        mbist_fail <= 1'b1;
                    if (~start) begin
                        state <= CLEAR;
                        address <= 8'd0;
                        mbist_fail <= 1'b0;
                    end else if (half) begin
                        if (~last_address)
                            address <= down ? address - 8'd1 : address + 8'd1;
                        else if (element == 3'd5)
                            state <= DONE;
                        else begin
                            element <= element + 3'd1;
                            address <= next_down ? 8'd255 : 8'd0;
                        end
                    end
                end

                // The last read is checked in the first cycle here, so done and fail rise together.
                default: begin
                    if (bad)
                        mbist_fail <= 1'b1;
                    mbist_done <= 1'b1;
                    if (~start) begin
                        state <= CLEAR;
                        address <= 8'd0;
                        mbist_done <= 1'b0;
                        mbist_fail <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
