// Behavioural models of the two kit cells that the RTL instantiates. The
// kit's own models are built from sequential primitives, which a two-state
// simulator updates at once on the clock edge, so a flop that follows one
// of them takes the new value. Four-state runs use the kit's models.

module DFFASRHQNx1_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= !D;
        end
    end

endmodule

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    always @(*) begin
        if (!CLK) begin
            open = ENA || SE;
        end
    end

    assign GCLK = CLK && open;

endmodule
