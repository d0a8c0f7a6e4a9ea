// This block merges the eight ports' top-k lists, one slot and one field at a time.
// We ask the ports for the field in turn and fold every response into a single
// candidate list, in order of first appearance. The two entries of each beat are
// matched against the whole list in one stage, read, summed and appended in the
// next, and their counts are written back in the third.
module afg_merge #(
    parameter TOPK_DEPTH = 8
) (
    input                            clk,
    input                            reset,

    input                            epoch_end,
    input      [16:0]                running_length,
    input                            stop,
    output                           idle,

    output     [5:0]                 lookup_slot,
    input      [31:0]                lookup_limits,

    output reg                       request,
    output reg [5:0]                 request_slot,
    output reg [1:0]                 request_field,
    input      [7:0]                 response_waiting,

    input      [7:0]                 response_valid,
    input      [7:0]                 response_last,
    input      [511:0]               response_data,

    output reg                       epoch_start,
    output reg [15:0]                epoch_number,
    output reg [16:0]                epoch_length,
    output reg [5:0]                 slot,
    output reg [1:0]                 field,
    output reg [23:0]                total,
    output     [7:0]                 limit,
    output reg                       total_ready,
    output reg                       test_start,
    output reg                       status_start,
    input                            test_done,

    output reg [8*TOPK_DEPTH-1:0]    list_valid,
    output     [19*8*TOPK_DEPTH-1:0] list_count,
    output reg [8*TOPK_DEPTH-1:0]    write_a,
    output reg [8*TOPK_DEPTH-1:0]    write_b,
    output reg [18:0]                write_sum_a,
    output reg [18:0]                write_sum_b,
    input      [8*TOPK_DEPTH-1:0]    pick,
    output reg [15:0]                pick_value,
    output     [18:0]                pick_count
);

    localparam ENTRIES = 8 * TOPK_DEPTH;

    localparam IDLE = 3'd0;
    localparam FIELD = 3'd1;
    localparam COLLECT = 3'd2;
    localparam DRAIN = 3'd3;
    localparam TEST = 3'd4;
    localparam STATUS = 3'd5;

    reg [2:0] state;
    reg [2:0] port;
    reg       stop_q;
    reg       pending;
    reg [16:0] pending_length;

    assign idle = (state == IDLE);
    assign lookup_slot = slot;

    // Response register at the merge
    reg        rx_valid;
    reg        rx_last;
    reg [63:0] rx_data;
    reg [2:0]  rx_beat;

    reg [63:0] gathered_data;
    reg        gathered_last;
    integer p;

    // Only the port that was asked drives a valid beat, so the ports are ORed.
    always @(*) begin
        gathered_data = 64'd0;
        gathered_last = 1'b0;
        for (p = 0; p < 8; p = p + 1) begin
            gathered_data = gathered_data | (response_data[64*p +: 64] & {64{response_valid[p]}});
            gathered_last = gathered_last | (response_last[p] & response_valid[p]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            rx_valid <= 1'b0;
            rx_last <= 1'b0;
            rx_beat <= 3'd0;
        end else begin
            rx_valid <= |response_valid;
            rx_last <= gathered_last;
            // A partition in a memory test can still answer from its record buffer just after a stopped
            // merge has gone idle, and the clamps then cut the response, so the count restarts in IDLE.
            if (state == IDLE)
                rx_beat <= 3'd0;
            else if (rx_valid)
                rx_beat <= rx_last ? 3'd0 : rx_beat + 3'd1;
        end
    end

    always @(posedge clk) begin
        rx_data <= gathered_data;
    end

    wire header = rx_valid & (rx_beat == 3'd0);
    wire ending = rx_valid & rx_last;

    // Profile limits, read once per slot
    reg [2:0]  lookup_delay;
    reg [31:0] slot_limits;

    assign limit = slot_limits[8*field +: 8];

    always @(posedge clk) begin
        if (lookup_delay[2])
            slot_limits <= lookup_limits;
    end

    // A stopped merge waits for every response that a slice still waits for,
    // which leaves out a partition in a memory test. The slices see stop one
    // cycle late, like stop_q, so no request can follow quiet.
    wire quiet = ~|response_waiting & ~|response_valid & ~rx_valid & (rx_beat == 3'd0);

    always @(posedge clk) begin
        if (reset)
            stop_q <= 1'b1;
        else
            stop_q <= stop;
    end

    // Sequence
    wire start = (state == IDLE) & ~stop & (pending | epoch_end);
    wire last_field = (field == 2'd3);
    wire last_slot = (slot == 6'd63);

    // A field is launched from FIELD at an epoch start, and otherwise straight
    // from TEST once the share test is done with the previous field.
    wire       next = (state == TEST) & test_done;
    wire       launch = ~stop & ((state == FIELD) | (next & ~(last_field & last_slot)));
    wire [1:0] launch_field = next ? field + 2'd1 : field;
    wire [5:0] launch_slot = (next & last_field) ? slot + 6'd1 : slot;

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            pending <= 1'b0;
            epoch_number <= 16'hFFFF;
            slot <= 6'd0;
            field <= 2'd0;
            port <= 3'd0;
            request <= 1'b0;
            lookup_delay <= 3'd0;
            epoch_start <= 1'b0;
            total_ready <= 1'b0;
            test_start <= 1'b0;
            status_start <= 1'b0;
        end else begin
            request <= 1'b0;
            lookup_delay <= {lookup_delay[1:0], 1'b0};
            epoch_start <= 1'b0;
            total_ready <= 1'b0;
            test_start <= 1'b0;
            status_start <= 1'b0;

            if (stop)
                pending <= 1'b0;
            else if (start)
                pending <= pending & epoch_end;
            else if (epoch_end & (state != IDLE))
                pending <= 1'b1;

            if (launch) begin
                request <= 1'b1;
                port <= 3'd0;
                total_ready <= (launch_field != 2'd0);
            end

            case (state)
                IDLE:
                    if (start) begin
                        state <= FIELD;
                        epoch_number <= epoch_number + 16'd1;
                        epoch_length <= pending ? pending_length : running_length;
                        epoch_start <= 1'b1;
                        slot <= 6'd0;
                        field <= 2'd0;
                        lookup_delay <= 3'b001;
                    end
                FIELD:
                    if (stop)
                        state <= IDLE;
                    else
                        state <= COLLECT;
                COLLECT: begin
                    if (header & (port == 3'd7) & (field == 2'd0))
                        total_ready <= 1'b1;
                    if (ending)
                        port <= port + 3'd1;
                    if (stop_q & stop) begin
                        if (quiet)
                            state <= IDLE;
                    end else if (ending & (port == 3'd7))
                        state <= DRAIN;
                end
                DRAIN:
                    if (stop)
                        state <= IDLE;
                    else begin
                        state <= TEST;
                        test_start <= 1'b1;
                    end
                TEST:
                    if (stop)
                        state <= IDLE;
                    else if (test_done) begin
                        field <= launch_field;
                        slot <= launch_slot;
                        if (last_field & last_slot) begin
                            state <= STATUS;
                            status_start <= 1'b1;
                        end else
                            state <= COLLECT;
                        if (last_field)
                            lookup_delay <= 3'b001;
                    end
                default:
                    if (stop | test_done)
                        state <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (epoch_end)
            pending_length <= running_length;
    end

    // Slot and field of the request chain
    always @(posedge clk) begin
        if (launch) begin
            request_slot <= launch_slot;
            request_field <= launch_field;
        end
    end

    // Slot total, from the first beat of each field 0 response
    always @(posedge clk) begin
        if (launch & (launch_field == 2'd0))
            total <= 24'd0;
        else if (header & (state == COLLECT) & (field == 2'd0))
            total <= total + {3'd0, rx_data[20:0]};
    end

    // Candidate list
    reg [16*ENTRIES-1:0] list_value;
    reg [19*ENTRIES-1:0] list_total;

    assign list_count = list_total;

    // Match stage
    wire        entry_beat = rx_valid & (rx_beat != 3'd0) & (state == COLLECT);
    wire [15:0] value_a = rx_data[31:16];
    wire [15:0] count_a = rx_data[15:0];
    wire [15:0] value_b = rx_data[63:48];
    wire [15:0] count_b = rx_data[47:32];
    wire        use_a = entry_beat & (count_a != 16'd0);
    wire        use_b = entry_beat & (count_b != 16'd0);

    reg [ENTRIES-1:0] hit_a;
    reg [ENTRIES-1:0] hit_b;
    integer m;

    always @(*) begin
        for (m = 0; m < ENTRIES; m = m + 1) begin
            hit_a[m] = use_a & list_valid[m] & (list_value[16*m +: 16] == value_a);
            hit_b[m] = use_b & list_valid[m] & (list_value[16*m +: 16] == value_b);
        end
    end

    reg               match_use_a;
    reg               match_use_b;
    reg [ENTRIES-1:0] match_a;
    reg [ENTRIES-1:0] match_b;
    reg [15:0]        match_value_a;
    reg [15:0]        match_count_a;
    reg [15:0]        match_value_b;
    reg [15:0]        match_count_b;

    always @(posedge clk) begin
        if (reset) begin
            match_use_a <= 1'b0;
            match_use_b <= 1'b0;
            match_a <= {ENTRIES{1'b0}};
            match_b <= {ENTRIES{1'b0}};
        end else begin
            match_use_a <= use_a;
            match_use_b <= use_b;
            match_a <= hit_a;
            match_b <= hit_b;
        end
    end

    always @(posedge clk) begin
        match_value_a <= value_a;
        match_count_a <= count_a;
        match_value_b <= value_b;
        match_count_b <= count_b;
    end

    // Read stage. The matched counts are read and summed here, and appends
    // take their candidates at once, so the next port's first beat, two cycles
    // behind this port's last, already matches against them. Entries of one
    // port are distinct, so the two lanes never touch the same candidate, and
    // a port's later beats never need the candidates that its earlier beats
    // are still writing.
    reg [18:0] read_a;
    reg [18:0] read_b;
    integer r;

    always @(*) begin
        read_a = 19'd0;
        read_b = 19'd0;
        pick_value = 16'd0;
        for (r = 0; r < ENTRIES; r = r + 1) begin
            read_a = read_a | (list_total[19*r +: 19] & {19{match_a[r] | pick[r]}});
            read_b = read_b | (list_total[19*r +: 19] & {19{match_b[r]}});
            pick_value = pick_value | (list_value[16*r +: 16] & {16{pick[r]}});
        end
    end

    assign pick_count = read_a;

    wire               append_a = match_use_a & ~|match_a;
    wire               append_b = match_use_b & ~|match_b;
    wire [ENTRIES-1:0] free = ~list_valid & {list_valid[ENTRIES-2:0], 1'b1};
    wire [ENTRIES-1:0] place_a = append_a ? free : {ENTRIES{1'b0}};
    wire [ENTRIES-1:0] place_b = ~append_b ? {ENTRIES{1'b0}} : append_a ? {free[ENTRIES-2:0], 1'b0} : free;
    wire [ENTRIES-1:0] keep = ~(place_a | place_b);

    always @(posedge clk) begin
        if (reset | launch)
            list_valid <= {ENTRIES{1'b0}};
        else
            list_valid <= list_valid | place_a | place_b;
    end

    // Two appends in one beat take neighbouring candidates, so the even and
    // the odd candidates each need only one value bus.
    reg         fill_odd;
    wire [15:0] first_value = append_a ? match_value_a : match_value_b;
    wire [15:0] even_value = fill_odd ? match_value_b : first_value;
    wire [15:0] odd_value = fill_odd ? first_value : match_value_b;

    always @(posedge clk) begin
        if (reset | launch)
            fill_odd <= 1'b0;
        else
            fill_odd <= fill_odd ^ append_a ^ append_b;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_a <= {ENTRIES{1'b0}};
            write_b <= {ENTRIES{1'b0}};
        end else begin
            write_a <= match_a | place_a;
            write_b <= match_b | place_b;
        end
    end

    always @(posedge clk) begin
        write_sum_a <= read_a + {3'd0, match_count_a};
        write_sum_b <= read_b + {3'd0, match_count_b};
    end

    // Write stage. Each count takes lane a, lane b or itself. The selects are
    // one-hot, so the update is written as an AND-OR, which maps to one AO222
    // a bit instead of two muxes.
    wire [ENTRIES-1:0] hold = ~(write_a | write_b);

    genvar k;
    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : g_candidate
            always @(posedge clk) begin
                if (~keep[k])
                    list_value[16*k +: 16] <= (k % 2 == 1) ? odd_value : even_value;
                list_total[19*k +: 19] <= (list_total[19*k +: 19] & {19{hold[k]}}) |
                                          (write_sum_a & {19{write_a[k]}}) |
                                          (write_sum_b & {19{write_b[k]}});
            end
        end
    endgenerate

endmodule
