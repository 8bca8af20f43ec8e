// Cell models for the scan shift bench

module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  reg enable_latched;

  // latch the enable while the clock is low
  always @(*)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

// The kit's pad models declare every pad pin inout, so the bench uses functional pads.
module sg13g2_IOPadIn (
  input pad,
  output p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadTriOut16mA (
  output pad,
  input c2p,
  input c2p_en
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
