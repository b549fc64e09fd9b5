// bgs_slice with one port more than its views carry
module bgs_slice (clk, spare_in);
 input clk;
 input spare_in;
endmodule
