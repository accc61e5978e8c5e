// Clock gate latch model

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg open;

    // Latch the enable while the clock is low, as the kit's gate cell does
    always @(*)
        if (!clk)
            open = enable || test_enable;

    assign gated_clk = clk && open;

endmodule
