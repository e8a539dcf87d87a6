// Small synthesized netlist for the cell growth count
module growth_case (a, y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R _000001_ (.A(a), .Y(n1));
 INVx1_ASAP7_75t_R _000002_ (.A(n1), .Y(y));
endmodule
