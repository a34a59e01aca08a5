module sample (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;

 BUFx2_ASAP7_75t_L out0 (.A(data_in[0]),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_L out1 (.A(data_in[1]),
    .Y(data_out[1]));
endmodule
