// Register cells as their next-state function, for the grade's equivalence proof
// The proof cuts every register first, so these see free state on the input side.

module \$dff #(parameter WIDTH = 1, parameter CLK_POLARITY = 1) (
  input [WIDTH-1:0] D,
  input CLK,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule

module \$adff #(parameter WIDTH = 1, parameter CLK_POLARITY = 1, parameter ARST_POLARITY = 1,
                parameter ARST_VALUE = 0) (
  input [WIDTH-1:0] D,
  input CLK,
  input ARST,
  output [WIDTH-1:0] Q
);
  assign Q = (ARST == ARST_POLARITY) ? ARST_VALUE : D;
endmodule

module \$aldff #(parameter WIDTH = 1, parameter CLK_POLARITY = 1, parameter ALOAD_POLARITY = 1) (
  input [WIDTH-1:0] D,
  input [WIDTH-1:0] AD,
  input CLK,
  input ALOAD,
  output [WIDTH-1:0] Q
);
  assign Q = (ALOAD == ALOAD_POLARITY) ? AD : D;
endmodule
