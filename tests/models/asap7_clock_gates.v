// Simulation models of the kit's larger clock gates, which the top's clock
// tree step puts in where a gate drives a long wire (plan, section Clock
// tree). Each behaves as the ICGx1 model of the bench: the enable is
// latched while CLK is low, and GCLK is CLK gated by it.

`define LQM_CLOCK_GATE(NAME) \
module NAME ( \
  input  wire CLK, \
  input  wire ENA, \
  input  wire SE, \
  output wire GCLK \
); \
  reg enable_latched; \
  always @(CLK or ENA or SE) begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`LQM_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`LQM_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`LQM_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`LQM_CLOCK_GATE(ICGx5_ASAP7_75t_L)

`undef LQM_CLOCK_GATE
