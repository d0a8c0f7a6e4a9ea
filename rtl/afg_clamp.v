// Isolation clamp on partition outputs, low while enable is low
module afg_clamp #(
    parameter WIDTH = 1
) (
    input              enable,
    input  [WIDTH-1:0] in,
    output [WIDTH-1:0] out
);

    // Kit cells rather than an assign, so synthesis keeps one AND per output
    // and the isolation check finds them by name.
    genvar k;
    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : g_bit
            AND2x2_ASAP7_75t_R u_and (
                .A(in[k]),
                .B(enable),
                .Y(out[k])
            );
        end
    endgenerate

endmodule
