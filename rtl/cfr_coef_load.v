module cfr_coef_load #(
  parameter LANES = 2
) (
  input             clk,
  input             rst,
  input             scan_en,

  input      [31:0] coef_tdata,
  input             coef_tvalid,
  input             coef_tlast,
  output            coef_tready,
  input             tvalid_seen,

  input             core_reset,
  input             clear_core_reset,
  input             resume,

  input             symbol_start,
  output            coef_ready,

  input             iter_start,
  input             window_start,
  input             window_lane,
  input      [3:0]  window_antenna,
  output            coef_busy,

  output reg [1:0]  rf_we,
  output reg [6:0]  rf_waddr0,
  output reg [6:0]  rf_waddr1,
  output reg [23:0] rf_wdata0,
  output reg [23:0] rf_wdata1,

  output reg        framing,
  output reg        discard,
  output reg [1:0]  slot_valid,
  output reg        active_slot,
  output            active
);

  // slot state
  wire write_slot = ~active_slot;
  wire swap = symbol_start & slot_valid[write_slot];

  assign coef_ready = slot_valid[0] | slot_valid[1];

  // The port's ready waits for a valid seen at the last edge by a register
  // on the free clock, so that the unit clock gate's enable starts at
  // registers: a beat is taken only while the gate is open.
  reg        ready_q;
  assign coef_tready = ready_q & tvalid_seen;

  // stream framing
  wire       accept = coef_tvalid & coef_tready;
  reg        discarding;
  reg  [8:0] beat_count;
  wire       last_beat = beat_count == 9'd383;
  wire       misplaced = coef_tlast != last_beat;
  wire       take_beat = accept & ~discarding & ~misplaced;
  wire       word_done = take_beat & (beat_count[1:0] == 2'd3);

  always @(posedge clk) begin
    if (rst) begin
      discarding <= 1'b0;
      beat_count <= 9'd0;
      framing    <= 1'b0;
      discard    <= 1'b0;
    end else begin
      framing <= accept & ~discarding & misplaced;
      discard <= accept & discarding;
      if (clear_core_reset) begin
        discarding <= resume;
        beat_count <= 9'd0;
      end else if (accept) begin
        if (discarding) begin
          discarding <= ~coef_tlast;
        end else if (misplaced) begin
          discarding <= 1'b1;
          beat_count <= 9'd0;
        end else begin
          beat_count <= last_beat ? 9'd0 : beat_count + 9'd1;
        end
      end
    end
  end

  // word assembly, four beats a word
  reg [71:0] assemble;

  integer position;

  always @(posedge clk) begin
    for (position = 0; position < 3; position = position + 1) begin
      if (take_beat & ~word_done & (beat_count[1:0] == position))
        assemble[24*position +: 24] <= coef_tdata[23:0];
    end
  end

  // write buffer; reads win the macro, so a word may wait a cycle or two
  reg        write_valid;
  reg [95:0] write_data;
  reg [7:0]  write_addr;
  wire       write_issue;
  reg        mem_ce;
  reg        mem_we;
  reg [7:0]  mem_addr;
  wire       write_done = mem_ce & mem_we;

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (word_done) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (word_done) begin
      write_data <= {coef_tdata[23:0], assemble};
      write_addr <= (write_slot ? 8'd96 : 8'd0) + {1'b0, beat_count[8:2]};
    end
  end

  // A slot counts as complete from its last beat on, while its last word
  // may still wait in the write buffer. That word (antenna 15, group 5) is
  // read only at antenna 13's window, long after it is written.
  always @(posedge clk) begin
    if (rst) begin
      slot_valid  <= 2'b00;
      active_slot <= 1'b0;
    end else if (swap) begin
      active_slot             <= write_slot;
      slot_valid[active_slot] <= 1'b0;
    end else if (take_beat & last_beat) begin
      slot_valid[write_slot] <= 1'b1;
    end
  end

  // ready is registered; low while no slot is free, in a core reset, and
  // before a fourth beat that would find the write buffer still full
  wire [8:0] count_next = (accept & ~discarding) ? (misplaced | last_beat ? 9'd0 : beat_count + 9'd1) : beat_count;
  wire       set_next = ~swap & (slot_valid[write_slot] | (take_beat & last_beat));
  wire       write_next = word_done | (write_valid & ~write_done);
  wire       ready_next = ~core_reset & ~set_next & ~(write_next & count_next[1:0] == 2'd3);

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  // ready_next when no beat is taken, from registers only
  wire       ready_idle = ~core_reset & ~(~swap & slot_valid[write_slot]) &
                          ~(write_valid & ~write_done & beat_count[1:0] == 2'd3);

  // register file filling requests
  reg        request_iter;
  reg        request_window;
  reg        request_lane;
  reg  [3:0] request_antenna;
  wire [4:0] next_antenna = {1'b0, window_antenna} + LANES;

  reg        job;
  reg        job_second;
  reg  [3:0] job_antenna;
  reg        job_lane;
  reg  [2:0] job_group;
  reg        job_phase;
  wire       job_start = ~job & (request_iter | request_window);
  wire       job_read = job & ~job_phase;
  wire       job_group_last = job_group == 3'd5;
  wire       job_more = job_second & (LANES == 2);

  always @(posedge clk) begin
    if (rst) begin
      request_iter   <= 1'b0;
      request_window <= 1'b0;
    end else begin
      if (iter_start)
        request_iter <= 1'b1;
      else if (job_start)
        request_iter <= 1'b0;
      if (window_start & ~next_antenna[4])
        request_window <= 1'b1;
      else if (job_start & ~request_iter)
        request_window <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (window_start) begin
      request_lane    <= (LANES == 2) ? window_lane : 1'b0;
      request_antenna <= next_antenna[3:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      job       <= 1'b0;
      job_phase <= 1'b0;
    end else if (job_start) begin
      job       <= 1'b1;
      job_phase <= 1'b0;
    end else if (job) begin
      job_phase <= ~job_phase;
      if (job_read & job_group_last & ~job_more)
        job <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (job_start) begin
      job_second  <= request_iter;
      job_antenna <= request_iter ? 4'd0 : request_antenna;
      job_lane    <= request_iter ? 1'b0 : request_lane;
      job_group   <= 3'd0;
    end else if (job_read) begin
      if (job_group_last) begin
        job_group   <= 3'd0;
        job_second  <= 1'b0;
        job_antenna <= 4'd1;
        job_lane    <= 1'b1;
      end else begin
        job_group <= job_group + 3'd1;
      end
    end
  end

  // coefficient memory port
  wire [7:0] read_addr = (active_slot ? 8'd96 : 8'd0) + {3'd0, job_antenna, 1'b0} + {2'd0, job_antenna, 2'b00} + {5'd0, job_group};
  wire       job_bank = (LANES == 2) ? job_antenna[1] : job_antenna[0];
  reg  [6:0] read_base;
  reg  [6:0] fetch_base;
  reg  [6:0] data_base;

  assign write_issue = ~job_read & write_valid & ~write_done;

  always @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= job_read | write_issue;
      mem_we <= ~job_read & write_issue;
    end
  end

  always @(posedge clk) begin
    if (job_read) begin
      mem_addr  <= read_addr;
      read_base <= (job_lane ? 7'd48 : 7'd0) + (job_bank ? 7'd24 : 7'd0) + {2'd0, job_group, 2'b00};
    end else if (write_issue) begin
      mem_addr <= write_addr;
    end
  end

  wire [127:0] mem_rdata;

  cfr_sram_256x128 u_coef_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   ({32'd0, write_data}),
    .rdata   (mem_rdata)
  );

  // read data into the register file, two entries a cycle
  reg        fetch;
  reg        fill_first;
  reg        fill_second;
  reg [95:0] fill_data;

  always @(posedge clk) begin
    if (rst) begin
      fetch       <= 1'b0;
      fill_first  <= 1'b0;
      fill_second <= 1'b0;
      rf_we       <= 2'b00;
    end else begin
      fetch       <= mem_ce & ~mem_we;
      fill_first  <= fetch;
      fill_second <= fill_first;
      rf_we       <= {2{fill_first | fill_second}};
    end
  end

  always @(posedge clk) begin
    if (mem_ce & ~mem_we)
      fetch_base <= read_base;
  end

  always @(posedge clk) begin
    if (fetch) begin
      fill_data <= mem_rdata[95:0];
      data_base <= fetch_base;
    end
  end

  always @(posedge clk) begin
    if (fill_first) begin
      rf_waddr0 <= data_base;
      rf_waddr1 <= data_base + 7'd1;
      rf_wdata0 <= fill_data[23:0];
      rf_wdata1 <= fill_data[47:24];
    end else if (fill_second) begin
      rf_waddr0 <= data_base + 7'd2;
      rf_waddr1 <= data_base + 7'd3;
      rf_wdata0 <= fill_data[71:48];
      rf_wdata1 <= fill_data[95:72];
    end
  end

  assign coef_busy = request_iter | request_window | job | mem_ce & ~mem_we | fetch | fill_first | fill_second | (|rf_we);

  // unit clock gate enable
  reg core_reset_seen;

  always @(posedge clk) begin
    core_reset_seen <= core_reset;
  end

  // A beat needs tvalid_seen, and ready_next differs from ready_idle only
  // in a cycle that takes a beat, so no term comes from a port.
  assign active = tvalid_seen | coef_busy | write_valid | mem_ce | symbol_start | iter_start | window_start |
                  clear_core_reset | (core_reset ^ core_reset_seen) | (ready_idle ^ ready_q) | framing | discard;

  // checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(word_done && write_valid && !write_done))
        else $error("coefficient word arrived with the write buffer full");
      assert (!(symbol_start && !coef_ready))
        else $error("symbol started with no complete coefficient set");
      assert (!(iter_start && (request_iter || job)))
        else $error("register file fill requested while one is running");
      assert (!(window_start && request_window))
        else $error("window fill requested before the previous one started");
    end
  end

endmodule
