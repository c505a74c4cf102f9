module end_discard
  import brc_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        in_valid,
  input  logic [5:0]  in_index,
  input  logic [23:0] in_data,
  output logic [23:0] acq_data,
  output logic        acq_valid
);

  logic        kept;
  logic [23:0] sample;

  assign kept = in_index >= 6'(DISCARD) && in_index <= 6'(POINTS - DISCARD - 1);

  always_ff @(posedge clk)
    sample <= in_data;

  // on the ungated clock, so that it falls while the back end is gated
  always_ff @(posedge free_clk) begin
    if (!rst_n)
      acq_valid <= 1'b0;
    else
      acq_valid <= active && in_valid && kept;
  end

  // zero whenever no valid sample is shown, so the acquisition bus stays still between blocks
  assign acq_data = acq_valid ? sample : 24'd0;

endmodule
