// ------------------------------------------------------------------------------
// idle_power.v         Clock gate models for the power simulations
// ------------------------------------------------------------------------------

// Liberty describes the integrated clock gates by a state table, which Yosys does not turn into
// models, so these stand in for them. The enable latch is open while CLK is low.

module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
    reg enable;
    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
    reg enable;
    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
    reg enable;
    always @(CLK or GATE)
        if (!CLK)
            enable = GATE;
    assign GCLK = CLK & enable;
endmodule
