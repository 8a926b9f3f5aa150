`timescale 1ns/1ps

// Grid input rate, bound beside the bench's top (make grid-rate): for each
// symbol, the cycles from its first beat taken to its last, both counted, the
// cycles in between with grid_tvalid high and grid_tready low, and the longest
// run of such cycles. A measurement, not a check: the bench's own checks judge
// the run.
module grid_rate;
  longint cycle = 0;
  longint first = -1;
  longint beats = 0;
  longint low = 0;
  longint run = 0;
  longint longest = 0;
  int symbol = 0;

  always @(posedge cfr_tb.clk) begin
    cycle++;
    if (cfr_tb.grid_tvalid === 1'b1 && cfr_tb.grid_tready === 1'b1) begin
      if (first < 0)
        first = cycle;
      beats++;
      run = 0;
      if (cfr_tb.grid_tlast === 1'b1) begin
        $display("GRID_RATE symbol %0d beats %0d cycles %0d low %0d longest_low_run %0d",
                 symbol, beats, cycle - first + 1, low, longest);
        symbol++;
        first = -1;
        beats = 0;
        low = 0;
        longest = 0;
      end
    end else if (first >= 0 && cfr_tb.grid_tvalid === 1'b1) begin
      run++;
      low++;
      if (run > longest)
        longest = run;
    end else begin
      run = 0;
    end
  end
endmodule
