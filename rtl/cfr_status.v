module cfr_status (
    input  wire        clk,
    input  wire        rst,
    input  wire        cfg_rst,

    input  wire [2:0]  command,
    input  wire [1:0]  resume_in,
    output reg         clear_core_reset,
    output reg  [1:0]  resume,
    output reg         inject,
    output reg         core_reset,

    input  wire        busy,
    input  wire        symbol_done,
    input  wire        grid_framing,
    input  wire        grid_discard,
    input  wire [1:0]  sec,
    input  wire [1:0]  ded,
    input  wire        coef_framing,
    input  wire        coef_discard,
    input  wire [1:0]  slot_valid,
    input  wire        active_slot,

    output wire [8:0]  status,
    output reg  [15:0] sec_count,
    output reg  [15:0] ded_count,
    output reg  [15:0] grid_discard_count,
    output reg  [15:0] coef_discard_count,
    output reg  [15:0] symbol_count
);

    reg  [2:0]  command_seen;
    reg         clear_status;
    reg  [3:0]  sticky;

    wire        held;
    wire [2:0]  toggled;

    // command edge detection
    // The seen copy follows the toggles in every cycle, reset included, so
    // a reset on either side leaves both copies equal and issues nothing.
    assign held = rst || cfg_rst;
    assign toggled = command ^ command_seen;

    always @(posedge clk) begin
        command_seen <= command;
        if (held) begin
            clear_core_reset <= 1'b0;
            clear_status <= 1'b0;
            inject <= 1'b0;
        end else begin
            clear_core_reset <= toggled[0];
            clear_status <= toggled[1];
            inject <= toggled[2];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            resume <= 2'b00;
        end else if (!cfg_rst && toggled[0]) begin
            resume <= resume_in;
        end
    end

    // core reset bit
    // It falls the cycle after the clear pulse, so a stream has taken its
    // resume bit before its ready can rise.
    always @(posedge clk) begin
        if (rst) begin
            core_reset <= 1'b1;
        end else if (clear_core_reset) begin
            core_reset <= 1'b0;
        end
    end

    // sticky bits
    always @(posedge clk) begin
        if (rst || clear_status) begin
            sticky <= 4'b0000;
        end else begin
            sticky <= sticky | {symbol_done, |ded, coef_framing, grid_framing};
        end
    end

    // error and discard counters
    always @(posedge clk) begin
        if (rst || clear_status) begin
            sec_count <= 16'd0;
            ded_count <= 16'd0;
            grid_discard_count <= 16'd0;
            coef_discard_count <= 16'd0;
        end else begin
            sec_count <= saturate(sec_count, sec);
            ded_count <= saturate(ded_count, ded);
            grid_discard_count <= saturate(grid_discard_count, {1'b0, grid_discard});
            coef_discard_count <= saturate(coef_discard_count, {1'b0, coef_discard});
        end
    end

    // completed symbols
    always @(posedge clk) begin
        if (rst) begin
            symbol_count <= 16'd0;
        end else if (symbol_done) begin
            symbol_count <= symbol_count + 16'd1;
        end
    end

    assign status = {sticky, active_slot, slot_valid, busy, core_reset};

    function automatic [15:0] saturate;
        input [15:0] count;
        input [1:0]  step;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {15'd0, step};
            saturate = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

endmodule
