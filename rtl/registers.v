// Control and status registers, tables and event counters

module registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ring_running,

    // Ring access from the bridge
    input  wire         access_start,
    input  wire         access_write,
    input  wire [15:0]  access_address,
    input  wire [63:0]  access_write_data,
    output wire         access_done,
    output wire [1:0]   access_status,
    output wire [63:0]  access_read_data,

    // Volume table and extent banks
    output reg          ring_table_request,
    output wire         ring_table_write,
    output wire [11:0]  ring_table_address,
    output wire [63:0]  ring_table_write_data,
    input  wire         ring_table_done,
    input  wire [63:0]  ring_table_read_data,

    // Release of an open parent
    output reg          ring_release_valid,
    output wire [8:0]   ring_release_parent,
    input  wire         ring_release_ready,

    // Events, initialization and BIST
    input  wire [31:0]  events,
    output wire         init_start,
    input  wire         init_busy,
    output reg          bist_start,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_finished,
    input  wire [11:0]  bist_fail_mask,
    input  wire [9:0]   parent_free_count,
    input  wire [9:0]   child_free_count,

    // Configuration
    output reg          accept_enable,
    output reg  [6:0]   epoch,
    output reg  [23:0]  own_port_id,
    output wire [511:0] target_table,
    output wire [399:0] host_table
);

    localparam [1:0] STATUS_DONE = 2'd0;
    localparam [1:0] STATUS_NOT_READY = 2'd1;
    localparam [1:0] STATUS_UNKNOWN = 2'd2;

    // Decode the ring address
    wire is_volume = (access_address[15:6] == 10'h000);
    wire is_extent = (access_address[15:11] == 5'b00001);
    wire is_control = (access_address == 16'h1000);
    wire is_status = (access_address == 16'h1001);
    wire is_own_port_id = (access_address == 16'h1002);
    wire is_release = (access_address == 16'h1003);
    wire is_target = (access_address[15:4] == 12'h101);
    wire is_host = (access_address[15:4] == 12'h102);
    wire is_counter = (access_address[15:5] == 11'b0001_0000_010);
    wire is_table = is_volume | is_extent;
    wire is_known = is_table | is_control | is_status | is_own_port_id | is_release | is_target | is_host | is_counter;
    wire [3:0] entry_index = access_address[3:0];
    wire [4:0] counter_index = access_address[4:0];

    // Mask the reserved bits of table entries, which power up random
    wire [63:0] table_field_mask = is_volume ? {1'b1, 35'd0, 28'hfffffff} : {1'b1, 30'd0, 33'h1ffffffff};

    assign ring_table_write = access_write;
    assign ring_table_address = access_address[11:0];
    assign ring_table_write_data = access_write_data & table_field_mask;
    assign ring_release_parent = access_write_data[8:0];

    // Initialization after a core reset and after BIST
    reg       core_running;
    reg       core_running_last;
    reg       bist_init;
    reg       init_running;
    reg [1:0] init_wait;
    reg       init_done;
    reg       enable;
    reg       bist_pending;

    assign init_start = ~core_running | bist_init;

    // Access sequence
    localparam [1:0] ACCESS_IDLE    = 2'd0;
    localparam [1:0] ACCESS_ANSWER  = 2'd1;
    localparam [1:0] ACCESS_TABLE   = 2'd2;
    localparam [1:0] ACCESS_RELEASE = 2'd3;

    reg [1:0] access_state;
    reg [1:0] answer_status;

    wire refused = ~init_done & ~is_control & ~is_status;
    wire write_now = access_start & access_write & ~refused & (access_state == ACCESS_IDLE);
    wire bist_request = write_now & is_control & access_write_data[1] & ~bist_pending & ~bist_start & ~bist_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            answer_status <= STATUS_DONE;
            ring_table_request <= 1'b0;
            ring_release_valid <= 1'b0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (access_start) begin
                        if (refused) begin
                            answer_status <= STATUS_NOT_READY;
                            access_state <= ACCESS_ANSWER;
                        end else if (!is_known) begin
                            answer_status <= STATUS_UNKNOWN;
                            access_state <= ACCESS_ANSWER;
                        end else if (is_table) begin
                            ring_table_request <= 1'b1;
                            access_state <= ACCESS_TABLE;
                        end else if (is_release && access_write) begin
                            ring_release_valid <= 1'b1;
                            access_state <= ACCESS_RELEASE;
                        end else begin
                            answer_status <= STATUS_DONE;
                            access_state <= ACCESS_ANSWER;
                        end
                    end
                end
                ACCESS_ANSWER: begin
                    access_state <= ACCESS_IDLE;
                end
                ACCESS_TABLE: begin
                    if (ring_table_done) begin
                        ring_table_request <= 1'b0;
                        access_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    if (ring_release_ready) begin
                        ring_release_valid <= 1'b0;
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    assign access_done = (access_state == ACCESS_ANSWER) |
                         ((access_state == ACCESS_TABLE) & ring_table_done) |
                         ((access_state == ACCESS_RELEASE) & ring_release_ready);
    assign access_status = (access_state == ACCESS_ANSWER) ? answer_status : STATUS_DONE;

    // Control, initialization and BIST start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_running <= 1'b0;
            bist_init <= 1'b0;
            init_running <= 1'b1;
            init_wait <= 2'd0;
            init_done <= 1'b0;
            enable <= 1'b0;
            bist_pending <= 1'b0;
            bist_start <= 1'b0;
            accept_enable <= 1'b0;
        end else begin
            core_running <= 1'b1;
            bist_init <= bist_finished;
            bist_start <= 1'b0;

            if (init_start) begin
                init_running <= 1'b1;
                init_wait <= 2'd0;
            end else if (init_wait != 2'd3) begin
                init_wait <= init_wait + 2'd1;
            end else if (init_running && !init_busy) begin
                init_running <= 1'b0;
                init_done <= ~bist_pending;
            end

            if (write_now && is_control) begin
                enable <= access_write_data[0] & ~access_write_data[1];
            end

            // Start BIST once any initialization under way or about to start has ended
            if (bist_request) begin
                bist_pending <= 1'b1;
                init_done <= 1'b0;
            end else if (bist_pending && !init_running && !init_start) begin
                bist_pending <= 1'b0;
                bist_start <= 1'b1;
            end

            accept_enable <= init_done & enable & ~bist_request;
        end
    end

    // Epoch, cleared while both resets are asserted and advanced when a core reset or BIST ends
    wire ring_running_seen;
    wire both_resets;
    wire epoch_clk;
    reg  epoch_clear;
    reg  epoch_step;

    sync2 u_ring_running_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (ring_running),
        .data_out (ring_running_seen)
    );

    always @(posedge clk) begin
        core_running_last <= core_running;
    end

    assign both_resets = ~core_running & ~ring_running_seen;
    wire epoch_advance = (core_running & ~core_running_last) | bist_init;

    // Register the epoch controls, since the core reset clears core_running at any moment
    always @(posedge clk) begin
        epoch_clear <= both_resets;
        epoch_step <= epoch_advance;
    end

    clock_gate u_epoch_gate (
        .clk         (clk),
        .enable      (epoch_clear | epoch_step),
        .test_enable (scan_en),
        .gated_clk   (epoch_clk)
    );

    // Wrap from 126 to 1, so that epoch 127 with index 511 never gives the unassigned ID FFFFh
    always @(posedge epoch_clk) begin
        if (epoch_clear) begin
            epoch <= 7'd0;
        end else if (&epoch[6:1]) begin
            epoch <= 7'd1;
        end else begin
            epoch <= epoch + 7'd1;
        end
    end

    // Register the write strobe of the kept registers, since the core reset clears write_now at any moment
    reg register_write;

    always @(posedge clk) begin
        register_write <= write_now;
    end

    // Own port ID
    wire own_port_id_clk;

    clock_gate u_own_port_id_gate (
        .clk         (clk),
        .enable      (register_write & is_own_port_id),
        .test_enable (scan_en),
        .gated_clk   (own_port_id_clk)
    );

    always @(posedge own_port_id_clk) begin
        own_port_id <= access_write_data[23:0];
    end

    // Target and host tables; host valid bits are cleared with the epoch
    reg  [15:0] host_valid;
    wire        host_valid_clk;

    clock_gate u_host_valid_gate (
        .clk         (clk),
        .enable      (epoch_clear | (register_write & is_host)),
        .test_enable (scan_en),
        .gated_clk   (host_valid_clk)
    );

    always @(posedge host_valid_clk) begin
        if (epoch_clear) begin
            host_valid <= 16'd0;
        end else begin
            host_valid[entry_index] <= access_write_data[24];
        end
    end

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_table
            reg  [31:0] target_entry;
            reg  [23:0] host_s_id;
            wire        target_clk;
            wire        host_clk;

            clock_gate u_target_gate (
                .clk         (clk),
                .enable      (register_write & is_target & (entry_index == n)),
                .test_enable (scan_en),
                .gated_clk   (target_clk)
            );

            always @(posedge target_clk) begin
                target_entry <= access_write_data[31:0];
            end

            clock_gate u_host_gate (
                .clk         (clk),
                .enable      (register_write & is_host & (entry_index == n)),
                .test_enable (scan_en),
                .gated_clk   (host_clk)
            );

            always @(posedge host_clk) begin
                host_s_id <= access_write_data[23:0];
            end

            assign target_table[32*n +: 32] = target_entry;
            assign host_table[25*n +: 25] = {host_valid[n], host_s_id};
        end
    endgenerate

    // Register the events, own events included
    reg  [31:0] event_pulse;
    wire        access_counted = access_done & ~((access_state == ACCESS_ANSWER) & (answer_status == STATUS_NOT_READY));
    wire        access_refused = (access_state == ACCESS_ANSWER) & (answer_status == STATUS_NOT_READY);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_pulse <= 32'd0;
        end else begin
            event_pulse <= events | {3'b000, bist_request, access_refused, access_counted, 26'd0};
        end
    end

    // Event counters, each behind its own clock gate
    wire [1023:0] counter_values;

    generate
        for (n = 0; n < 32; n = n + 1) begin : g_counter
            reg  [31:0] count;
            wire        counter_clk;
            wire        clear = write_now & is_counter & (counter_index == n);

            clock_gate u_counter_gate (
                .clk         (clk),
                .enable      (event_pulse[n] | clear),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 32'd0;
                end else if (clear) begin
                    count <= 32'd0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counter_values[32*n +: 32] = count;
        end
    endgenerate

    // Read a register
    wire [63:0] status_value = {12'd0, child_free_count, parent_free_count, 9'd0, epoch,
                                bist_fail_mask, bist_done & ~|bist_fail_mask, bist_done, bist_busy | bist_pending, init_done};
    reg  [63:0] register_value;

    always @(*) begin
        register_value = 64'd0;
        if (is_control) begin
            register_value = {63'd0, enable};
        end
        if (is_status) begin
            register_value = status_value;
        end
        if (is_own_port_id) begin
            register_value = {40'd0, own_port_id};
        end
        if (is_target) begin
            register_value = {32'd0, target_table[32*entry_index +: 32]};
        end
        if (is_host) begin
            register_value = {39'd0, host_table[25*entry_index +: 25]};
        end
        if (is_counter) begin
            register_value = {32'd0, counter_values[32*counter_index +: 32]};
        end
    end

    wire answer_read = (access_state == ACCESS_ANSWER) & (answer_status == STATUS_DONE) & ~access_write;

    assign access_read_data = (access_state == ACCESS_TABLE) ? (ring_table_read_data & table_field_mask) :
                              answer_read ? register_value : 64'd0;

endmodule
