// netlist cut short inside an instance
module orpine_sf(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u2 (.CLK(clk), .D(n1),
