module sg13g2_slgcp_1 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  reg enable;

  // the enable latch is open while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
