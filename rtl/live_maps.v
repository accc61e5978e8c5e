// Parent and child live maps

module live_maps (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       init_start,

    input  wire       parent_set_valid,
    input  wire [8:0] parent_set_id,
    input  wire       child_set_valid,
    input  wire [8:0] child_set_id,

    input  wire [8:0] child_check_id,
    output wire       child_check_live,
    input  wire       child_clear_valid,

    input  wire [8:0] parent_check_id,
    output wire       parent_check_live,
    input  wire [8:0] parent_side_id,
    output wire       parent_side_live,
    input  wire       parent_clear_valid,
    input  wire [8:0] parent_clear_id,

    input  wire [8:0] steering_parent_id,
    output wire       steering_parent_live,
    input  wire [35:0] steering_child_ids,
    output wire [3:0]  steering_child_live,

    input  wire       release_clear_valid,
    input  wire [8:0] release_clear_id
);

    wire [511:0] parent_live;
    wire [511:0] child_live;

    // Decode the set and clear requests
    wire [511:0] parent_set_hot = parent_set_valid ? (512'd1 << parent_set_id) : 512'd0;
    wire [511:0] parent_clear_hot = parent_clear_valid ? (512'd1 << parent_clear_id) : 512'd0;
    wire [511:0] child_set_hot = child_set_valid ? (512'd1 << child_set_id) : 512'd0;
    wire [511:0] child_clear_hot = child_clear_valid ? (512'd1 << child_check_id) : 512'd0;
    wire [511:0] release_clear_hot = release_clear_valid ? (512'd1 << release_clear_id) : 512'd0;

    // Store the bits in gated groups of 16
    genvar group;
    generate
        for (group = 0; group < 32; group = group + 1) begin : map_group
            wire [15:0] parent_set_bits = parent_set_hot[group*16 +: 16];
            wire [15:0] parent_clear_bits = parent_clear_hot[group*16 +: 16];
            wire [15:0] child_set_bits = child_set_hot[group*16 +: 16];
            wire [15:0] child_clear_bits = child_clear_hot[group*16 +: 16] | release_clear_hot[group*16 +: 16];

            wire parent_change = init_start | (|parent_set_bits) | (|parent_clear_bits);
            wire child_change = init_start | (|child_set_bits) | (|child_clear_bits);

            wire parent_clk;
            wire child_clk;

            clock_gate u_parent_gate (
                .clk         (clk),
                .enable      (parent_change),
                .test_enable (scan_en),
                .gated_clk   (parent_clk)
            );

            clock_gate u_child_gate (
                .clk         (clk),
                .enable      (child_change),
                .test_enable (scan_en),
                .gated_clk   (child_clk)
            );

            reg [15:0] parent_bits;
            reg [15:0] child_bits;

            always @(posedge parent_clk or negedge rst_n) begin
                if (!rst_n) begin
                    parent_bits <= 16'd0;
                end else if (init_start) begin
                    parent_bits <= 16'd0;
                end else begin
                    parent_bits <= parent_set_bits | (parent_bits & ~parent_clear_bits);
                end
            end

            always @(posedge child_clk or negedge rst_n) begin
                if (!rst_n) begin
                    child_bits <= 16'd0;
                end else if (init_start) begin
                    child_bits <= 16'd0;
                end else begin
                    child_bits <= child_set_bits | (child_bits & ~child_clear_bits);
                end
            end

            assign parent_live[group*16 +: 16] = parent_bits;
            assign child_live[group*16 +: 16] = child_bits;
        end
    endgenerate

    // Read ports
    assign child_check_live = child_live[child_check_id];
    assign parent_check_live = parent_live[parent_check_id];
    assign parent_side_live = parent_live[parent_side_id];
    assign steering_parent_live = parent_live[steering_parent_id];
    assign steering_child_live = {child_live[steering_child_ids[35:27]], child_live[steering_child_ids[26:18]],
                                  child_live[steering_child_ids[17:9]], child_live[steering_child_ids[8:0]]};

endmodule
