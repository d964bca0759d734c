module mxu_tile (clk,
    d,
    scan_en,
    q);
 input clk;
 input d;
 input scan_en;
 output [1:0] q;

endmodule
