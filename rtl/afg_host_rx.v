// Configuration stream receiver in the host domain. Every accepted beat is
// registered, and the beat with cfg_tlast turns into one FIFO entry: a register
// write for a one-beat packet with full tkeep and a known opcode, and a malformed
// marker (code 0) for any other packet. cfg_tready is held low unless the FIFO has
// room for every beat that can still be in flight.
module afg_host_rx #(
    parameter DEPTH_LOG2 = 2
) (
    input                  clk,
    input                  reset,

    input                  cfg_tvalid,
    output                 cfg_tready,
    input  [63:0]          cfg_tdata,
    input  [7:0]           cfg_tkeep,
    input                  cfg_tlast,

    output                 fifo_write,
    output [24:0]          fifo_data,
    input  [DEPTH_LOG2:0]  fifo_used
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg ready_q;
    reg in_packet;

    // Drop ready at once in reset rather than one cycle later.
    assign cfg_tready = ready_q & ~reset;

    wire accept = cfg_tvalid & cfg_tready;

    // Three beats can be on their way into the FIFO: the registered one, one
    // accepted now and one accepted in the next cycle.
    always @(posedge clk) begin
        if (reset)
            ready_q <= 1'b0;
        else
            ready_q <= (fifo_used <= DEPTH - 3);
    end

    // Beat register
    reg        beat_valid;
    reg        beat_first;
    reg        beat_last;
    reg [7:0]  beat_keep;
    reg [7:0]  beat_opcode;
    reg [5:0]  beat_index;
    reg [16:0] beat_value;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            in_packet <= 1'b0;
        end else begin
            beat_valid <= accept;
            if (accept)
                in_packet <= ~cfg_tlast;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_first <= ~in_packet;
            beat_last <= cfg_tlast;
            beat_keep <= cfg_tkeep;
            beat_opcode <= cfg_tdata[63:56];
            beat_index <= cfg_tdata[53:48];
            beat_value <= cfg_tdata[16:0];
        end
    end

    // Packet check
    wire known = (beat_opcode == 8'h01) | (beat_opcode == 8'h02) | (beat_opcode == 8'h03);
    wire good = beat_first & (beat_keep == 8'hFF) & known;

    assign fifo_write = beat_valid & beat_last;
    assign fifo_data = {good ? beat_opcode[1:0] : 2'd0, beat_index, beat_value};

endmodule
