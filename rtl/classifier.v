// Host descriptor classifier

module classifier (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         host_valid,
    output wire         host_ready,
    input  wire [255:0] host_data,

    output wire         command_valid,
    input  wire         command_ready,
    output reg  [23:0]  command_s_id,
    output reg  [15:0]  command_ox_id,
    output reg  [7:0]   command_lun,
    output reg  [1:0]   command_direction,
    output reg  [15:0]  command_length,
    output reg  [35:0]  command_lba,

    output wire         data_valid,
    input  wire         data_ready,
    output wire [255:0] data_data,

    output wire         idle,
    output wire         event_host_unsupported,
    output wire         event_host_abts
);

    wire [7:0] routing = host_data[31:24];
    wire [7:0] frame_type = host_data[95:88];

    // Decode frame kind
    wire is_fcp = frame_type == 8'h08;
    wire is_command = is_fcp & (routing == 8'h06);
    wire is_data = is_fcp & (routing == 8'h01);
    wire is_abts = routing == 8'h81;
    wire is_unsupported = !is_command & !is_data & !is_abts;

    // Command fields as the lookup takes them
    localparam FIELD_WIDTH = 102;
    localparam QUEUE_ENTRIES = 4;

    wire [FIELD_WIDTH-1:0] host_fields = {host_data[55:32], host_data[159:144], host_data[199:192], host_data[201:200],
                                          host_data[217:202], host_data[253:218]};

    // Hold commands in the command slot and a queue behind it while they wait for the lookup, so that write
    // data behind them on the link go on. Other frames stay behind every waiting command.
    reg        command_held;
    reg  [2:0] queue_count;
    reg  [1:0] queue_read;
    reg  [1:0] queue_write;
    wire       slot_free = !command_held | command_ready;
    wire       queue_empty = (queue_count == 3'd0);
    wire       queue_full = (queue_count == QUEUE_ENTRIES[2:0]);
    wire       command_room = !queue_full | command_ready;
    wire       command_take = host_valid & is_command & command_room;
    wire       slot_direct = command_take & slot_free & queue_empty;
    wire       queue_push = command_take & !slot_direct;
    wire       queue_pop = slot_free & !queue_empty;
    wire       slot_load = slot_direct | queue_pop;
    wire       store_empty = slot_free & queue_empty;

    assign command_valid = command_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_held <= 1'b0;
            queue_count <= 3'd0;
            queue_read <= 2'd0;
            queue_write <= 2'd0;
        end else begin
            command_held <= slot_load | (command_held & !command_ready);
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
        end
    end

    // Queue entries, each behind its own clock gate
    wire [QUEUE_ENTRIES*FIELD_WIDTH-1:0] entry_fields;

    genvar i;
    generate
        for (i = 0; i < QUEUE_ENTRIES; i = i + 1) begin : g_entry
            wire                   entry_clk;
            reg  [FIELD_WIDTH-1:0] entry;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (queue_push & (queue_write == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= host_fields;
            end

            assign entry_fields[i*FIELD_WIDTH +: FIELD_WIDTH] = entry;
        end
    endgenerate

    // Load the slot from the queue head, or straight from the link when nothing waits
    wire [FIELD_WIDTH-1:0] queue_head = entry_fields[queue_read*FIELD_WIDTH +: FIELD_WIDTH];
    wire [FIELD_WIDTH-1:0] slot_fields = queue_empty ? host_fields : queue_head;
    wire                   slot_clk;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        {command_s_id, command_ox_id, command_lun, command_direction, command_length, command_lba} <= slot_fields;
    end

    // Steer write data
    assign data_valid = host_valid & is_data;
    assign data_data = host_data;

    // Take everything else once no command waits and drop it
    assign host_ready = is_data ? data_ready : (is_command ? command_room : store_empty);
    assign idle = !command_held;

    assign event_host_unsupported = host_valid & is_unsupported & store_empty;
    assign event_host_abts = host_valid & is_abts & store_empty;

endmodule
