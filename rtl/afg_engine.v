// Field engine. It keeps the histograms and the top-k tables of one descriptor field for all 64 slots, in one
// histogram macro and one top-k macro, and works on fixed two-cycle slots: both macros are read in the even cycle,
// and in the odd cycle the histogram word is written back with its counter incremented. The top-k word goes through
// two update stages and is written in the odd cycle of the next slot. A descriptor that reads the slot of that
// pending write takes the pending word instead of the stale macro data.

module afg_engine #(
    parameter TOPK_DEPTH = 8
) (
    input          clk,
    input          rst,
    input          phase,
    input          scan_en,
    input          test_mode,

    input          issue_valid,
    input  [5:0]   issue_slot,
    input  [15:0]  issue_value,
    input  [4:0]   issue_bin,

    input          ctl_hist_ce,
    input          ctl_hist_we,
    input  [7:0]   ctl_hist_addr,
    input          ctl_topk_ce,
    input          ctl_topk_we,
    input  [5:0]   ctl_topk_addr,
    input          ctl_fill,

    output [127:0] hist_rdata,
    output [255:0] topk_rdata,
    output reg     hist_any_one,
    output reg     hist_all_one,
    output reg     topk_any_one,
    output reg     topk_all_one
);

    localparam WIDTH = 32 * TOPK_DEPTH;

    genvar i;
    genvar j;

    // Histogram read-modify-write

    wire [127:0] hist_rd;
    wire [7:0]   bin_select = 8'b1 << issue_bin[2:0];
    wire [127:0] hist_update;

    // Every counter gets its own incrementer so that the select comes last on the path from the macro.
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_counter
            wire [15:0] count = hist_rd[16*i +: 16];
            wire [16:0] count_inc = {1'b0, count} + 17'd1;
            wire        bump = bin_select[i] & ~count_inc[16];
            assign hist_update[16*i +: 16] = bump ? count_inc[15:0] : count;
        end
    endgenerate

    wire         hist_ce = ctl_hist_ce | issue_valid;
    wire         hist_we = ctl_hist_ce ? ctl_hist_we : issue_valid & phase;
    wire [7:0]   hist_addr = ctl_hist_ce ? ctl_hist_addr : {issue_slot, issue_bin[4:3]};
    wire [127:0] hist_wdata = ctl_hist_ce ? {128{ctl_fill}} : hist_update;

    afg_hist_ram u_hist_ram (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .ce        (hist_ce),
        .we        (hist_we),
        .addr      (hist_addr),
        .wdata     (hist_wdata),
        .rdata     (hist_rd)
    );

    wire [15:0] bin_count_next = hist_rd[{issue_bin[2:0], 4'b0000} +: 16];

    // Top-k first stage

    reg              wr_valid;
    reg  [5:0]       wr_slot;
    reg  [WIDTH-1:0] wr_word;
    reg              forward;
    wire [255:0]     topk_rd;

    wire [WIDTH-1:0] table_word = forward ? wr_word : topk_rd[WIDTH-1:0];

    wire [TOPK_DEPTH-1:0] occupied;
    wire [TOPK_DEPTH-1:0] match;
    wire [TOPK_DEPTH*TOPK_DEPTH-1:0] smaller;

    generate
        for (i = 0; i < TOPK_DEPTH; i = i + 1) begin : g_entry
            wire [15:0] count = table_word[32*i +: 16];
            wire [15:0] value = table_word[32*i+16 +: 16];
            assign occupied[i] = |count;
            assign match[i] = occupied[i] & (value == issue_value);

            // smaller[i*D+j] is set when entry j holds a smaller count than entry i (j > i)
            for (j = 0; j < TOPK_DEPTH; j = j + 1) begin : g_pair
                if (j > i) begin : g_compare
                    assign smaller[i*TOPK_DEPTH+j] = table_word[32*j +: 16] < count;
                end else begin : g_unused
                    assign smaller[i*TOPK_DEPTH+j] = 1'b0;
                end
            end
        end
    endgenerate

    // The stage registers load in every cycle and are only read in the cycle after an odd one.
    reg                              s1_valid;
    reg  [5:0]                       s1_slot;
    reg  [15:0]                      s1_value;
    reg  [WIDTH-1:0]                 s1_word;
    reg  [TOPK_DEPTH-1:0]            s1_match;
    reg  [TOPK_DEPTH-1:0]            s1_occupied;
    reg  [TOPK_DEPTH*TOPK_DEPTH-1:0] s1_smaller;
    reg  [15:0]                      bin_count;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= issue_valid & phase;
    end

    always @(posedge clk) begin
        s1_slot <= issue_slot;
        s1_value <= issue_value;
        s1_word <= table_word;
        s1_match <= match;
        s1_occupied <= occupied;
        s1_smaller <= smaller;
        bin_count <= bin_count_next;
    end

    // The next descriptor's first stage falls in the cycle of this write, so we decide on forwarding a cycle early.
    always @(posedge clk) begin
        forward <= s1_valid & (s1_slot == issue_slot);
    end

    // Top-k second stage

    // lowest-numbered entry with the smallest count
    reg [TOPK_DEPTH-1:0] minimum;
    always @* begin : p_minimum
        integer m;
        integer n;
        for (m = 0; m < TOPK_DEPTH; m = m + 1) begin
            minimum[m] = 1'b1;
            for (n = 0; n < TOPK_DEPTH; n = n + 1) begin
                if (n < m)
                    minimum[m] = minimum[m] & s1_smaller[n*TOPK_DEPTH+m];
                if (n > m)
                    minimum[m] = minimum[m] & ~s1_smaller[m*TOPK_DEPTH+n];
            end
        end
    end

    // lowest-numbered empty entry
    reg [TOPK_DEPTH-1:0] first_empty;
    reg                  below_full;
    always @* begin : p_first_empty
        integer m;
        below_full = 1'b1;
        for (m = 0; m < TOPK_DEPTH; m = m + 1) begin
            first_empty[m] = below_full & ~s1_occupied[m];
            below_full = below_full & s1_occupied[m];
        end
    end

    wire any_match = |s1_match;
    wire any_empty = ~(&s1_occupied);
    wire full_miss = ~any_match & ~any_empty;

    // Every entry has its own compare and incrementer, so no count is selected on the way to the write word.
    // A matching entry counts up, the first empty one takes {v, 1}, and the minimum takes {v, m + 1} when b > m.
    wire [WIDTH-1:0] wr_next;
    generate
        for (i = 0; i < TOPK_DEPTH; i = i + 1) begin : g_update
            wire [15:0] count = s1_word[32*i +: 16];
            wire [16:0] count_inc = {1'b0, count} + 17'd1;
            wire [15:0] new_count = count_inc[16] ? count : count_inc[15:0];
            // bin_count holds the count before its increment, so b > m becomes bin_count >= m for m below 65,535.
            wire        ranks = (bin_count >= count) & ~count_inc[16];
            wire        take_empty = ~any_match & first_empty[i];
            wire        take_minimum = full_miss & minimum[i] & ranks;
            wire        replace = s1_match[i] | take_empty | take_minimum;
            assign wr_next[32*i +: 32] = replace ? {s1_value, new_count} : s1_word[32*i +: 32];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            wr_valid <= 1'b0;
        else
            wr_valid <= s1_valid;
    end

    always @(posedge clk) begin
        wr_slot <= s1_slot;
        wr_word <= wr_next;
    end

    // Top-k macro

    wire [255:0] wr_full;
    generate
        if (WIDTH < 256) begin : g_pad
            assign wr_full = {{(256-WIDTH){1'b0}}, wr_word};
        end else begin : g_full
            assign wr_full = wr_word;
        end
    endgenerate

    wire         topk_ce = ctl_topk_ce | (phase ? wr_valid : issue_valid);
    wire         topk_we = ctl_topk_ce ? ctl_topk_we : phase & wr_valid;
    wire [5:0]   topk_addr = ctl_topk_ce ? ctl_topk_addr : phase ? wr_slot : issue_slot;
    wire [255:0] topk_wdata = ctl_topk_ce ? {256{ctl_fill}} : wr_full;

    afg_topk_ram u_topk_ram (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .ce        (topk_ce),
        .we        (topk_we),
        .addr      (topk_addr),
        .wdata     (topk_wdata),
        .rdata     (topk_rd)
    );

    // Read data for export and memory test

    assign hist_rdata = hist_rd;
    assign topk_rdata = topk_rd;

    // The memory test reads these a cycle late, so the wide reductions stay next to the macros.
    always @(posedge clk) begin
        hist_any_one <= |hist_rd;
        hist_all_one <= &hist_rd;
        topk_any_one <= |topk_rd;
        topk_all_one <= &topk_rd;
    end

endmodule
