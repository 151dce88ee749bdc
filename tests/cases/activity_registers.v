module prospero_chip (clk);
 input clk;
 wire core_clk;
 wire next_phase;
 wire \u_core.u_slot_timer.phase[0] ;
 wire \u_core.u_slot_timer.phase[1] ;

 sg13g2_dfrbpq_1 \u_core.u_slot_timer.phase[0]$_DFF_PN0_  (.Q(\u_core.u_slot_timer.phase[0] ),
    .CLK(core_clk),
    .D(next_phase),
    .RESET_B(clk)
  );
 sg13g2_dfrbpq_1 \u_core.u_slot_timer.phase[1]$_DFFE_PN0P_  (.Q(\u_core.u_slot_timer.phase[1] ),
    .CLK(core_clk),
    .D(next_phase),
    .RESET_B(clk)
  );
endmodule
