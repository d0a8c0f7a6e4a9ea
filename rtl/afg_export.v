// Epoch export. An epoch end starts a walk over slots 0 to 63, and for each slot a burst of four macro slots reads
// and clears the slot's histogram words in every engine, sums the length bins into the packet total and reads and
// clears the top-k words in the burst's second slot, after the last descriptor's write-back. The record waits in a
// buffer until the top has asked for all four fields, and the next burst starts once the buffer is free and the
// descriptor FIFO can take what arrives during a burst. No burst starts while run (the partition's init_done) is
// low, so a walk waits over a memory test and goes on over the cleared macros.

module afg_export #(
    parameter TOPK_DEPTH = 8
) (
    input             clk,
    input             rst,
    input             run,
    input             phase,

    input             epoch_end,
    input             exp_req,
    input      [5:0]  exp_slot,
    input      [1:0]  exp_field,
    output reg        exp_valid,
    output reg        exp_last,
    output reg [63:0] exp_data,

    input      [3:0]  fifo_count,
    output            claim,

    output            ctl_hist_ce,
    output            ctl_hist_we,
    output     [7:0]  ctl_hist_addr,
    output            ctl_topk_ce,
    output            ctl_topk_we,
    output     [5:0]  ctl_topk_addr,

    input      [127:0] length_rdata,
    input      [255:0] length_topk,
    input      [255:0] source_topk,
    input      [255:0] destination_topk,
    input      [255:0] ttl_flags_topk
);

    localparam WIDTH = 32 * TOPK_DEPTH;
    localparam LAST_BEAT = (TOPK_DEPTH + 1) / 2;

    // Walk state

    reg       walking;
    reg       end_pending;
    reg [5:0] walk_slot;
    reg       busy;
    reg [2:0] step;
    reg [1:0] finish;
    reg       buffer_full;
    wire      record_taken;

    // Up to five descriptors are pushed from the start decision to the burst's last pop, so we start with at most
    // three in the FIFO and never push into a full one.
    wire start = phase & run & walking & ~busy & ~(|finish) & ~buffer_full & (fifo_count <= 4'd3);
    wire burst_end = busy & (step == 3'd7);

    assign claim = start | (busy & ~burst_end);

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            step <= 3'd0;
            finish <= 2'd0;
        end else begin
            finish <= {finish[0], burst_end};
            if (start)
                busy <= 1'b1;
            else if (burst_end)
                busy <= 1'b0;
            if (busy)
                step <= step + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            walking <= 1'b0;
            end_pending <= 1'b0;
            walk_slot <= 6'd0;
        end else begin
            if (record_taken)
                walk_slot <= walk_slot + 6'd1;
            if (record_taken & (walk_slot == 6'd63)) begin
                walking <= end_pending | epoch_end;
                end_pending <= 1'b0;
            end else if (epoch_end) begin
                if (walking)
                    end_pending <= 1'b1;
                else
                    walking <= 1'b1;
            end
        end
    end

    // Macro access: histogram words {slot, 0..3} read in even and cleared in odd cycles, top-k in the second slot

    assign ctl_hist_ce = busy;
    assign ctl_hist_we = busy & step[0];
    assign ctl_hist_addr = {walk_slot, step[2:1]};
    assign ctl_topk_ce = busy & (step[2:1] == 2'd1);
    assign ctl_topk_we = busy & (step == 3'd3);
    assign ctl_topk_addr = walk_slot;

    // Packet total

    // The length word is registered as it leaves the macro, because the export sits far from the length engine.
    // The eight counters are then added in two halves, and the halves go into the total a cycle later.
    reg [127:0] length_word;
    reg [17:0]  half_sum0;
    reg [17:0]  half_sum1;
    reg         word_valid;
    reg         sum_valid;
    reg [20:0]  total;

    wire [16:0] pair0 = {1'b0, length_word[15:0]} + {1'b0, length_word[31:16]};
    wire [16:0] pair1 = {1'b0, length_word[47:32]} + {1'b0, length_word[63:48]};
    wire [16:0] pair2 = {1'b0, length_word[79:64]} + {1'b0, length_word[95:80]};
    wire [16:0] pair3 = {1'b0, length_word[111:96]} + {1'b0, length_word[127:112]};

    always @(posedge clk) begin
        length_word <= length_rdata;
        half_sum0 <= {1'b0, pair0} + {1'b0, pair1};
        half_sum1 <= {1'b0, pair2} + {1'b0, pair3};
    end

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            word_valid <= busy & step[0];
            sum_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        if (start)
            total <= 21'd0;
        else if (sum_valid)
            total <= total + {3'b000, half_sum0} + {3'b000, half_sum1};
    end

    // Record buffer

    reg [WIDTH-1:0] list0;
    reg [WIDTH-1:0] list1;
    reg [WIDTH-1:0] list2;
    reg [WIDTH-1:0] list3;

    always @(posedge clk) begin
        if (busy & (step == 3'd3)) begin
            list0 <= length_topk[WIDTH-1:0];
            list1 <= source_topk[WIDTH-1:0];
            list2 <= destination_topk[WIDTH-1:0];
            list3 <= ttl_flags_topk[WIDTH-1:0];
        end
    end

    always @(posedge clk) begin
        if (rst)
            buffer_full <= 1'b0;
        else if (finish[1])
            buffer_full <= 1'b1;
        else if (record_taken)
            buffer_full <= 1'b0;
    end

    // Requests

    reg       req_pending;
    reg [5:0] req_slot;
    reg [1:0] req_field;
    reg       sending;
    reg [2:0] beat;

    wire answer = req_pending & buffer_full & (req_slot == walk_slot) & ~sending;
    wire last_beat = sending & (beat == LAST_BEAT[2:0]);

    assign record_taken = last_beat & (req_field == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            req_pending <= 1'b0;
            sending <= 1'b0;
            beat <= 3'd0;
        end else begin
            if (exp_req)
                req_pending <= 1'b1;
            else if (answer)
                req_pending <= 1'b0;
            if (answer)
                sending <= 1'b1;
            else if (last_beat)
                sending <= 1'b0;
            if (answer)
                beat <= 3'd0;
            else if (sending)
                beat <= beat + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (exp_req) begin
            req_slot <= exp_slot;
            req_field <= exp_field;
        end
    end

    // Response beats

    reg [WIDTH-1:0] list;
    always @* begin
        case (req_field)
            2'd0: list = list0;
            2'd1: list = list1;
            2'd2: list = list2;
            default: list = list3;
        endcase
    end

    wire [255:0] list_full;
    generate
        if (WIDTH < 256) begin : g_pad
            assign list_full = {{(256-WIDTH){1'b0}}, list};
        end else begin : g_full
            assign list_full = list;
        end
    endgenerate

    reg [63:0] beat_data;
    always @* begin
        case (beat)
            3'd0: beat_data = {24'd0, req_field, walk_slot, 11'd0, total};
            3'd1: beat_data = list_full[63:0];
            3'd2: beat_data = list_full[127:64];
            3'd3: beat_data = list_full[191:128];
            default: beat_data = list_full[255:192];
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            exp_valid <= 1'b0;
            exp_last <= 1'b0;
            exp_data <= 64'd0;
        end else begin
            exp_valid <= sending;
            exp_last <= last_beat;
            exp_data <= sending ? beat_data : 64'd0;
        end
    end

endmodule
