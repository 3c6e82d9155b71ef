// The netlist of the small block in block.lef, with the output valid declared as an input
module mvr (clk, ready, valid, data);
 input clk;
 output ready;
 input valid;
 input [7:0] data;
endmodule
