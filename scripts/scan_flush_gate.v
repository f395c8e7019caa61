// Clock gate model

// Read functional models of the kit's Liberty leave out the clock gate, whose
// latch is a statetable there, so it is written here by its truth table.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;
endmodule
