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

    // Hold a command in its own slot while it waits for the lookup, so that write data
    // behind it on the link go on. Other frames stay behind it.
    reg  command_held;
    wire slot_free = !command_held | command_ready;
    wire slot_load = host_valid & is_command & slot_free;

    assign command_valid = command_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_held <= 1'b0;
        end else begin
            command_held <= slot_load | (command_held & !command_ready);
        end
    end

    wire slot_clk;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        command_s_id <= host_data[55:32];
        command_ox_id <= host_data[159:144];
        command_lun <= host_data[199:192];
        command_direction <= host_data[201:200];
        command_length <= host_data[217:202];
        command_lba <= host_data[253:218];
    end

    // Steer write data
    assign data_valid = host_valid & is_data;
    assign data_data = host_data;

    // Take everything else once the slot is free and drop it
    assign host_ready = is_data ? data_ready : slot_free;
    assign idle = !command_held;

    assign event_host_unsupported = host_valid & is_unsupported & slot_free;
    assign event_host_abts = host_valid & is_abts & slot_free;

endmodule
