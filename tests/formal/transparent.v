// Every register and latch made a wire, clocks and enables dropped, so that a stage's result is the
// combinational function of the inputs it was loaded from. After proc alone, the design holds only these two.
(* techmap_celltype = "$dff" *)
module _transparent_dff_ (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  assign Q = D;
endmodule

(* techmap_celltype = "$dlatch" *)
module _transparent_dlatch_ (EN, D, Q);
  parameter WIDTH = 1;
  parameter EN_POLARITY = 1;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  assign Q = D;
endmodule
