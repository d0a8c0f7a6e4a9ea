// The share test reports the candidates of a field whose merged count reaches the
// profile's share of the slot total. A shift-and-add multiply, two limit bits a cycle,
// turns the limit into a threshold of ceil(limit * T / 256), and every candidate is
// compared with it in every cycle. The first reported candidate is kept as a
// registered one-hot pick, and the records leave in list order, one a cycle. On a
// full FIFO we wait, up to 2,048 cycles an epoch, and after that we drop and count.
module afg_share #(
    parameter ENTRIES = 64
) (
    input                      clk,
    input                      reset,
    input                      abort,

    input                      epoch_start,
    input      [15:0]          epoch_number,
    input      [16:0]          epoch_length,
    input      [5:0]           slot,
    input      [1:0]           field,
    input      [23:0]          total,
    input      [7:0]           limit,
    input                      total_ready,
    input                      test_start,
    input                      status_start,
    output                     test_done,

    input      [ENTRIES-1:0]   list_valid,
    input      [19*ENTRIES-1:0] list_count,
    input      [ENTRIES-1:0]   write_a,
    input      [ENTRIES-1:0]   write_b,
    input      [18:0]          write_sum_a,
    input      [18:0]          write_sum_b,
    output reg [ENTRIES-1:0]   pick,
    input      [15:0]          pick_value,
    input      [18:0]          pick_count,

    input      [31:0]          malformed,

    input                      fifo_reset,
    input                      fifo_full,
    output                     fifo_write,
    output reg [104:0]         fifo_data
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam EMIT = 2'd2;
    localparam STATUS = 2'd3;

    // Threshold
    reg [31:0] product;
    reg [31:0] multiplicand;
    reg [7:0]  multiplier;
    reg        multiplying;
    reg        rounding;
    reg        disabled;
    reg [23:0] threshold;
    reg        threshold_ready;

    wire [31:0] partial_low = multiplier[0] ? multiplicand : 32'd0;
    wire [31:0] partial_high = multiplier[1] ? {multiplicand[30:0], 1'b0} : 32'd0;

    always @(posedge clk) begin
        if (reset | abort) begin
            multiplying <= 1'b0;
            rounding <= 1'b0;
            threshold_ready <= 1'b0;
        end else if (total_ready) begin
            multiplicand <= {8'd0, total};
            multiplier <= limit;
            product <= 32'd0;
            disabled <= (limit == 8'd0);
            multiplying <= 1'b1;
            threshold_ready <= 1'b0;
        end else if (multiplying) begin
            product <= product + partial_low + partial_high;
            multiplicand <= {multiplicand[29:0], 2'b00};
            multiplier <= {2'b00, multiplier[7:2]};
            if (multiplier[7:2] == 6'd0) begin
                multiplying <= 1'b0;
                rounding <= 1'b1;
            end
        end else if (rounding) begin
            threshold <= product[31:8] + {23'd0, |product[7:0]};
            threshold_ready <= 1'b1;
            rounding <= 1'b0;
        end
    end

    // Compare every candidate in every cycle. The counts that the merge writes
    // in this cycle are taken from its write stage, so the result is exact one
    // cycle after the last write. No merged count reaches 2^19, so a threshold
    // at or above that passes nothing and the compare needs only 19 bits.
    function at_least;
        input [18:0] count;
        input [18:0] bound;
        reg   [4:0]  above;
        reg   [4:1]  equal;
        begin
            above[4] = count[18:16] > bound[18:16];
            equal[4] = count[18:16] == bound[18:16];
            above[3] = count[15:12] > bound[15:12];
            equal[3] = count[15:12] == bound[15:12];
            above[2] = count[11:8] > bound[11:8];
            equal[2] = count[11:8] == bound[11:8];
            above[1] = count[7:4] > bound[7:4];
            equal[1] = count[7:4] == bound[7:4];
            above[0] = count[3:0] >= bound[3:0];
            at_least = above[4] | (equal[4] & above[3]) | (equal[4] & equal[3] & above[2]) |
                       (equal[4] & equal[3] & equal[2] & above[1]) |
                       (equal[4] & equal[3] & equal[2] & equal[1] & above[0]);
        end
    endfunction

    wire              reachable = (threshold[23:19] == 5'd0);
    wire              pass_a = at_least(write_sum_a, threshold[18:0]);
    wire              pass_b = at_least(write_sum_b, threshold[18:0]);
    reg [1:0]         state;
    reg [ENTRIES-1:0] passed;
    reg               settled;
    integer c;

    // While the records of a field leave, passed keeps the candidates that
    // are still to be reported.
    wire [ENTRIES-1:0] compared;
    wire [ENTRIES-1:0] search;
    wire [ENTRIES-1:0] next_pick;
    wire               load_list;
    wire               load_signature;

    always @(posedge clk) begin
        for (c = 0; c < ENTRIES; c = c + 1) begin
            if (load_list | load_signature)
                passed[c] <= search[c] & ~next_pick[c];
            else if (state == EMIT)
                passed[c] <= passed[c];
            else if (write_a[c])
                passed[c] <= pass_a;
            else if (write_b[c])
                passed[c] <= pass_b;
            else
                passed[c] <= list_valid[c] & at_least(list_count[19*c +: 19], threshold[18:0]);
        end
    end

    // The compare sees a new threshold one cycle after it is ready.
    always @(posedge clk) begin
        if (reset | abort | total_ready)
            settled <= 1'b0;
        else
            settled <= threshold_ready;
    end

    // Lowest set bit, in groups of eight so that the search stays shallow
    localparam GROUPS = (ENTRIES + 7) / 8;

    function [ENTRIES-1:0] first_set;
        input [ENTRIES-1:0] bits;
        reg   [8*GROUPS-1:0] padded;
        reg                  below;
        reg                  seen;
        integer g;
        integer b;
        begin
            padded = {{(8*GROUPS-ENTRIES){1'b0}}, bits};
            first_set = {ENTRIES{1'b0}};
            below = 1'b0;
            for (g = 0; g < GROUPS; g = g + 1) begin
                seen = 1'b0;
                for (b = 0; b < 8; b = b + 1) begin
                    if (8 * g + b < ENTRIES)
                        first_set[8*g+b] = padded[8*g+b] & ~seen & ~below;
                    seen = seen | padded[8*g+b];
                end
                below = below | seen;
            end
        end
    endfunction

    // Record register and FIFO write
    reg        record_valid;
    reg [11:0] waited;
    reg [31:0] dropped;

    wire budget_spent = waited[11];
    wire write_now = record_valid & ~fifo_reset & ~fifo_full;
    wire drop_now = record_valid & (fifo_reset | (fifo_full & budget_spent));
    wire stalled = record_valid & ~fifo_reset & fifo_full & ~budget_spent;
    wire record_free = ~record_valid | write_now | drop_now;

    assign fifo_write = write_now;

    // The next pick is found one cycle ahead, so the search never shares a
    // cycle with the read-out or with the merge's update path, which reads
    // through the same mux.
    reg picked;

    assign compared = (disabled | ~reachable) ? {ENTRIES{1'b0}} : passed;
    assign load_list = (state == WAIT) & settled;
    assign search = load_list ? compared : passed;
    assign next_pick = first_set(search);
    assign load_signature = (state == EMIT) & picked & record_free;

    wire more = |passed;

    // A field with nothing to report finishes as its list is loaded.
    wire load_status = (state == STATUS) & record_free;
    wire finished = (((state == EMIT) & ~picked) | (load_list & ~|compared)) & record_free;

    assign test_done = finished;

    always @(posedge clk) begin
        if (reset | abort) begin
            state <= IDLE;
            pick <= {ENTRIES{1'b0}};
            picked <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (test_start)
                        state <= WAIT;
                    else if (status_start)
                        state <= STATUS;
                WAIT:
                    if (finished)
                        state <= IDLE;
                    else if (settled)
                        state <= EMIT;
                EMIT:
                    if (finished)
                        state <= IDLE;
                default:
                    if (load_status)
                        state <= EMIT;
            endcase

            if (load_list | load_signature) begin
                pick <= next_pick;
                picked <= load_list ? |compared : more;
            end

            if (load_signature | load_status)
                record_valid <= 1'b1;
            else if (write_now | drop_now)
                record_valid <= 1'b0;
        end
    end

    // Record: kind, epoch, head[23:0], tail[63:0]
    always @(posedge clk) begin
        if (load_signature)
            fifo_data <= {1'b0, epoch_number, field, slot, pick_value, 8'd0, total, 13'd0, pick_count};
        else if (load_status)
            fifo_data <= {1'b1, epoch_number, 7'd0, epoch_length, dropped, malformed};
    end

    // Wait budget and drop count
    always @(posedge clk) begin
        if (reset | epoch_start)
            waited <= 12'd0;
        else if (stalled & ~abort)
            waited <= waited + 12'd1;
    end

    always @(posedge clk) begin
        if (reset)
            dropped <= 32'd0;
        else if (drop_now & ~abort & (dropped != 32'hFFFF_FFFF))
            dropped <= dropped + 32'd1;
    end

endmodule
