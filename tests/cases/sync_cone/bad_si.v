module brc_lane (clk,
    fclk,
    sample,
    scan_en,
    scan_in,
    scan_out);
  input clk;
  input fclk;
  input sample;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire launch_n;
  wire meta_n;
  wire \u_sync.meta ;
  wire synced_n;
  wire next;
  wire se_leaf;
  wire state_n;
  wire gated_clk;
  wire gated_n;

  SDFHx1_ASAP7_75t_R \u_front.launch_reg  (.CLK(fclk),
    .D(sample),
    .SE(se_leaf),
    .SI(scan_in[0]),
    .QN(launch_n));
  DFFHQNx1_ASAP7_75t_R \u_sync.meta_sync_reg  (.CLK(clk),
    .D(launch_n),
    .QN(meta_n));
  INVx1_ASAP7_75t_R _01_ (.A(meta_n),
    .Y(\u_sync.meta ));
  DFFHQNx1_ASAP7_75t_R \u_sync.q_sync_reg  (.CLK(clk),
    .D(\u_sync.meta ),
    .QN(synced_n));
  AND2x2_ASAP7_75t_R _02_ (.A(synced_n),
    .B(sample),
    .Y(next));
  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(se_leaf));
  SDFHx1_ASAP7_75t_R \u_core.state_reg  (.CLK(clk),
    .D(next),
    .SE(se_leaf),
    .SI(launch_n),
    .QN(state_n));
  ICGx1_ASAP7_75t_R \u_core.u_gate  (.CLK(clk),
    .ENA(synced_n),
    .SE(se_leaf),
    .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_core.gated_reg  (.CLK(gated_clk),
    .D(state_n),
    .SE(se_leaf),
    .SI(\u_sync.meta ),
    .QN(gated_n));
  SDFHx1_ASAP7_75t_R \u_core.spare_reg  (.CLK(clk),
    .D(1'b0),
    .SE(se_leaf),
    .SI(scan_in[1]),
    .QN(scan_out[1]));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  assign scan_out[0] = gated_n;
endmodule
