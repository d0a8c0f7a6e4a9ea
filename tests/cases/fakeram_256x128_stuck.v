// Model of the 256x128 macro with bit 77 of word 141 stuck at 0

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    // A write replaces the word and the read port shows the old contents.
    // With ce_in low the output is unknown after the edge.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= (addr_in == 8'd141) ? (wd_in & ~(128'd1 << 77)) : wd_in;
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
