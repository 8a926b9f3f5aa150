`timescale 1ns/1ps

module cfr_lane_tb;

    localparam integer MAX_FRAMES = 64;
    localparam integer FRAME = 512;
    localparam integer DRAIN_TICKS = 64;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         en = 1'b0;
    reg         scan_en = 1'b0;
    reg         in_valid = 1'b0;
    reg  [31:0] in_data = 32'd0;
    reg         in_inverse = 1'b0;
    reg         in_clip = 1'b0;
    reg  [15:0] clip_level = 16'd0;
    reg  [3:0]  gain = 4'd0;
    wire        out_valid;
    wire [8:0]  out_index;
    wire        out_inverse;
    wire        out_clip;
    wire [31:0] out_data;
    wire        res_valid;
    wire [8:0]  res_index;
    wire [31:0] res_data;

    always #0.5 clk = !clk;

    cfr_lane u_lane (
        .clk(clk),
        .rst(rst),
        .en(en),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_inverse(in_inverse),
        .in_clip(in_clip),
        .clip_level(clip_level),
        .gain(gain),
        .out_valid(out_valid),
        .out_index(out_index),
        .out_inverse(out_inverse),
        .out_clip(out_clip),
        .out_data(out_data),
        .res_valid(res_valid),
        .res_index(res_index),
        .res_data(res_data)
    );

    // vectors
    reg [31:0] frames [0:MAX_FRAMES*(FRAME+1)-1];
    reg [31:0] expected_out [0:MAX_FRAMES*FRAME-1];
    reg [31:0] expected_res [0:MAX_FRAMES*FRAME-1];
    reg [31:0] counts [0:1];
    integer    frame_count;
    integer    clip_count;
    integer    clip_frame [0:MAX_FRAMES-1];

    // stimulus settings
    string     vectors;
    integer    seed;
    integer    gap_percent;
    integer    hold_percent;
    integer    corrupt;
    integer    restart;
    reg [31:0] random_state;

    // bookkeeping
    integer    errors = 0;
    longint    tick = 0;
    longint    input_tick [0:MAX_FRAMES*FRAME-1];
    integer    taken = 0;
    integer    outputs = 0;
    integer    residuals = 0;
    integer    engine_latency = -1;
    integer    lane_latency = -1;
    integer    holds = 0;
    integer    gaps = 0;
    reg [31:0] last_out_data;
    reg [31:0] last_res_data;
    reg        was_enabled = 1'b0;

    function automatic [31:0] xorshift(input [31:0] value);
        reg [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift = x;
        end
    endfunction

    task automatic draw(input integer range, output integer value);
        begin
            random_state = xorshift(random_state);
            value = random_state % range;
        end
    endtask

    task automatic report(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("error at %0t: %s", $time, text);
            end
        end
    endtask

    // checks at every edge
    always @(posedge clk) begin
        if (!rst) begin
            if (!en) begin
                if (out_valid || res_valid) begin
                    report("a sample left while en was low");
                end
                if (was_enabled === 1'b0 && (out_data !== last_out_data || res_data !== last_res_data)) begin
                    report("outputs moved during a hold");
                end
            end

            if (out_valid) begin
                check_output();
            end
            if (res_valid) begin
                check_residual();
            end

            if (en && in_valid) begin
                input_tick[taken] = tick;
                taken = taken + 1;
            end
            if (en) begin
                tick = tick + 1;
            end
            was_enabled = en;
            last_out_data = out_data;
            last_res_data = res_data;
        end
    end

    task automatic check_output();
        integer frame;
        integer element;
        reg [31:0] header;
        integer latency;
        begin
            frame = outputs / FRAME;
            element = outputs % FRAME;
            header = frames[frame * (FRAME + 1)];
            if (outputs + 511 >= taken) begin
                report($sformatf("output %0d before the sample that pushes it out", outputs));
            end else begin
                latency = int'(tick - input_tick[outputs + 511]);
                if (engine_latency < 0) begin
                    engine_latency = latency;
                end else if (latency != engine_latency) begin
                    report($sformatf("output %0d after %0d cycles, earlier ones after %0d", outputs, latency, engine_latency));
                end
            end
            if (out_index !== element[8:0]) begin
                report($sformatf("frame %0d output %0d has index %0d", frame, element, out_index));
            end
            if (out_inverse !== header[20] || out_clip !== header[21]) begin
                report($sformatf("frame %0d output %0d has flags %b%b", frame, element, out_inverse, out_clip));
            end
            if (out_data !== expected_out[outputs]) begin
                report($sformatf("frame %0d %s output %0d is %08h, expected %08h", frame,
                                 header[20] ? "inverse" : "forward", element, out_data, expected_out[outputs]));
            end
            outputs = outputs + 1;
        end
    endtask

    task automatic check_residual();
        integer frame;
        integer element;
        integer stream;
        integer latency;
        begin
            frame = clip_frame[residuals / FRAME];
            element = residuals % FRAME;
            stream = frame * FRAME + element;
            if (stream + 511 >= taken) begin
                report($sformatf("residual %0d before the sample that pushes it out", residuals));
            end else begin
                latency = int'(tick - input_tick[stream + 511]);
                if (lane_latency < 0) begin
                    lane_latency = latency;
                end else if (latency != lane_latency) begin
                    report($sformatf("residual %0d after %0d cycles, earlier ones after %0d", residuals, latency, lane_latency));
                end
            end
            if (res_index !== element[8:0]) begin
                report($sformatf("frame %0d residual %0d has index %0d", frame, element, res_index));
            end
            if (res_data !== expected_res[residuals]) begin
                report($sformatf("frame %0d residual %0d is %08h, expected %08h", frame, element, res_data,
                                 expected_res[residuals]));
            end
            residuals = residuals + 1;
        end
    endtask

    // one cycle of stimulus; the sample is taken if en is high
    task automatic cycle(input reg offer, input [31:0] data, input reg inverse, input reg clip, output reg accepted);
        integer roll;
        integer length;
        begin
            @(negedge clk);
            en = 1'b1;
            if (holds > 0) begin
                en = 1'b0;
                holds = holds - 1;
            end else begin
                draw(1000, roll);
                if (roll < hold_percent * 10) begin
                    draw(100, length);
                    draw(20, roll);
                    holds = (roll == 0) ? 150 + length : length % 12;
                end
            end
            in_valid = 1'b0;
            if (gaps > 0) begin
                gaps = gaps - 1;
            end else if (offer) begin
                draw(1000, roll);
                if (roll < gap_percent * 10) begin
                    draw(100, length);
                    draw(20, roll);
                    gaps = (roll == 0) ? 200 + length : length % 8;
                end else begin
                    in_valid = 1'b1;
                end
            end
            in_data = in_valid ? data : 32'hxxxxxxxx;
            in_inverse = inverse;
            in_clip = clip;
            @(posedge clk);
            accepted = en && in_valid;
        end
    endtask

    task automatic idle(input integer ticks);
        reg accepted;
        longint stop_tick;
        begin
            stop_tick = tick + longint'(ticks);
            while (tick < stop_tick) begin
                cycle(1'b0, 32'd0, 1'b0, 1'b0, accepted);
            end
        end
    endtask

    integer frame;
    integer element;
    integer retired;
    reg     accepted;
    reg [31:0] header;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/lane/vectors";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("gaps=%d", gap_percent)) begin
            gap_percent = 20;
        end
        if (!$value$plusargs("holds=%d", hold_percent)) begin
            hold_percent = 5;
        end
        if (!$value$plusargs("corrupt=%d", corrupt)) begin
            corrupt = 0;
        end
        if (!$value$plusargs("restart=%d", restart)) begin
            restart = 0;
        end
        random_state = 32'h9e3779b9 ^ seed;

        $readmemh({vectors, "/frames.hex"}, frames);
        $readmemh({vectors, "/out.hex"}, expected_out);
        $readmemh({vectors, "/res.hex"}, expected_res);
        $readmemh({vectors, "/count.hex"}, counts);
        frame_count = counts[0];
        clip_count = counts[1];
        if (frame_count < 2 || frame_count > MAX_FRAMES) begin
            $fatal(1, "no usable vectors in %s", vectors);
        end
        retired = 0;
        for (frame = 0; frame < frame_count; frame = frame + 1) begin
            if (frames[frame * (FRAME + 1)][21]) begin
                clip_frame[retired] = frame;
                retired = retired + 1;
            end
        end
        if (retired != clip_count) begin
            $fatal(1, "count.hex says %0d clipped frames, frames.hex has %0d", clip_count, retired);
        end

        // a bad expected value, to see the checks fail
        if (corrupt != 0) begin
            expected_res[corrupt] = expected_res[corrupt] ^ 32'h1;
        end

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // With +restart=N the lane is reset after N samples have entered,
        // in mid-frame, and the vectors start again from the first frame.
        for (frame = 0; frame < frame_count; frame = frame + 1) begin
            if (restart > 0 && taken >= restart) begin
                @(negedge clk);
                rst = 1'b1;
                en = 1'b0;
                in_valid = 1'b0;
                repeat (3) @(negedge clk);
                $display("reset after %0d samples, %0d outputs and %0d residuals", taken, outputs, residuals);
                restart = 0;
                taken = 0;
                outputs = 0;
                residuals = 0;
                holds = 0;
                gaps = 0;
                frame = 0;
                rst = 1'b0;
            end
            header = frames[frame * (FRAME + 1)];

            // C and G change only once the lane has drained
            if (header[15:0] !== clip_level || header[19:16] !== gain) begin
                if (frame > 0 && (frames[(frame - 1) * (FRAME + 1)][21] || !frames[(frame - 1) * (FRAME + 1)][20])) begin
                    $fatal(1, "frame %0d changes C or G behind a frame that is not a drain", frame);
                end
                idle(DRAIN_TICKS);
                clip_level = header[15:0];
                gain = header[19:16];
            end

            element = 0;
            while (element < FRAME && !(restart > 0 && taken >= restart)) begin
                cycle(1'b1, frames[frame * (FRAME + 1) + 1 + element], header[20], header[21], accepted);
                if (accepted) begin
                    element = element + 1;
                end
            end
            if (restart > 0 && taken >= restart) begin
                frame = frame - 1;
            end
        end
        idle(DRAIN_TICKS);

        // the last frame only pushes its own first output out
        if (outputs != (frame_count - 1) * FRAME + 1) begin
            report($sformatf("%0d outputs, expected %0d", outputs, (frame_count - 1) * FRAME + 1));
        end
        if (residuals != clip_count * FRAME) begin
            report($sformatf("%0d residuals, expected %0d", residuals, clip_count * FRAME));
        end

        $display("frames %0d, outputs %0d, residuals %0d, cycles %0d, en cycles %0d", frame_count, outputs,
                 residuals, $time, tick);
        $display("latency after the inherent delay: engine %0d cycles, residual %0d cycles", engine_latency, lane_latency);
        if (errors != 0) begin
            $fatal(1, "%0d errors", errors);
        end
        $display("lane testbench passed");
        $finish;
    end

endmodule
