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

    input  wire        symbol_begin,
    input  wire        symbol_abort,
    input  wire        symbol_end,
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
    output reg  [15:0] symbol_cycles,
    output reg  [15:0] symbol_count
);

    reg  [2:0]  command_seen;
    reg         clear_status;
    reg  [3:0]  sticky;
    reg         first_valid;
    reg  [15:0] first_cycles;
    reg         second_valid;
    reg  [15:0] second_cycles;
    reg         next_first_valid;
    reg  [15:0] next_first_cycles;
    reg         next_second_valid;
    reg  [15:0] next_second_cycles;

    wire        held;
    wire [2:0]  toggled;
    wire        busy;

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
            sticky <= sticky | {symbol_end, |ded, coef_framing, grid_framing};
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
            sec_count <= saturate(sec_count, {1'b0, sec[0]} + {1'b0, sec[1]});
            ded_count <= saturate(ded_count, {1'b0, ded[0]} + {1'b0, ded[1]});
            grid_discard_count <= saturate(grid_discard_count, {1'b0, grid_discard});
            coef_discard_count <= saturate(coef_discard_count, {1'b0, coef_discard});
        end
    end

    // symbol timing
    // Two symbols can be in flight: one still loading its grid while the
    // one before it drains. Each has its own counter, the oldest first.
    // A begin and an abort in one cycle are a symbol cut at its first beat.
    always @(*) begin
        next_first_valid = first_valid;
        next_first_cycles = saturate(first_cycles, {1'b0, first_valid});
        next_second_valid = second_valid;
        next_second_cycles = saturate(second_cycles, {1'b0, second_valid});

        if (symbol_end) begin
            next_first_valid = second_valid;
            next_first_cycles = next_second_cycles;
            next_second_valid = 1'b0;
        end

        if (symbol_abort && !symbol_begin) begin
            if (next_second_valid) begin
                next_second_valid = 1'b0;
            end else begin
                next_first_valid = 1'b0;
            end
        end

        if (symbol_begin && !symbol_abort) begin
            if (next_first_valid) begin
                next_second_valid = 1'b1;
                next_second_cycles = 16'd1;
            end else begin
                next_first_valid = 1'b1;
                next_first_cycles = 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            first_valid <= 1'b0;
            first_cycles <= 16'd0;
            second_valid <= 1'b0;
            second_cycles <= 16'd0;
            symbol_cycles <= 16'd0;
            symbol_count <= 16'd0;
        end else begin
            first_valid <= next_first_valid;
            first_cycles <= next_first_cycles;
            second_valid <= next_second_valid;
            second_cycles <= next_second_cycles;
            if (symbol_end && first_valid) begin
                symbol_cycles <= saturate(first_cycles, 2'd1);
            end
            if (symbol_end) begin
                symbol_count <= symbol_count + 16'd1;
            end
        end
    end

    assign busy = first_valid || second_valid;
    assign status = {sticky, active_slot, slot_valid, busy, core_reset};

    function [15:0] saturate;
        input [15:0] count;
        input [1:0]  step;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {15'd0, step};
            saturate = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

endmodule
