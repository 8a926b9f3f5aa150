module cfr_fft_delay_memory #(
    parameter ADDRESS_BITS = 6
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    en,
    input  wire                    shift,
    input  wire [ADDRESS_BITS:0]   slot,
    input  wire [31:0]             push,
    output wire [31:0]             pop,
    output wire                    write_enable,
    output reg  [ADDRESS_BITS-1:0] write_address,
    output reg  [63:0]             write_data,
    output wire                    read_enable,
    output reg  [ADDRESS_BITS-1:0] read_address,
    input  wire [63:0]             read_data
);

    // Two samples a word. The word of the next pair waits in a register, and
    // the pair after it is read at the odd sample of the current pair, so a
    // sample in every cycle never waits for the memory. A pair is written in
    // the first cycle with en after its odd sample, long before it is read
    // again.
    wire odd = slot[0];
    wire [ADDRESS_BITS-1:0] pair = slot[ADDRESS_BITS:1];

    reg [31:0] held;
    reg [63:0] current;
    reg [63:0] upcoming;
    reg        write_pending;
    reg        read_pending;

    assign pop = odd ? current[63:32] : current[31:0];
    assign read_enable = shift & odd;
    assign write_enable = write_pending & en;

    always @(posedge clk) begin
        if (shift && !odd) begin
            held <= push;
        end
        if (shift && odd) begin
            write_data <= {push, held};
            write_address <= pair;
            current <= upcoming;
        end
        if (read_pending && en) begin
            upcoming <= read_data;
        end
    end

    // The read address runs two pairs ahead of the slot and comes straight
    // from a register. The first sample after reset is odd (slot 1).
    always @(posedge clk) begin
        if (rst) begin
            read_address <= 2;
        end else if (shift && odd) begin
            read_address <= read_address + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
            read_pending <= 1'b0;
        end else if (en) begin
            write_pending <= shift & odd;
            read_pending <= shift & odd;
        end
    end

endmodule
