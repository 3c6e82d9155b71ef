// The netlist of the small block in block.lef, with supply ports
module mvr (VDD, VSS, clk, ready, valid, data);
 inout VDD;
 inout VSS;
 input clk;
 output ready;
 output valid;
 input [7:0] data;
endmodule
