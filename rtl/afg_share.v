// The share test reports the candidates of a field whose merged count reaches the
// profile's share of the slot total. A shift-and-add multiply turns the limit into a
// threshold of ceil(limit * T / 256), and every candidate is compared with it at once.
// Reported candidates go to the signature FIFO in list order, one a cycle. On a full
// FIFO we wait, up to 2,048 cycles an epoch, and after that we drop and count.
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
            if (multiplier[0])
                product <= product + multiplicand;
            multiplicand <= {multiplicand[30:0], 1'b0};
            multiplier <= {1'b0, multiplier[7:1]};
            if (multiplier[7:1] == 7'd0) begin
                multiplying <= 1'b0;
                rounding <= 1'b1;
            end
        end else if (rounding) begin
            threshold <= product[31:8] + {23'd0, |product[7:0]};
            threshold_ready <= 1'b1;
            rounding <= 1'b0;
        end
    end

    // Compare every candidate. No merged count reaches 2^19, so a threshold
    // at or above that passes nothing and the compare needs only 19 bits.
    wire              reachable = (threshold[23:19] == 5'd0);
    reg [ENTRIES-1:0] passed;
    integer c;

    always @(*) begin
        for (c = 0; c < ENTRIES; c = c + 1)
            passed[c] = list_valid[c] & (list_count[19*c +: 19] >= threshold[18:0]);
    end

    // Lowest reported candidate first
    reg [ENTRIES-1:0] report;
    reg               earlier;
    integer e;

    always @(*) begin
        earlier = 1'b0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            pick[e] = report[e] & ~earlier;
            earlier = earlier | report[e];
        end
    end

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

    reg [1:0] state;

    wire load_signature = (state == EMIT) & (|report) & record_free;
    wire load_status = (state == STATUS) & record_free;
    wire finished = (state == EMIT) & ~|report & record_free;
    wire [ENTRIES-1:0] compared = (disabled | ~reachable) ? {ENTRIES{1'b0}} : passed;

    assign test_done = finished;

    always @(posedge clk) begin
        if (reset | abort) begin
            state <= IDLE;
            report <= {ENTRIES{1'b0}};
            record_valid <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (test_start & threshold_ready) begin
                        state <= EMIT;
                        report <= compared;
                    end else if (test_start)
                        state <= WAIT;
                    else if (status_start)
                        state <= STATUS;
                WAIT:
                    if (threshold_ready) begin
                        state <= EMIT;
                        report <= compared;
                    end
                EMIT:
                    if (finished)
                        state <= IDLE;
                    else if (load_signature)
                        report <= report & ~pick;
                default:
                    if (load_status)
                        state <= EMIT;
            endcase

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
