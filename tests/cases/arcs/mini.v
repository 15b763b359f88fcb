module mini (clk_a,
    clk_b,
    a_in,
    a_out,
    test,
    tied,
    b_in,
    b_out);
 input clk_a;
 input clk_b;
 input a_in;
 output a_out;
 input test;
 output tied;
 input [1:0] b_in;
 output [1:0] b_out;

 TIELOx1_ASAP7_75t_R _1_ (.L(tied));
endmodule
