// Top-k memory, 64 words of 256 bits

module afg_topk_ram (
    input          clk,
    input          scan_en,
    input          test_mode,
    input          ce,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    // Scan shift toggles every flop, so we block the macro to keep it from being written.
    wire shift = scan_en & test_mode;
    wire enable = ce & ~shift;

    fakeram7_64x256 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
