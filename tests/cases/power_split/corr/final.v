module corr (core_clk,
    bin_valid,
    out_valid);
 input core_clk;
 input bin_valid;
 output out_valid;

 wire clknet_0_core_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire \u_bin_capture.port_valid ;

 sg13g2_buf_4 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_buf_1 input1 (.A(bin_valid),
    .X(net1));
 sg13g2_sdfrbpq_1 \u_bin_capture.port_valid$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(net1),
    .RESET_B(net5),
    .SCD(net5),
    .SCE(net6),
    .Q(\u_bin_capture.port_valid ));
 sg13g2_inv_1 _1_ (.A(\u_bin_capture.port_valid ),
    .Y(net2));
 sg13g2_buf_1 hold3 (.A(net2),
    .X(net3));
 sg13g2_sdfrbpq_1 \u_acc_out.out_valid$_DFF_PN0_  (.CLK(clknet_0_core_clk),
    .D(net3),
    .RESET_B(net5),
    .SCD(net5),
    .SCE(net6),
    .Q(net4));
 sg13g2_buf_1 _2_ (.A(net4),
    .X(net7));
 sg13g2_buf_1 output2 (.A(net7),
    .X(out_valid));
 sg13g2_tiehi _3_ (.L_HI(net5));
 sg13g2_tielo _4_ (.L_LO(net6));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
