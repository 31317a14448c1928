// ASAP7 latch, clock gate and physical cell models

// Latch open while CLK is low (DLL) or high (DHL)
`define ASAP7_LATCH(name, open) \
module name (input CLK, input D, output logic Q); \
  always_latch begin \
    if (open) begin \
      Q = D; \
    end \
  end \
endmodule

// Clock gate: the enable is held in a latch that is open while CLK is low
`define ASAP7_CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

// Physical-only cell without signal pins
`define ASAP7_PHYSICAL(name) \
module name (); \
endmodule

// Stamp one model per threshold voltage
`define ASAP7_VT(kind, base) \
`kind(base``_ASAP7_75t_R) \
`kind(base``_ASAP7_75t_L) \
`kind(base``_ASAP7_75t_SL)

`define ASAP7_LATCH_LOW(name) `ASAP7_LATCH(name, !CLK)
`define ASAP7_LATCH_HIGH(name) `ASAP7_LATCH(name, CLK)

`ASAP7_VT(ASAP7_LATCH_LOW, DLLx1)
`ASAP7_VT(ASAP7_LATCH_LOW, DLLx2)
`ASAP7_VT(ASAP7_LATCH_LOW, DLLx3)
`ASAP7_VT(ASAP7_LATCH_HIGH, DHLx1)
`ASAP7_VT(ASAP7_LATCH_HIGH, DHLx2)
`ASAP7_VT(ASAP7_LATCH_HIGH, DHLx3)

`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx1)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx2)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx2p67DC)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx3)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx4)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx4DC)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx5)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx5p33DC)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx6p67DC)
`ASAP7_VT(ASAP7_CLOCK_GATE, ICGx8DC)

`ASAP7_VT(ASAP7_PHYSICAL, TAPCELL)
`ASAP7_VT(ASAP7_PHYSICAL, TAPCELL_WITH_FILLER)
`ASAP7_VT(ASAP7_PHYSICAL, FILLER)
`ASAP7_VT(ASAP7_PHYSICAL, FILLERxp5)
`ASAP7_VT(ASAP7_PHYSICAL, DECAPx1)
`ASAP7_VT(ASAP7_PHYSICAL, DECAPx2)
`ASAP7_VT(ASAP7_PHYSICAL, DECAPx2b)
`ASAP7_VT(ASAP7_PHYSICAL, DECAPx4)
`ASAP7_VT(ASAP7_PHYSICAL, DECAPx6)
`ASAP7_VT(ASAP7_PHYSICAL, DECAPx10)
