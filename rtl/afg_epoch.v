// Epoch timer
module afg_epoch (
    input             clk,
    input             reset,
    input             run,
    input      [16:0] length,

    output reg        epoch_end,
    output reg [16:0] running_length
);

    reg [16:0] count;
    reg [16:0] last;

    // The timer restarts from zero and takes the configured length whenever it
    // is held, so the first end comes one full epoch after run rises.
    always @(posedge clk) begin
        if (reset | ~run) begin
            count <= 17'd0;
            last <= length - 17'd1;
            running_length <= length;
            epoch_end <= 1'b0;
        end else if (count == last) begin
            count <= 17'd0;
            last <= length - 17'd1;
            running_length <= length;
            epoch_end <= 1'b1;
        end else begin
            count <= count + 17'd1;
            epoch_end <= 1'b0;
        end
    end

endmodule
