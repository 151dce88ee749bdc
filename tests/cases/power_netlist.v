module prospero_chip (clk, scan_clk, spi_sclk, h_rxf, h_txf);
 input clk;
 input scan_clk;
 input spi_sclk;
 input h_rxf;
 output h_txf;
 wire clk_core;
 wire scan_core;
 wire spi_core;
 wire leaf;
 wire frame;
 wire held;
 wire enable;
 wire \u_core.u_host_rx.sample_frame ;

 sg13g2_IOPadIn u_pad_clk (.p2c(clk_core),
    .pad(clk));
 sg13g2_IOPadIn u_pad_scan_clk (.p2c(scan_core),
    .pad(scan_clk));
 sg13g2_IOPadIn u_pad_spi_sclk (.p2c(spi_core),
    .pad(spi_sclk));
 sg13g2_IOPadIn u_pad_h_rxf (.p2c(frame),
    .pad(h_rxf));
 sg13g2_IOPadOut16mA u_pad_h_txf (.c2p(\u_core.u_host_rx.sample_frame ),
    .pad(h_txf));
 sg13g2_buf_8 clkbuf_0_clk (.X(leaf),
    .A(clk_core));
 sg13g2_mux2_1 \u_core.u_host_rx.hold  (.A0(\u_core.u_host_rx.sample_frame ),
    .A1(frame),
    .S(enable),
    .X(held));
 sg13g2_tiehi \u_core.u_host_rx.tie  (.L_HI(enable));
 sg13g2_sdfrbpq_1 \u_core.u_host_rx.sample_frame$_DFFE_PN0P_  (.Q(\u_core.u_host_rx.sample_frame ),
    .CLK(leaf),
    .RESET_B(enable),
    .SCD(frame),
    .D(held),
    .SCE(enable));
endmodule
