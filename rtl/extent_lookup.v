// Extent map lookup

module extent_lookup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         table_rst_n,
    input  wire         scan_en,

    input  wire         lookup_valid,
    input  wire [10:0]  lookup_index,
    input  wire         lookup_fail,
    input  wire         lookup_crossing,

    output wire [3:0]   bank_enable,
    output wire [3:0]   bank_write,
    output wire [35:0]  bank_address,
    output wire [63:0]  bank_write_data,
    input  wire [255:0] bank_read_data,

    input  wire         ring_table_request,
    input  wire         ring_table_write,
    input  wire [11:0]  ring_table_address,
    input  wire [63:0]  ring_table_write_data,
    output wire         ring_extent_done,
    output wire [63:0]  ring_extent_read_data,

    output reg          extent_valid,
    output reg          extent0_valid,
    output reg  [24:0]  extent0_physical,
    output reg  [3:0]   extent0_primary,
    output reg  [3:0]   extent0_mirror,
    output reg          extent1_valid,
    output reg  [24:0]  extent1_physical,
    output reg  [3:0]   extent1_primary,
    output reg  [3:0]   extent1_mirror,

    output wire         idle
);

    genvar b;

    // Ring access state
    reg ring_pending;
    reg ring_issued;
    reg ring_read_wait;
    wire ring_active = ring_pending | ring_issued | ring_read_wait;
    wire ring_mine = ring_table_request & ring_table_address[11];
    wire ring_issue = ring_pending & !lookup_valid;
    wire [1:0] ring_bank = ring_table_address[1:0];
    wire [8:0] ring_row = ring_table_address[10:2];

    // Keep the bank controls on a reset that is asserted on a clock edge, so that a core reset can never
    // change the enable, write enable or address of a bank just before it writes
    always @(posedge clk) begin
        if (!table_rst_n) begin
            ring_pending <= 1'b0;
            ring_issued <= 1'b0;
            ring_read_wait <= 1'b0;
        end else begin
            ring_pending <= ring_issue ? 1'b0 : (ring_pending | (ring_mine & !ring_active));
            ring_issued <= ring_issue;
            ring_read_wait <= ring_issued & !ring_table_write;
        end
    end

    // Both entries in one access: entry e sits in bank e mod 4 at row e / 4
    wire [1:0] first_bank = lookup_index[1:0];
    wire [1:0] second_bank = lookup_index[1:0] + 2'd1;
    wire [8:0] first_row = lookup_index[10:2];
    wire [8:0] next_row = lookup_index[10:2] + 9'd1;
    wire       command_read = lookup_valid & !lookup_fail;

    reg [3:0] bank_read_issued;
    reg       stage4_valid;
    reg       stage5_valid;
    wire [255:0] bank_entry;
    wire [135:0] bank_fields;

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire command_bank = command_read & ((first_bank == b) | (lookup_crossing & (second_bank == b)));
            wire ring_bank_hit = ring_issue & (ring_bank == b);
            wire capture_clk;
            reg [63:0] entry;

            // Drive the bank port, command first
            assign bank_enable[b] = command_bank | ring_bank_hit;
            assign bank_write[b] = ring_bank_hit & ring_table_write;
            assign bank_address[9 * b +: 9] = ring_issue ? ring_row : ((b < first_bank) ? next_row : first_row);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_read_issued[b] <= 1'b0;
                end else begin
                    bank_read_issued[b] <= bank_enable[b] & !bank_write[b];
                end
            end

            // Capture read data
            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (bank_read_issued[b]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                entry <= bank_read_data[64 * b +: 64];
            end

            assign bank_entry[64 * b +: 64] = entry;
            assign bank_fields[34 * b +: 34] = {entry[63], entry[32:0]};
        end
    endgenerate

    assign bank_write_data = ring_table_write_data;

    // Answer the ring
    assign ring_extent_done = (ring_issued & ring_table_write) | ring_read_wait;
    assign ring_extent_read_data = {64{ring_read_wait}} & bank_entry[64 * ring_bank +: 64];

    // Track the command through the access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            extent_valid <= 1'b0;
        end else begin
            stage4_valid <= lookup_valid;
            stage5_valid <= stage4_valid;
            extent_valid <= stage5_valid;
        end
    end

    // Pick both entries and carry them to the splitter
    wire [33:0] first_entry = bank_fields[34 * first_bank +: 34];
    wire [33:0] second_entry = bank_fields[34 * second_bank +: 34];
    wire        stage6_clk;

    clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (stage5_valid),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    always @(posedge stage6_clk) begin
        extent0_valid <= first_entry[33];
        extent0_physical <= first_entry[24:0];
        extent0_primary <= first_entry[28:25];
        extent0_mirror <= first_entry[32:29];
        extent1_valid <= second_entry[33];
        extent1_physical <= second_entry[24:0];
        extent1_primary <= second_entry[28:25];
        extent1_mirror <= second_entry[32:29];
    end

    assign idle = !stage4_valid & !stage5_valid & !extent_valid & !ring_active;

endmodule
