module cfr_csr #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [11:0]  awaddr,
    input  wire         awvalid,
    output wire         awready,
    input  wire [31:0]  wdata,
    input  wire [3:0]   wstrb,
    input  wire         wvalid,
    output wire         wready,
    output wire [1:0]   bresp,
    output wire         bvalid,
    input  wire         bready,
    input  wire [11:0]  araddr,
    input  wire         arvalid,
    output wire         arready,
    output reg  [31:0]  rdata,
    output wire [1:0]   rresp,
    output wire         rvalid,
    input  wire         rready,
    output reg          irq,

    output reg          enable,
    output reg  [15:0]  clip_level,
    output wire [3:0]   gain,
    output reg  [7:0]   user_mod,
    output reg  [127:0] user_pref,
    output reg  [1:0]   resume,
    output reg  [27:0]  inject,
    output reg  [2:0]   command,

    input  wire [8:0]   status,
    input  wire [15:0]  sec_count,
    input  wire [15:0]  ded_count,
    input  wire [15:0]  grid_discard,
    input  wire [15:0]  coef_discard,
    input  wire [15:0]  symbol_cycles,
    input  wire [15:0]  symbol_count
);

    localparam [9:0] ID = 10'h000;
    localparam [9:0] CTRL = 10'h001;
    localparam [9:0] COMMAND = 10'h002;
    localparam [9:0] RESUME = 10'h003;
    localparam [9:0] STATUS = 10'h004;
    localparam [9:0] IRQ_ENABLE = 10'h005;
    localparam [9:0] CLIP_LEVEL = 10'h006;
    localparam [9:0] RESIDUAL_GAIN = 10'h007;
    localparam [9:0] SEC_COUNT = 10'h010;
    localparam [9:0] DED_COUNT = 10'h011;
    localparam [9:0] GRID_DISCARD = 10'h012;
    localparam [9:0] COEF_DISCARD = 10'h013;
    localparam [9:0] SYMBOL_CYCLES = 10'h014;
    localparam [9:0] SYMBOL_COUNT = 10'h015;
    localparam [9:0] INJECT = 10'h016;

    localparam [31:0] ID_VALUE = {24'h434652, 8'd0} | LANES;

    reg         aw_full;
    reg  [9:0]  aw_word;
    reg         w_full;
    reg  [31:0] w_data;
    reg  [3:0]  w_strb;
    reg         b_pending;
    reg         r_pending;
    reg  [3:0]  irq_enable;
    reg  [3:0]  gain_field;

    wire        write;
    wire        user_word;
    wire [1:0]  user;
    integer     index;
    wire [31:0] mask;
    reg  [31:0] read_value;

    // write channel
    // Address and data are held apart, so they may arrive in either order;
    // the register write and the response follow once both are in.
    assign awready = !rst && !aw_full && !b_pending;
    assign wready = !rst && !w_full && !b_pending;
    assign bvalid = !rst && b_pending;
    assign bresp = 2'b00;

    assign write = aw_full && w_full;

    always @(posedge clk) begin
        if (rst) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            b_pending <= 1'b0;
        end else begin
            if (awvalid && awready) begin
                aw_full <= 1'b1;
            end
            if (wvalid && wready) begin
                w_full <= 1'b1;
            end
            if (write) begin
                aw_full <= 1'b0;
                w_full <= 1'b0;
                b_pending <= 1'b1;
            end else if (b_pending && bready) begin
                b_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (awvalid && awready) begin
            aw_word <= awaddr[11:2];
        end
        if (wvalid && wready) begin
            w_data <= wdata;
            w_strb <= wstrb;
        end
    end

    // USER_MOD and USER_PREF pairs from 0x020
    assign user_word = aw_word[9:3] == 7'h01;
    assign user = aw_word[2:1];

    // byte strobes
    assign mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

    // registers
    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            command <= 3'b000;
            resume <= 2'b00;
            irq_enable <= 4'b0000;
            clip_level <= 16'hFFFF;
            gain_field <= 4'd5;
            inject <= 28'd0;
            user_mod <= 8'd0;
            user_pref <= 128'd0;
        end else if (write) begin
            case (aw_word)
                CTRL: begin
                    enable <= (enable & ~mask[0]) | (w_data[0] & mask[0]);
                end
                COMMAND: begin
                    command <= command ^ (w_data[2:0] & mask[2:0]);
                end
                RESUME: begin
                    resume <= (resume & ~mask[1:0]) | (w_data[1:0] & mask[1:0]);
                end
                IRQ_ENABLE: begin
                    irq_enable <= (irq_enable & ~mask[8:5]) | (w_data[8:5] & mask[8:5]);
                end
                CLIP_LEVEL: begin
                    clip_level <= (clip_level & ~mask[15:0]) | (w_data[15:0] & mask[15:0]);
                end
                RESIDUAL_GAIN: begin
                    gain_field <= (gain_field & ~mask[3:0]) | (w_data[3:0] & mask[3:0]);
                end
                INJECT: begin
                    inject <= (inject & ~mask[27:0]) | (w_data[27:0] & mask[27:0]);
                end
                default: begin
                end
            endcase
            // constant part-selects only; a variable one becomes a
            // negative shift in some readers of the RTL
            for (index = 0; index < 4; index = index + 1) begin
                if (user_word && !aw_word[0] && user == index) begin
                    user_mod[2 * index +: 2] <= (user_mod[2 * index +: 2] & ~mask[1:0]) | (w_data[1:0] & mask[1:0]);
                end
                if (user_word && aw_word[0] && user == index) begin
                    user_pref[32 * index +: 32] <= (user_pref[32 * index +: 32] & ~mask) | (w_data & mask);
                end
            end
        end
    end

    assign gain = (gain_field > 4'd9) ? 4'd9 : gain_field;

    // read channel
    assign arready = !rst && !r_pending;
    assign rvalid = !rst && r_pending;
    assign rresp = 2'b00;

    always @(*) begin
        read_value = 32'd0;
        case (araddr[11:2])
            ID: read_value = ID_VALUE;
            CTRL: read_value[0] = enable;
            RESUME: read_value[1:0] = resume;
            STATUS: read_value[8:0] = status;
            IRQ_ENABLE: read_value[8:5] = irq_enable;
            CLIP_LEVEL: read_value[15:0] = clip_level;
            RESIDUAL_GAIN: read_value[3:0] = gain_field;
            10'h008: read_value[1:0] = user_mod[1:0];
            10'h009: read_value = user_pref[31:0];
            10'h00A: read_value[1:0] = user_mod[3:2];
            10'h00B: read_value = user_pref[63:32];
            10'h00C: read_value[1:0] = user_mod[5:4];
            10'h00D: read_value = user_pref[95:64];
            10'h00E: read_value[1:0] = user_mod[7:6];
            10'h00F: read_value = user_pref[127:96];
            SEC_COUNT: read_value[15:0] = sec_count;
            DED_COUNT: read_value[15:0] = ded_count;
            GRID_DISCARD: read_value[15:0] = grid_discard;
            COEF_DISCARD: read_value[15:0] = coef_discard;
            SYMBOL_CYCLES: read_value[15:0] = symbol_cycles;
            SYMBOL_COUNT: read_value[15:0] = symbol_count;
            INJECT: read_value[27:0] = inject;
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            r_pending <= 1'b0;
            rdata <= 32'd0;
        end else if (arvalid && arready) begin
            r_pending <= 1'b1;
            rdata <= read_value;
        end else if (r_pending && rready) begin
            r_pending <= 1'b0;
        end
    end

    // interrupt
    always @(posedge clk) begin
        if (rst) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status[8:5] & irq_enable);
        end
    end

endmodule
