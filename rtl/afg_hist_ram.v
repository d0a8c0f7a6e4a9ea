// Histogram memory, 256 words of 128 bits

module afg_hist_ram (
    input          clk,
    input          scan_en,
    input          test_mode,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    // Scan shift toggles every flop, so we block the macro to keep it from being written.
    wire shift = scan_en & test_mode;
    wire enable = ce & ~shift;

    fakeram_256x128 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
