module lane (clk, gate, data, out_data, out_valid);
  input clk;
  wire clk;
  input gate;
  wire gate;
  input [1:0] data;
  wire [1:0] data;
  output [1:0] out_data;
  wire [1:0] out_data;
  output out_valid;
  wire out_valid;
  DFFHQNx1_ASAP7_75t_L valid_reg (
    .CLK(clk),
    .D(gate),
    .QN(_01_)
  );
  DFFHQNx1_ASAP7_75t_L \u_end.sample[0]_reg  (
    .CLK(clk),
    .D(data[0]),
    .QN(_02_)
  );
  DFFHQNx1_ASAP7_75t_L \u_end.sample[1]_reg  (
    .CLK(clk),
    .D(data[1]),
    .QN(_03_)
  );
  BUFx2_ASAP7_75t_SL _10_ (
    .A(_01_),
    .Y(_04_)
  );
  NOR2x1_ASAP7_75t_R _11_ (
    .A(_04_),
    .B(_02_),
    .Y(out_data[0])
  );
  NOR2x1_ASAP7_75t_R _12_ (
    .A(_04_),
    .B(_03_),
    .Y(out_data[1])
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_01_),
    .Y(out_valid)
  );
endmodule
