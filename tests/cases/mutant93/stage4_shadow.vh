    // Shadow stage4_child_live without its reset
    reg stage4_child_live_unreset;

    always @(posedge clk)
        if (!hold)
            stage4_child_live_unreset <= stage3_child_live;

    // Start in reset and compare whenever stage 4 is valid
    initial assume (!rst_n);

    always @(*)
        if (stage4_valid)
            assert (stage4_child_live_unreset == stage4_child_live);

