// ============================================================================
// asap7_icg.v : clock gate models for netlist simulation
// ============================================================================
// Liberty gives the ICG cells as a state table, which read_liberty leaves empty.

`define ASAP7_ICG(name) \
module name (CLK, ENA, SE, GCLK); \
    input CLK; \
    input ENA; \
    input SE; \
    output GCLK; \
    reg enable; \
    always @(CLK or ENA or SE) \
        if (!CLK) \
            enable <= ENA | SE; \
    assign GCLK = CLK & enable; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
