// The kit's sequential primitives update as blocking events under Verilator,
// so a flop on a short clock branch shifts straight into its neighbour on a
// longer one. These cells update on nonblocking assignments instead and stand
// in for the kit's sequential file.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output logic QN;
  input logic D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output logic QN;
  input logic D, SE, SI, CLK;

  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output logic QN;
  input logic D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output logic QN;
  input logic D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output logic Q;
  input logic D, CLK;

  always_latch begin
    if (!CLK) Q <= D;
  end
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output logic Q;
  input logic D, CLK;

  always_latch begin
    if (!CLK) Q <= D;
  end
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output logic Q;
  input logic D, CLK;

  always_latch begin
    if (!CLK) Q <= D;
  end
endmodule

// the enable latch stays blocking because it sits in the clock path
`define ICG_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output logic GCLK; \
  input logic ENA, SE, CLK; \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) enable_latch = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx3_ASAP7_75t_R)
`ICG_MODEL(ICGx4_ASAP7_75t_R)
`ICG_MODEL(ICGx5_ASAP7_75t_R)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`ICG_MODEL(ICGx8DC_ASAP7_75t_R)
