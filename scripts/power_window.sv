`timescale 1ps/1ps

// Second top beside cfr_tb in the power runs. It reads the bench's port signals and prints the windows
// whose activity gives the idle and workload power, so that the bench itself stays as it is.
module cfr_power_window;

    localparam int QUIET_CYCLES = 10000;
    localparam int SYMBOL_BEATS = 4096;

    longint cycle = 0;
    longint last_event = 0;
    time    last_event_time = 0;
    longint out_beats = 0;
    time    symbol_start = 0;
    bit     symbol_open = 0;
    bit     event_now;
    bit     grid_seen = 0;
    longint symbol_cycle = 0;

    always @(posedge cfr_tb.clk) begin
        cycle++;
        event_now = (cfr_tb.grid_tvalid && cfr_tb.grid_tready) || (cfr_tb.coef_tvalid && cfr_tb.coef_tready)
                 || (cfr_tb.out_tvalid && cfr_tb.out_tready)
                 || (cfr_tb.cfg_awvalid && cfr_tb.cfg_awready) || (cfr_tb.cfg_wvalid && cfr_tb.cfg_wready);

        // idle: a stretch before the first grid beat with no stream beat and no register write, in which
        // register reads may fall
        if (event_now && !grid_seen) begin
            if (cycle - last_event >= QUIET_CYCLES)
                $display("WINDOW idle %0d %0d %0d", last_event_time, $time, cycle - last_event);
            last_event = cycle;
            last_event_time = $time;
        end
        if (cfr_tb.grid_tvalid && cfr_tb.grid_tready) grid_seen = 1;

        // the first symbol, from its first grid beat to its last output beat
        if (!symbol_open && out_beats == 0 && cfr_tb.grid_tvalid && cfr_tb.grid_tready) begin
            symbol_open = 1;
            symbol_start = $time;
            symbol_cycle = cycle;
        end
        if (cfr_tb.out_tvalid && cfr_tb.out_tready) begin
            out_beats++;
            if (out_beats == SYMBOL_BEATS && symbol_open) begin
                $display("WINDOW symbol %0d %0d %0d", symbol_start, $time, cycle - symbol_cycle);
                symbol_open = 0;
            end
        end
    end

endmodule
