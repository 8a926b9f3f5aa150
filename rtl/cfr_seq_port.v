module cfr_seq_port #(
  parameter LOCAL = 0
) (
  input clk,
  input rst,
  input rd_valid,
  input [10:0] rd_addr,
  input head_valid,
  input [10:0] head_addr,
  input [31:0] head_data,
  output pop,
  input wr_valid,
  input [10:0] wr_addr,
  input [31:0] wr_data,
  output busy,
  input inj_armed,
  input [1:0] inj_macro,
  input [10:0] inj_word,
  input [38:0] inj_mask,
  output inj_hit,
  output reg ram_ce,
  output reg ram_we,
  output reg [10:0] ram_addr,
  output reg [38:0] ram_wdata,
  input [38:0] ram_rdata,
  output reg [38:0] word
);
  localparam [1:0] PLACE = LOCAL;

  // reads first, then the write buffer, then the grid input
  assign busy = rd_valid | head_valid;
  assign pop = head_valid & ~rd_valid;

  // a waiting buffer entry keeps the grid input out, so the data and the
  // injection match depend only on it and not on the late read request
  wire write = pop | wr_valid;
  wire [10:0] write_addr = head_valid ? head_addr : wr_addr;
  wire [38:0] write_data;

  // every grid word is encoded here, on its way into the macro
  cfr_secded_enc u_enc (
    .data(head_valid ? head_data : wr_data),
    .word(write_data)
  );

  wire inj_match = inj_armed & (inj_macro == PLACE) & (write_addr == inj_word);

  assign inj_hit = write & ~rd_valid & inj_match;

  reg read_done;

  always @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_done <= 1'b0;
    end else begin
      ram_ce <= rd_valid | write;
      ram_we <= ~rd_valid & write;
      read_done <= ram_ce & ~ram_we;
    end
  end

  always @(posedge clk) begin
    ram_addr <= rd_valid ? rd_addr : write_addr;
    ram_wdata <= inj_hit ? write_data ^ inj_mask : write_data;
    if (read_done)
      word <= ram_rdata;
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_valid && busy))
        else $error("grid input write granted on a busy macro");
    end
  end
endmodule
