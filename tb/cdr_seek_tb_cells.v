// Kit cell models for the bench build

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

module sg13g2_mux2_1 (
  output X,
  input A0,
  input A1,
  input S
);

  assign X = S ? A1 : A0;

endmodule

// The kit's pad models declare every pad pin inout, which Verilator refuses on the chip's input ports,
// so the bench build uses these functional pads.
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
