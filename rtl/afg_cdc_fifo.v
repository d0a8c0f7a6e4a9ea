// Asynchronous FIFO between two clock domains with Gray-coded pointers. Each side
// keeps a binary and a Gray pointer and compares its own Gray pointer with a
// two-flop synchronized copy of the other side's, so full and empty are
// pessimistic and never false. The storage is written on the write clock and read
// through a mux on the read clock; an entry is read only after its pointer update
// has crossed.
module afg_cdc_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 2
) (
    input                   wr_clk,
    input                   wr_reset,
    input                   wr_en,
    input  [WIDTH-1:0]      wr_data,
    output                  wr_full,
    output [DEPTH_LOG2:0]   wr_used,

    input                   rd_clk,
    input                   rd_reset,
    input                   rd_en,
    output [WIDTH-1:0]      rd_data,
    output                  rd_empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PW = DEPTH_LOG2 + 1;

    reg [WIDTH*DEPTH-1:0] storage;

    reg  [PW-1:0] wr_binary;
    reg  [PW-1:0] wr_gray;
    reg  [PW-1:0] rd_binary;
    reg  [PW-1:0] rd_gray;
    wire [PW-1:0] rd_gray_sync;
    wire [PW-1:0] wr_gray_sync;

    // Pointer crossings
    afg_sync #(.WIDTH(PW)) u_rd_to_wr (
        .clk(wr_clk),
        .d(rd_gray),
        .q(rd_gray_sync)
    );

    afg_sync #(.WIDTH(PW)) u_wr_to_rd (
        .clk(rd_clk),
        .d(wr_gray),
        .q(wr_gray_sync)
    );

    // Write side
    wire          push = wr_en & ~wr_full & ~wr_reset;
    wire [PW-1:0] wr_binary_next = wr_binary + {{(PW-1){1'b0}}, 1'b1};

    assign wr_full = (wr_gray == {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]});

    reg [PW-1:0] rd_binary_sync;
    integer i;
    always @(*) begin
        rd_binary_sync[PW-1] = rd_gray_sync[PW-1];
        for (i = PW - 2; i >= 0; i = i - 1)
            rd_binary_sync[i] = rd_binary_sync[i+1] ^ rd_gray_sync[i];
    end

    assign wr_used = wr_binary - rd_binary_sync;

    always @(posedge wr_clk) begin
        if (wr_reset) begin
            wr_binary <= {PW{1'b0}};
            wr_gray <= {PW{1'b0}};
        end else if (push) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // One write enable per entry. A variable part-select here comes out of Yosys as a negative shift, and the
    // simulator of the sign-off's Yosys-read RTL evaluates that as zero.
    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            always @(posedge wr_clk) begin
                if (push && wr_binary[DEPTH_LOG2-1:0] == k)
                    storage[WIDTH*k +: WIDTH] <= wr_data;
            end
        end
    endgenerate

    // Read side
    wire          pop = rd_en & ~rd_empty;
    wire [PW-1:0] rd_binary_next = rd_binary + {{(PW-1){1'b0}}, 1'b1};

    assign rd_empty = rd_reset | (rd_gray == wr_gray_sync);
    reg [WIDTH-1:0] rd_word;
    integer n;

    always @(*) begin
        rd_word = {WIDTH{1'b0}};
        for (n = 0; n < DEPTH; n = n + 1)
            rd_word = rd_word | (storage[WIDTH*n +: WIDTH] & {WIDTH{rd_binary[DEPTH_LOG2-1:0] == n}});
    end

    assign rd_data = rd_word;

    always @(posedge rd_clk) begin
        if (rd_reset) begin
            rd_binary <= {PW{1'b0}};
            rd_gray <= {PW{1'b0}};
        end else if (pop) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

endmodule
