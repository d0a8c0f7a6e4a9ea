// Signature stream transmitter in the host domain. Each FIFO entry is one
// two-beat record. Beat 0 is loaded from the FIFO head, and beat 1 is loaded
// when beat 0 is taken, which is also when the head is popped, so records can
// leave back to back at one beat per cycle.
module afg_host_tx (
    input              clk,
    input              reset,

    output             sig_tvalid,
    input              sig_tready,
    output reg [63:0]  sig_tdata,
    output     [7:0]   sig_tkeep,
    output reg         sig_tlast,

    input      [104:0] fifo_data,
    input              fifo_empty,
    output             fifo_read
);

    // Record fields
    wire        status = fifo_data[104];
    wire [15:0] epoch = fifo_data[103:88];
    wire [23:0] head = fifo_data[87:64];
    wire [63:0] tail = fifo_data[63:0];

    wire [63:0] first_beat = status ? {8'h53, epoch, 8'h00, 15'd0, head[16:0]} :
                                      {8'h51, epoch, head, 16'h0000};

    reg valid_q;

    // Drop valid at once in reset, abandoning a record in progress.
    assign sig_tvalid = valid_q & ~reset;
    assign sig_tkeep = {8{sig_tvalid}};

    wire load = ~valid_q | sig_tready;
    wire second = valid_q & ~sig_tlast;

    assign fifo_read = load & second & ~reset;

    always @(posedge clk) begin
        if (reset) begin
            valid_q <= 1'b0;
            sig_tlast <= 1'b0;
        end else if (load) begin
            valid_q <= second | ~fifo_empty;
            sig_tlast <= second;
        end
    end

    always @(posedge clk) begin
        if (load)
            sig_tdata <= second ? tail : first_beat;
    end

endmodule
