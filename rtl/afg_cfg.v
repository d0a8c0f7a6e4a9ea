// Configuration registers. Entries from the configuration FIFO are popped as soon
// as they arrive, registered and applied in the next cycle, in the order they were
// sent. The merge reads a slot's profile and then that profile's four limits
// through a two-stage registered lookup.
module afg_cfg (
    input             clk,
    input             reset,

    input             fifo_empty,
    input      [24:0] fifo_data,
    output            fifo_read,

    input      [5:0]  lookup_slot,
    output reg [31:0] lookup_limits,

    output reg [16:0] epoch_length,
    output reg [31:0] malformed
);

    localparam LENGTH_MIN = 17'd16384;
    localparam LENGTH_MAX = 17'd125000;
    localparam LENGTH_RESET = 17'd100000;

    // Entry register
    reg        entry_valid;
    reg [1:0]  entry_code;
    reg [5:0]  entry_index;
    reg [16:0] entry_value;

    assign fifo_read = ~fifo_empty;

    always @(posedge clk) begin
        if (reset)
            entry_valid <= 1'b0;
        else
            entry_valid <= fifo_read;
    end

    // The entry is taken in every cycle and used only when valid, which keeps
    // the FIFO's empty flag off the 25 data bits.
    always @(posedge clk) begin
        entry_code <= fifo_data[24:23];
        entry_index <= fifo_data[22:17];
        entry_value <= fifo_data[16:0];
    end

    wire write_limit = entry_valid & (entry_code == 2'd1);
    wire write_slot = entry_valid & (entry_code == 2'd2);
    wire write_length = entry_valid & (entry_code == 2'd3);
    wire count_malformed = entry_valid & (entry_code == 2'd0);

    // Limits, indexed {profile, field}
    reg [511:0] limit_table;
    // Profiles, indexed by slot
    reg [255:0] slot_table;

    // Reset is written as a write of zero to every entry, so each bit needs one
    // mux and no separate reset gate.
    wire [7:0] limit_data = entry_value[7:0] & {8{~reset}};
    wire [3:0] profile_data = entry_value[3:0] & {4{~reset}};

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_entry
            always @(posedge clk) begin
                if (reset | (write_limit & (entry_index == k)))
                    limit_table[8*k +: 8] <= limit_data;
            end

            always @(posedge clk) begin
                if (reset | (write_slot & (entry_index == k)))
                    slot_table[4*k +: 4] <= profile_data;
            end
        end
    endgenerate

    // Epoch length, clamped on write
    always @(posedge clk) begin
        if (reset)
            epoch_length <= LENGTH_RESET;
        else if (write_length) begin
            if (entry_value < LENGTH_MIN)
                epoch_length <= LENGTH_MIN;
            else if (entry_value > LENGTH_MAX)
                epoch_length <= LENGTH_MAX;
            else
                epoch_length <= entry_value;
        end
    end

    // Malformed packet count
    always @(posedge clk) begin
        if (reset)
            malformed <= 32'd0;
        else if (count_malformed & (malformed != 32'hFFFF_FFFF))
            malformed <= malformed + 32'd1;
    end

    // Lookup
    reg [3:0]  lookup_profile;
    reg [3:0]  profile_next;
    reg [31:0] limits_next;
    integer n;

    always @(*) begin
        profile_next = 4'd0;
        for (n = 0; n < 64; n = n + 1)
            profile_next = profile_next | (slot_table[4*n +: 4] & {4{lookup_slot == n}});
        limits_next = 32'd0;
        for (n = 0; n < 16; n = n + 1)
            limits_next = limits_next | (limit_table[32*n +: 32] & {32{lookup_profile == n}});
    end

    always @(posedge clk) begin
        lookup_profile <= profile_next;
        lookup_limits <= limits_next;
    end

endmodule
