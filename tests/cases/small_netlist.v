module levelgen(a, y, clk);
  input [1:0] a;
  output [0:0] y;
  input clk;
  BUFx2_ASAP7_75t_R u_first (
    .A(a[0]),
    .Y(y[0])
  );
  BUFx2_ASAP7_75t_R u_second (
    .A(a[1])
  );
endmodule
