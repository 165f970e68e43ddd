// Clock gates with the function of ICGx1_ASAP7_75t_R: the enable is latched
// while CLK is low
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

// ICGx4_ASAP7_75t_R, which the top's root gates become in its floorplan, has
// the same function at a stronger drive
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// The LVT and SLVT twins, which the Vt swaps after routing (flow/vt_eco.tcl)
// and the register clock gates of the top (SLVT) use: the same function
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
