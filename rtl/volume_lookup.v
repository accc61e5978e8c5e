// Volume table lookup

module volume_lookup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         table_rst_n,
    input  wire         scan_en,

    input  wire [399:0] host_table,

    input  wire         command_valid,
    output wire         command_ready,
    input  wire [23:0]  command_s_id,
    input  wire [15:0]  command_ox_id,
    input  wire [7:0]   command_lun,
    input  wire [1:0]   command_direction,
    input  wire [15:0]  command_length,
    input  wire [35:0]  command_lba,
    input  wire         admit_ready,
    output wire         command_started,

    output wire         volume_enable,
    output wire         volume_write,
    output wire [5:0]   volume_address,
    output wire [63:0]  volume_write_data,
    input  wire [63:0]  volume_read_data,

    input  wire         ring_table_request,
    input  wire         ring_table_write,
    input  wire [11:0]  ring_table_address,
    input  wire [63:0]  ring_table_write_data,
    output wire         ring_volume_done,
    output wire [63:0]  ring_volume_read_data,

    output reg          lookup_valid,
    output reg  [10:0]  lookup_index,
    output reg          lookup_fail,
    output reg          lookup_crossing,
    output reg          lookup_mirrored,
    output reg  [23:0]  lookup_host_s_id,
    output reg  [15:0]  lookup_host_ox_id,
    output reg  [3:0]   lookup_host_index,
    output reg  [1:0]   lookup_direction,
    output reg  [10:0]  lookup_length_minus_one,
    output reg  [10:0]  lookup_boundary,
    output reg  [11:0]  lookup_length0,
    output reg  [10:0]  lookup_length1,
    output reg  [10:0]  lookup_lba_low,
    output reg  [9:0]   lookup_offset,

    output wire         idle
);

    integer n;

    // Space commands four cycles apart
    reg [1:0] spacing;
    wire accept = command_valid & command_ready;

    assign command_ready = admit_ready & (spacing == 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= 2'd0;
        end else if (accept) begin
            spacing <= 2'd3;
        end else if (spacing != 2'd0) begin
            spacing <= spacing - 2'd1;
        end
    end

    // Ring access state
    reg ring_pending;
    reg ring_issued;
    reg ring_read_wait;
    reg command_read;
    reg [5:0] command_address;
    wire ring_active = ring_pending | ring_issued | ring_read_wait;
    wire ring_mine = ring_table_request & (ring_table_address[11:6] == 6'd0);
    wire ring_issue = ring_pending & !command_read;

    // Keep the table controls on a reset that is asserted on a clock edge, so that a core reset can never
    // change the enable, write enable or address of the macro just before it writes
    always @(posedge clk) begin
        if (!table_rst_n) begin
            ring_pending <= 1'b0;
            ring_issued <= 1'b0;
            ring_read_wait <= 1'b0;
            command_read <= 1'b0;
        end else begin
            ring_pending <= ring_issue ? 1'b0 : (ring_pending | (ring_mine & !ring_active));
            ring_issued <= ring_issue;
            ring_read_wait <= ring_issued & !ring_table_write;
            command_read <= accept;
        end
    end

    // Register the LUN as the command's table address
    always @(posedge clk) begin
        command_address <= command_lun[5:0];
    end

    // Drive the table port from registers alone, command first
    assign volume_enable = command_read | ring_issue;
    assign volume_write = ring_issue & ring_table_write;
    assign volume_address = ring_issue ? ring_table_address[5:0] : command_address;
    assign volume_write_data = ring_table_write_data;

    reg volume_read_issued;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            volume_read_issued <= 1'b0;
        end else begin
            volume_read_issued <= volume_enable & !volume_write;
        end
    end

    // Stage 1: command fields, with the length less one
    reg         stage1_valid;
    reg  [23:0] stage1_s_id;
    reg  [15:0] stage1_ox_id;
    reg         stage1_lun_bad;
    reg  [1:0]  stage1_direction;
    reg  [15:0] stage1_length_less;
    reg  [35:0] stage1_lba;
    wire        stage1_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= accept;
        end
    end

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_s_id <= command_s_id;
        stage1_ox_id <= command_ox_id;
        stage1_lun_bad <= command_lun[7:6] != 2'b00;
        stage1_direction <= command_direction;
        stage1_length_less <= command_length - 16'd1;
        stage1_lba <= command_lba;
    end

    assign command_started = stage1_valid;

    // Match the host table, lowest entry first
    reg       host_hit;
    reg [3:0] host_index;

    always @(*) begin
        host_hit = 1'b0;
        host_index = 4'd0;
        for (n = 15; n >= 0; n = n - 1) begin
            if (host_table[25 * n + 24] && (host_table[25 * n +: 24] == stage1_s_id)) begin
                host_hit = 1'b1;
                host_index = n[3:0];
            end
        end
    end

    // Check direction and length, where a length of 0 wraps to FFFFh
    wire length_bad = stage1_length_less[15:11] != 5'd0;
    wire direction_bad = (stage1_direction != 2'b01) & (stage1_direction != 2'b10);
    wire early_fail = !host_hit | stage1_lun_bad | direction_bad | length_bad;

    // Find the last block, keeping the carry, so a range past the top of the LBA space is caught
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0] last_block = {1'b0, stage1_lba} + {21'd0, stage1_length_less};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] boundary_raw = ~stage1_lba[10:0] + 11'd1;
    wire [11:0] length = {1'b0, stage1_length_less[10:0]} + 12'd1;

    // Stage 2: volume entry and first results
    reg         read_valid;
    reg         stage2_valid;
    reg  [63:0] volume_entry;
    reg  [3:0]  stage2_host_index;
    reg         stage2_fail;
    reg  [25:0] stage2_last;
    reg  [10:0] stage2_boundary;
    reg  [11:0] stage2_length;
    reg  [10:0] stage2_length_minus_one;
    wire        capture_clk;
    wire        stage2_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            read_valid <= stage1_valid;
            stage2_valid <= read_valid;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (volume_read_issued),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        volume_entry <= volume_read_data;
    end

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_host_index <= host_index;
        stage2_fail <= early_fail;
        stage2_last <= last_block[36:11];
        stage2_boundary <= boundary_raw;
        stage2_length <= length;
        stage2_length_minus_one <= stage1_length_less[10:0];
    end

    // Answer the ring
    assign ring_volume_done = (ring_issued & ring_table_write) | ring_read_wait;
    assign ring_volume_read_data = {64{ring_read_wait}} & volume_entry;

    // Decode the volume entry
    wire [3:0]  size_code = volume_entry[3:0];
    wire [10:0] map_base = volume_entry[14:4];
    wire [11:0] volume_length = volume_entry[26:15];
    wire        volume_mirrored = volume_entry[27];
    wire        volume_valid = volume_entry[63];

    // Extent indexes and range
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] first_extent = stage1_lba[35:11] >> size_code;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [25:0] last_extent = stage2_last >> size_code;
    wire        range_bad = (last_extent[25:12] != 14'd0) | (last_extent[11:0] >= volume_length);
    wire        size_bad = size_code > 4'd10;
    wire        fail = stage2_fail | !volume_valid | size_bad | range_bad;
    wire [10:0] index = map_base + first_extent[10:0];

    // Crossing: the last extent is the first or the next, so bit 0 tells them apart
    wire crossing = stage2_last[{1'b0, size_code}] ^ stage1_lba[11 + size_code];
    wire [10:0] boundary = crossing ? stage2_boundary : 11'd0;
    wire [11:0] length0 = crossing ? {1'b0, stage2_boundary} : stage2_length;
    wire [10:0] length1 = stage2_length[10:0] - stage2_boundary;

    // Offset of the first block inside its extent, above bit 11
    reg [9:0] offset_mask;

    always @(*) begin
        for (n = 0; n < 10; n = n + 1) begin
            offset_mask[n] = n < size_code;
        end
    end

    // Stage 3: lookup result
    wire stage3_clk;

    // Keep the valid on the table reset, because it enables the extent banks
    always @(posedge clk) begin
        if (!table_rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= stage2_valid;
        end
    end

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        lookup_index <= index;
        lookup_fail <= fail;
        lookup_crossing <= crossing;
        lookup_mirrored <= volume_mirrored & (stage1_direction == 2'b01);
        lookup_host_s_id <= stage1_s_id;
        lookup_host_ox_id <= stage1_ox_id;
        lookup_host_index <= stage2_host_index;
        lookup_direction <= stage1_direction;
        lookup_length_minus_one <= stage2_length_minus_one;
        lookup_boundary <= boundary;
        lookup_length0 <= length0;
        lookup_length1 <= length1;
        lookup_lba_low <= stage1_lba[10:0];
        lookup_offset <= stage1_lba[20:11] & offset_mask;
    end

    assign idle = !command_read & !stage1_valid & !read_valid & !stage2_valid & !lookup_valid & !ring_active;

endmodule
