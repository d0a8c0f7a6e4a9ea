// Descriptor intake. Descriptors are registered at the port, split into the four field values and queued in an
// eight-entry FIFO, because they can arrive in either cycle of a macro slot and the export takes the macros for whole
// bursts. At the end of every odd cycle the FIFO head is hashed into its four bins and issued to the engines for the
// next slot, unless the export claims that slot.

module afg_intake (
    input             clk,
    input             rst,
    input             phase,
    input             accept,
    input             claim,

    input             desc_valid,
    input      [71:0] desc_data,

    output reg        issue_valid,
    output reg        issue_ports,
    output reg [5:0]  issue_slot,
    output reg [15:0] issue_length,
    output reg [15:0] issue_source,
    output reg [15:0] issue_destination,
    output reg [15:0] issue_ttl_flags,
    output reg [4:0]  issue_length_bin,
    output reg [4:0]  issue_source_bin,
    output reg [4:0]  issue_destination_bin,
    output reg [4:0]  issue_ttl_flags_bin,

    output reg [3:0]  fifo_count
);

    // Input register

    reg        in_valid;
    reg [71:0] in_data;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= desc_valid;
    end

    always @(posedge clk) begin
        in_data <= desc_data;
    end

    // Field split: {ports valid, slot, TTL and flags, destination, source, length}

    wire [7:0]  flags = in_data[71] ? in_data[63:56] : 8'd0;
    wire [70:0] in_entry = {in_data[70], in_data[69:64], in_data[55:48], flags, in_data[47:0]};

    // Descriptor FIFO

    reg [70:0] entry [0:7];
    reg [2:0]  wr_ptr;
    reg [2:0]  rd_ptr;

    wire empty = fifo_count == 4'd0;
    wire full = fifo_count[3];
    wire pop = phase & accept & ~claim & ~empty;
    wire push = in_valid & accept & ~full;

    // A free entry may take data that is never pushed, so the write does not wait for accept.
    always @(posedge clk) begin
        if (in_valid & ~full)
            entry[wr_ptr] <= in_entry;
    end

    always @(posedge clk) begin
        if (rst | ~accept) begin
            wr_ptr <= 3'd0;
            rd_ptr <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (push)
                wr_ptr <= wr_ptr + 3'd1;
            if (pop)
                rd_ptr <= rd_ptr + 3'd1;
            if (push & ~pop)
                fifo_count <= fifo_count + 4'd1;
            if (pop & ~push)
                fifo_count <= fifo_count - 4'd1;
        end
    end

    // Bin hashing of the head

    wire [70:0] head = entry[rd_ptr];
    wire [15:0] head_length = head[15:0];
    wire [15:0] head_source = head[31:16];
    wire [15:0] head_destination = head[47:32];
    wire [15:0] head_ttl_flags = head[63:48];

    // Bins 1 to 30 are 32 bytes wide from 64 bytes on, so the bin is length / 32 - 1 there.
    function [4:0] length_bin;
        input [10:0] units;
        begin
            if (|units[10:5])
                length_bin = 5'd31;
            else if (~|units[4:1])
                length_bin = 5'd0;
            else
                length_bin = units[4:0] - 5'd1;
        end
    endfunction

    function [4:0] fold;
        input [15:0] value;
        begin
            fold = value[4:0] ^ value[9:5] ^ value[14:10] ^ {4'd0, value[15]};
        end
    endfunction

    // Issue register, held for the whole slot

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_ports <= 1'b0;
        end else if (phase) begin
            issue_valid <= pop;
            issue_ports <= pop & head[70];
        end
    end

    // The head is loaded in every odd cycle, popped or not, to keep the export's claim off the data enables.
    always @(posedge clk) begin
        if (phase) begin
            issue_slot <= head[69:64];
            issue_length <= head_length;
            issue_source <= head_source;
            issue_destination <= head_destination;
            issue_ttl_flags <= head_ttl_flags;
            issue_length_bin <= length_bin(head_length[15:5]);
            issue_source_bin <= fold(head_source);
            issue_destination_bin <= fold(head_destination);
            issue_ttl_flags_bin <= fold(head_ttl_flags);
        end
    end

endmodule
