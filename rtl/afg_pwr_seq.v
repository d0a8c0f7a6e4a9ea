// Power sequencer for the partitions on VDD_SW, driven by the pwr_req and pwr_ack
// handshake. On the way down it stops the merge, closes the clamps once the merge is
// idle, resets the partitions and stops their clocks before pwr_ack falls. On the way
// up it starts the clocks, holds port_rst for 16 cycles, opens the clamps near its
// end and raises pwr_ack once every partition reports init_done.
module afg_pwr_seq (
    input            clk,
    input            reset,
    input            test_mode,

    input            pwr_req,
    output reg       pwr_ack,

    input            merge_idle,
    output reg       merge_stop,
    input      [7:0] init_done,

    output     [7:0] clock_enable,
    output           clock_test,
    output     [7:0] port_rst,
    output     [7:0] iso_n
);

    localparam OFF = 3'd0;
    localparam START = 3'd1;
    localparam INIT = 3'd2;
    localparam ON = 3'd3;
    localparam DRAIN = 3'd4;
    localparam ISOLATE = 3'd5;
    localparam RESET = 3'd6;
    localparam STOP = 3'd7;

    wire request;

    afg_sync u_req_sync (
        .clk(clk),
        .d(pwr_req),
        .q(request)
    );

    reg [2:0] state;
    reg [3:0] count;

    wire count_done = (count == 4'd15);

    always @(posedge clk) begin
        if (reset) begin
            state <= OFF;
            count <= 4'd0;
        end else begin
            count <= count + 4'd1;
            case (state)
                OFF:
                    if (request) begin
                        state <= START;
                        count <= 4'd0;
                    end
                START:
                    if (count_done)
                        state <= INIT;
                INIT:
                    if (&init_done)
                        state <= ON;
                ON:
                    if (~request)
                        state <= DRAIN;
                DRAIN:
                    if (merge_idle & merge_stop) begin
                        state <= ISOLATE;
                        count <= 4'd0;
                    end
                ISOLATE:
                    if (count == 4'd3) begin
                        state <= RESET;
                        count <= 4'd0;
                    end
                RESET:
                    if (count == 4'd7) begin
                        state <= STOP;
                        count <= 4'd0;
                    end
                default:
                    if (count == 4'd3)
                        state <= OFF;
            endcase
        end
    end

    // Outputs
    wire clocks_on = (state == START) | (state == INIT) | (state == ON) | (state == DRAIN) |
                     (state == ISOLATE) | (state == RESET);
    wire resetting = (state == OFF) | (state == START) | (state == RESET) | (state == STOP);
    wire open = ((state == START) & (count >= 4'd12)) | (state == INIT) | (state == ON) | (state == DRAIN);

    wire acknowledged = (state == ON) | (state == DRAIN) | (state == ISOLATE) | (state == RESET) |
                        (state == STOP);

    always @(posedge clk) begin
        if (reset) begin
            pwr_ack <= 1'b0;
            merge_stop <= 1'b1;
        end else begin
            pwr_ack <= acknowledged;
            merge_stop <= (state != ON);
        end
    end

    // Partition controls, one flop per partition so that each copy can sit
    // above its partition. They are kit cells because synthesis merges
    // identical inferred flops whatever their attributes, and the port_rst
    // input leaves no time for wire across the die. The cell has only an
    // inverted output, so each copy stores the inverse of its next value.
    wire clock_next = ~reset & clocks_on;
    wire reset_next = reset | resetting;
    wire open_next = ~reset & open;
    wire [7:0] iso_open;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_copy
            DFFHQNx1_ASAP7_75t_R u_clock_on (
                .CLK(clk),
                .D(~clock_next),
                .QN(clock_enable[i])
            );

            DFFHQNx1_ASAP7_75t_R u_reset_on (
                .CLK(clk),
                .D(~reset_next),
                .QN(port_rst[i])
            );

            DFFHQNx1_ASAP7_75t_R u_iso_open (
                .CLK(clk),
                .D(~open_next),
                .QN(iso_open[i])
            );
        end
    endgenerate

    // Test mode opens the clamps and the clock gates without the flops above,
    // which sit in a scan chain.
    assign iso_n = iso_open | {8{test_mode}};
    assign clock_test = test_mode;

endmodule
