// LVT clock gate in front of each SRAM clock pin, with the logic of the kit's RVT model.
module ICGx8DC_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx8DC_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );
endmodule
