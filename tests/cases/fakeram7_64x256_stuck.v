// Model of the 64x256 macro with bit 200 of word 63 stuck at 1

module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input      [5:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [255:0] mem [0:63];

    // A write replaces the word and the read port shows the old contents.
    // With ce_in low the output is unknown after the edge.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= (addr_in == 6'd63) ? (wd_in | (256'd1 << 200)) : wd_in;
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
