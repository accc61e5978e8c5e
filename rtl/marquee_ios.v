// Marquee-IOS top level

module marquee_ios #(
    parameter QUEUE_DEPTH = 1
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         hi_valid,
    output wire         hi_ready,
    input  wire [255:0] hi_data,
    output wire         ho_valid,
    input  wire         ho_ready,
    output wire [255:0] ho_data,
    output wire         to_valid,
    input  wire         to_ready,
    output wire [255:0] to_data,
    input  wire         ti_valid,
    output wire         ti_ready,
    input  wire [255:0] ti_data,

    input  wire         ring_in_frame,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_frame,
    output wire [7:0]   ring_out_data
);

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

    wire unused_scan_in = ^scan_in;

    // Resets
    wire core_rst_n;
    wire ring_core_rst_n;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ring_core_rst_n)
    );

    // Core reset for the controls of the kept tables, asserted and released on a clk edge
    wire table_rst_n;

    sync2 u_table_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (core_rst_n),
        .data_out (table_rst_n)
    );

    // Shared configuration
    wire         accept_enable;
    wire [6:0]   epoch;
    wire [23:0]  own_port_id;
    wire [511:0] target_table;
    wire [399:0] host_table;
    wire         init_start;
    wire [31:0]  events;

    // Input links
    wire         host_in_valid;
    wire         host_in_ready;
    wire [255:0] host_in_data;
    wire         host_in_idle;
    wire         target_in_valid;
    wire         target_in_ready;
    wire [255:0] target_in_data;
    wire         target_in_idle;

    // Stop hi_ while too many commands wait for the lookup
    wire         command_valid;
    wire         command_ready;
    wire         host_command_hold;

    command_limit u_command_limit (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .port_valid      (hi_valid),
        .port_ready      (hi_ready),
        .port_routing    (hi_data[31:24]),
        .port_type       (hi_data[95:88]),
        .command_started (command_valid & command_ready),
        .hold_next       (host_command_hold)
    );

    link_in #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_link_hi (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .accept_enable (accept_enable & !host_command_hold),
        .port_valid    (hi_valid),
        .port_ready    (hi_ready),
        .port_data     (hi_data),
        .out_valid     (host_in_valid),
        .out_ready     (host_in_ready),
        .out_data      (host_in_data),
        .idle          (host_in_idle),
        .event_stall   (events[29])
    );

    link_in #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_link_ti (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .accept_enable (accept_enable),
        .port_valid    (ti_valid),
        .port_ready    (ti_ready),
        .port_data     (ti_data),
        .out_valid     (target_in_valid),
        .out_ready     (target_in_ready),
        .out_data      (target_in_data),
        .idle          (target_in_idle),
        .event_stall   (events[30])
    );

    // Classifier
    wire [23:0]  command_s_id;
    wire [15:0]  command_ox_id;
    wire [7:0]   command_lun;
    wire [1:0]   command_direction;
    wire [15:0]  command_length;
    wire [35:0]  command_lba;
    wire         write_data_valid;
    wire         write_data_ready;
    wire [255:0] write_data_data;
    wire         classifier_idle;

    classifier u_classifier (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .host_valid             (host_in_valid),
        .host_ready             (host_in_ready),
        .host_data              (host_in_data),
        .command_valid          (command_valid),
        .command_ready          (command_ready),
        .command_s_id           (command_s_id),
        .command_ox_id          (command_ox_id),
        .command_lun            (command_lun),
        .command_direction      (command_direction),
        .command_length         (command_length),
        .command_lba            (command_lba),
        .data_valid             (write_data_valid),
        .data_ready             (write_data_ready),
        .data_data              (write_data_data),
        .idle                   (classifier_idle),
        .event_host_unsupported (events[11]),
        .event_host_abts        (events[12])
    );

    // Ring access to the volume table and extent banks
    wire         ring_table_request;
    wire         ring_table_write;
    wire [11:0]  ring_table_address;
    wire [63:0]  ring_table_write_data;
    wire         ring_volume_done;
    wire [63:0]  ring_volume_read_data;
    wire         ring_extent_done;
    wire [63:0]  ring_extent_read_data;

    // Volume lookup
    wire         admit_ready;
    wire         command_started;
    wire         volume_enable;
    wire         volume_write;
    wire [5:0]   volume_address;
    wire [63:0]  volume_write_data;
    wire [63:0]  volume_read_data;
    wire         lookup_valid;
    wire [10:0]  lookup_index;
    wire         lookup_fail;
    wire         lookup_crossing;
    wire         lookup_mirrored;
    wire [23:0]  lookup_host_s_id;
    wire [15:0]  lookup_host_ox_id;
    wire [3:0]   lookup_host_index;
    wire [1:0]   lookup_direction;
    wire [10:0]  lookup_length_minus_one;
    wire [10:0]  lookup_boundary;
    wire [11:0]  lookup_length0;
    wire [10:0]  lookup_length1;
    wire [10:0]  lookup_lba_low;
    wire [9:0]   lookup_offset;
    wire         volume_lookup_idle;

    volume_lookup u_volume_lookup (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .table_rst_n             (table_rst_n),
        .scan_en                 (scan_en),
        .host_table              (host_table),
        .command_valid           (command_valid),
        .command_ready           (command_ready),
        .command_s_id            (command_s_id),
        .command_ox_id           (command_ox_id),
        .command_lun             (command_lun),
        .command_direction       (command_direction),
        .command_length          (command_length),
        .command_lba             (command_lba),
        .admit_ready             (admit_ready),
        .command_started         (command_started),
        .volume_enable           (volume_enable),
        .volume_write            (volume_write),
        .volume_address          (volume_address),
        .volume_write_data       (volume_write_data),
        .volume_read_data        (volume_read_data),
        .ring_table_request      (ring_table_request),
        .ring_table_write        (ring_table_write),
        .ring_table_address      (ring_table_address),
        .ring_table_write_data   (ring_table_write_data),
        .ring_volume_done        (ring_volume_done),
        .ring_volume_read_data   (ring_volume_read_data),
        .lookup_valid            (lookup_valid),
        .lookup_index            (lookup_index),
        .lookup_fail             (lookup_fail),
        .lookup_crossing         (lookup_crossing),
        .lookup_mirrored         (lookup_mirrored),
        .lookup_host_s_id        (lookup_host_s_id),
        .lookup_host_ox_id       (lookup_host_ox_id),
        .lookup_host_index       (lookup_host_index),
        .lookup_direction        (lookup_direction),
        .lookup_length_minus_one (lookup_length_minus_one),
        .lookup_boundary         (lookup_boundary),
        .lookup_length0          (lookup_length0),
        .lookup_length1          (lookup_length1),
        .lookup_lba_low          (lookup_lba_low),
        .lookup_offset           (lookup_offset),
        .idle                    (volume_lookup_idle)
    );

    // Extent lookup
    wire [3:0]   bank_enable;
    wire [3:0]   bank_write;
    wire [35:0]  bank_address;
    wire [63:0]  bank_write_data;
    wire [255:0] bank_read_data;
    wire         extent_valid;
    wire         extent0_valid;
    wire [24:0]  extent0_physical;
    wire [3:0]   extent0_primary;
    wire [3:0]   extent0_mirror;
    wire         extent1_valid;
    wire [24:0]  extent1_physical;
    wire [3:0]   extent1_primary;
    wire [3:0]   extent1_mirror;
    wire         extent_lookup_idle;

    extent_lookup u_extent_lookup (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .table_rst_n           (table_rst_n),
        .scan_en               (scan_en),
        .lookup_valid          (lookup_valid),
        .lookup_index          (lookup_index),
        .lookup_fail           (lookup_fail),
        .lookup_crossing       (lookup_crossing),
        .bank_enable           (bank_enable),
        .bank_write            (bank_write),
        .bank_address          (bank_address),
        .bank_write_data       (bank_write_data),
        .bank_read_data        (bank_read_data),
        .ring_table_request    (ring_table_request),
        .ring_table_write      (ring_table_write),
        .ring_table_address    (ring_table_address),
        .ring_table_write_data (ring_table_write_data),
        .ring_extent_done      (ring_extent_done),
        .ring_extent_read_data (ring_extent_read_data),
        .extent_valid          (extent_valid),
        .extent0_valid         (extent0_valid),
        .extent0_physical      (extent0_physical),
        .extent0_primary       (extent0_primary),
        .extent0_mirror        (extent0_mirror),
        .extent1_valid         (extent1_valid),
        .extent1_physical      (extent1_physical),
        .extent1_primary       (extent1_primary),
        .extent1_mirror        (extent1_mirror),
        .idle                  (extent_lookup_idle)
    );

    // Splitter
    wire [3:0]   child_available;
    wire [35:0]  child_head_ids;
    wire [2:0]   child_pop;
    wire [3:0]   parent_available;
    wire [35:0]  parent_head_ids;
    wire         parent_pop;
    wire         child_command_valid;
    wire         child_command_ready;
    wire [255:0] child_command_data;
    wire         reject_valid;
    wire         reject_ready;
    wire [255:0] reject_data;
    wire         parent_write_enable;
    wire [8:0]   parent_write_address;
    wire [63:0]  parent_write_data;
    wire         child_write_enable;
    wire [8:0]   child_write_address;
    wire [63:0]  child_write_data;
    wire         parent_set_valid;
    wire [8:0]   parent_set_id;
    wire         child_set_valid;
    wire [8:0]   child_set_id;
    wire         splitter_idle;

    splitter u_splitter (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .epoch                   (epoch),
        .own_port_id             (own_port_id),
        .target_table            (target_table),
        .admit_ready             (admit_ready),
        .command_started         (command_started),
        .lookup_fail             (lookup_fail),
        .lookup_crossing         (lookup_crossing),
        .lookup_mirrored         (lookup_mirrored),
        .lookup_host_s_id        (lookup_host_s_id),
        .lookup_host_ox_id       (lookup_host_ox_id),
        .lookup_host_index       (lookup_host_index),
        .lookup_direction        (lookup_direction),
        .lookup_length_minus_one (lookup_length_minus_one),
        .lookup_boundary         (lookup_boundary),
        .lookup_length0          (lookup_length0),
        .lookup_length1          (lookup_length1),
        .lookup_lba_low          (lookup_lba_low),
        .lookup_offset           (lookup_offset),
        .extent_valid            (extent_valid),
        .extent0_valid           (extent0_valid),
        .extent0_physical        (extent0_physical),
        .extent0_primary         (extent0_primary),
        .extent0_mirror          (extent0_mirror),
        .extent1_valid           (extent1_valid),
        .extent1_physical        (extent1_physical),
        .extent1_primary         (extent1_primary),
        .extent1_mirror          (extent1_mirror),
        .child_available         (child_available),
        .child_head_ids          (child_head_ids),
        .child_pop               (child_pop),
        .parent_available        (parent_available),
        .parent_head_id          (parent_head_ids[8:0]),
        .parent_pop              (parent_pop),
        .child_valid             (child_command_valid),
        .child_ready             (child_command_ready),
        .child_data              (child_command_data),
        .reject_valid            (reject_valid),
        .reject_ready            (reject_ready),
        .reject_data             (reject_data),
        .parent_write_enable     (parent_write_enable),
        .parent_write_address    (parent_write_address),
        .parent_write_data       (parent_write_data),
        .child_write_enable      (child_write_enable),
        .child_write_address     (child_write_address),
        .child_write_data        (child_write_data),
        .parent_set_valid        (parent_set_valid),
        .parent_set_id           (parent_set_id),
        .child_set_valid         (child_set_valid),
        .child_set_id            (child_set_id),
        .event_command_accepted  (events[0]),
        .event_command_split     (events[1]),
        .event_command_mirrored  (events[2]),
        .event_reject_check      (events[3]),
        .event_reject_full       (events[4]),
        .event_child_sent        (events[5]),
        .idle                    (splitter_idle)
    );

    // ID lists
    wire         child_list_init_busy;
    wire         parent_list_init_busy;
    wire [9:0]   child_free_count;
    wire [9:0]   parent_free_count;
    wire         child_push_valid;
    wire [8:0]   child_push_id;
    wire         parent_push_valid;
    wire [8:0]   parent_push_id;
    wire         child_list_read_enable;
    wire [8:0]   child_list_read_address;
    wire [15:0]  child_list_read_data;
    wire         child_list_write_enable;
    wire [8:0]   child_list_write_address;
    wire [15:0]  child_list_write_data;
    wire         parent_list_read_enable;
    wire [8:0]   parent_list_read_address;
    wire [15:0]  parent_list_read_data;
    wire         parent_list_write_enable;
    wire [8:0]   parent_list_write_address;
    wire [15:0]  parent_list_write_data;

    wire [27:0]  unused_parent_head_ids = parent_head_ids[35:8];
    wire [13:0]  unused_list_read_data = {child_list_read_data[15:9], parent_list_read_data[15:9]};

    id_list u_child_id_list (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .init_start         (init_start),
        .init_busy          (child_list_init_busy),
        .available          (child_available),
        .head_ids           (child_head_ids),
        .pop                (child_pop),
        .push_valid         (child_push_valid),
        .push_id            (child_push_id),
        .free_count         (child_free_count),
        .list_read_enable   (child_list_read_enable),
        .list_read_address  (child_list_read_address),
        .list_read_data     (child_list_read_data[8:0]),
        .list_write_enable  (child_list_write_enable),
        .list_write_address (child_list_write_address),
        .list_write_data    (child_list_write_data)
    );

    id_list u_parent_id_list (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .init_start         (init_start),
        .init_busy          (parent_list_init_busy),
        .available          (parent_available),
        .head_ids           (parent_head_ids),
        .pop                ({2'b00, parent_pop}),
        .push_valid         (parent_push_valid),
        .push_id            (parent_push_id),
        .free_count         (parent_free_count),
        .list_read_enable   (parent_list_read_enable),
        .list_read_address  (parent_list_read_address),
        .list_read_data     (parent_list_read_data[8:0]),
        .list_write_enable  (parent_list_write_enable),
        .list_write_address (parent_list_write_address),
        .list_write_data    (parent_list_write_data)
    );

    // Write steering
    wire         parent_read_enable;
    wire [8:0]   parent_read_address;
    wire [31:0]  parent_read_data_lo;
    wire [31:0]  parent_read_data_hi;
    wire         release_read_enable;
    wire [8:0]   release_read_parent;
    wire [31:0]  release_read_data_lo;
    wire [31:0]  release_read_data_hi;
    wire [8:0]   steering_parent_id;
    wire         steering_parent_live;
    wire [35:0]  steering_child_ids;
    wire [3:0]   steering_child_live;
    wire         target_data_valid;
    wire         target_data_ready;
    wire [255:0] target_data_data;
    wire         burst_end_valid;
    wire         burst_end_ready;
    wire [8:0]   burst_end_child;
    wire [8:0]   burst_end_parent;
    wire         burst_backlog;
    wire         release_valid;
    wire [8:0]   release_parent;
    wire         stale_part;
    wire         write_steering_idle;
    wire [8:0]   child_check_id;
    wire         child_clear_valid;
    wire         release_clear_valid;
    wire [8:0]   release_clear_id;

    write_steering u_write_steering (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .epoch                    (epoch),
        .own_port_id              (own_port_id),
        .target_table             (target_table),
        .data_valid               (write_data_valid),
        .data_ready               (write_data_ready),
        .data_data                (write_data_data),
        .parent_read_enable       (parent_read_enable),
        .parent_read_address      (parent_read_address),
        .parent_read_data_lo      (parent_read_data_lo),
        .parent_read_data_hi      (parent_read_data_hi),
        .parent_write_enable      (parent_write_enable),
        .parent_write_address     (parent_write_address),
        .init_start               (init_start),
        .parent_live_id           (steering_parent_id),
        .parent_live              (steering_parent_live),
        .child_live_ids           (steering_child_ids),
        .child_live               (steering_child_live),
        .child_set_valid          (child_set_valid),
        .child_set_id             (child_set_id),
        .child_clear_valid        (child_clear_valid),
        .child_clear_id           (child_check_id),
        .release_clear_valid      (release_clear_valid),
        .release_clear_id         (release_clear_id),
        .target_valid             (target_data_valid),
        .target_ready             (target_data_ready),
        .target_data              (target_data_data),
        .burst_end_valid          (burst_end_valid),
        .burst_end_ready          (burst_end_ready),
        .burst_end_child          (burst_end_child),
        .burst_end_parent         (burst_end_parent),
        .burst_backlog            (burst_backlog),
        .flush_valid              (release_valid),
        .flush_parent             (release_parent),
        .stale_part               (stale_part),
        .event_host_data_accepted (events[6]),
        .event_target_data_sent   (events[7]),
        .event_host_data_cut      (events[8]),
        .event_data_part_dropped  (events[9]),
        .event_host_data_dropped  (events[10]),
        .idle                     (write_steering_idle)
    );

    // Return mapper
    wire         insert_valid;
    wire         insert_ready;
    wire         insert_release;
    wire [8:0]   insert_id;
    wire         child_read_enable;
    wire [8:0]   child_read_address;
    wire [31:0]  child_read_data_lo;
    wire [31:0]  child_read_data_hi;
    wire         child_check_live;
    wire         merge_hold;
    wire         return_event_valid;
    wire [2:0]   return_event_kind;
    wire         return_event_child_live;
    wire [8:0]   return_event_id;
    wire [54:0]  return_event_entry;
    wire [151:0] return_event_fields;
    wire         return_mapper_idle;

    return_mapper u_return_mapper (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .epoch                    (epoch),
        .target_valid             (target_in_valid),
        .target_ready             (target_in_ready),
        .target_data              (target_in_data),
        .insert_valid             (insert_valid),
        .insert_ready             (insert_ready),
        .insert_release           (insert_release),
        .insert_id                (insert_id),
        .child_read_enable        (child_read_enable),
        .child_read_address       (child_read_address),
        .child_read_data_lo       (child_read_data_lo),
        .child_read_data_hi       (child_read_data_hi),
        .child_check_id           (child_check_id),
        .child_check_live         (child_check_live),
        .child_clear_valid        (child_clear_valid),
        .hold                     (merge_hold),
        .event_valid              (return_event_valid),
        .event_kind               (return_event_kind),
        .event_child_live         (return_event_child_live),
        .event_id                 (return_event_id),
        .event_entry              (return_event_entry),
        .event_fields             (return_event_fields),
        .event_target_epoch       (events[17]),
        .event_target_unsupported (events[19]),
        .idle                     (return_mapper_idle)
    );

    // Completion merge
    wire         merge_init_busy;
    wire         ring_release_valid;
    wire         ring_release_ready;
    wire [8:0]   ring_release_parent;
    wire         completion_read_enable;
    wire [8:0]   completion_read_address;
    wire [15:0]  completion_read_data;
    wire         completion_write_enable;
    wire [8:0]   completion_write_address;
    wire [15:0]  completion_write_data;
    wire [8:0]   parent_check_id;
    wire [8:0]   parent_side_id;
    wire         parent_side_live;
    wire         parent_check_live;
    wire         parent_clear_valid;
    wire [8:0]   parent_clear_id;
    wire         host_out_valid;
    wire         host_out_ready;
    wire [255:0] host_out_data;
    wire         release_ready;
    wire         release_ring;
    wire         host_formed;
    wire         completion_merge_idle;

    completion_merge u_completion_merge (
        .clk                         (clk),
        .rst_n                       (core_rst_n),
        .scan_en                     (scan_en),
        .epoch                       (epoch),
        .own_port_id                 (own_port_id),
        .host_table                  (host_table),
        .init_start                  (init_start),
        .init_busy                   (merge_init_busy),
        .event_valid                 (return_event_valid),
        .event_kind                  (return_event_kind),
        .event_child_live            (return_event_child_live),
        .event_id                    (return_event_id),
        .event_entry                 (return_event_entry),
        .event_fields                (return_event_fields),
        .hold                        (merge_hold),
        .burst_end_valid             (burst_end_valid),
        .burst_end_ready             (burst_end_ready),
        .burst_end_child             (burst_end_child),
        .burst_end_parent            (burst_end_parent),
        .burst_backlog               (burst_backlog),
        .ring_release_valid          (ring_release_valid),
        .ring_release_ready          (ring_release_ready),
        .ring_release_parent         (ring_release_parent),
        .insert_valid                (insert_valid),
        .insert_ready                (insert_ready),
        .insert_release              (insert_release),
        .insert_id                   (insert_id),
        .completion_read_enable      (completion_read_enable),
        .completion_read_address     (completion_read_address),
        .completion_read_data        (completion_read_data),
        .completion_write_enable     (completion_write_enable),
        .completion_write_address    (completion_write_address),
        .completion_write_data       (completion_write_data),
        .parent_check_id             (parent_check_id),
        .parent_check_live           (parent_check_live),
        .parent_side_id              (parent_side_id),
        .parent_side_live            (parent_side_live),
        .parent_clear_valid          (parent_clear_valid),
        .parent_clear_id             (parent_clear_id),
        .host_valid                  (host_out_valid),
        .host_ready                  (host_out_ready),
        .host_data                   (host_out_data),
        .release_valid               (release_valid),
        .release_ready               (release_ready),
        .release_parent              (release_parent),
        .release_ring                (release_ring),
        .host_formed                 (host_formed),
        .event_target_xfer_rdy       (events[13]),
        .event_target_protocol_error (events[14]),
        .event_target_read_data      (events[15]),
        .event_target_status         (events[16]),
        .event_target_not_live       (events[18]),
        .event_host_xfer_rdy         (events[20]),
        .event_host_response         (events[21]),
        .event_host_response_bad     (events[22]),
        .event_ring_release_dropped  (events[25]),
        .idle                        (completion_merge_idle)
    );

    // Live maps

    live_maps u_live_maps (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .init_start           (init_start),
        .parent_set_valid     (parent_set_valid),
        .parent_set_id        (parent_set_id),
        .child_set_valid      (child_set_valid),
        .child_set_id         (child_set_id),
        .child_check_id       (child_check_id),
        .child_check_live     (child_check_live),
        .child_clear_valid    (child_clear_valid),
        .parent_check_id      (parent_check_id),
        .parent_check_live    (parent_check_live),
        .parent_side_id       (parent_side_id),
        .parent_side_live     (parent_side_live),
        .parent_clear_valid   (parent_clear_valid),
        .parent_clear_id      (parent_clear_id),
        .steering_parent_id   (steering_parent_id),
        .steering_parent_live (steering_parent_live),
        .steering_child_ids   (steering_child_ids),
        .steering_child_live  (steering_child_live),
        .release_clear_valid  (release_clear_valid),
        .release_clear_id     (release_clear_id)
    );

    // Release step
    wire         host_taken;
    wire         release_step_idle;

    release_step u_release_step (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .release_valid           (release_valid),
        .release_ready           (release_ready),
        .release_parent          (release_parent),
        .release_ring            (release_ring),
        .host_formed             (host_formed),
        .host_taken              (host_taken),
        .stale_part              (stale_part),
        .table_write             (parent_write_enable),
        .read_enable             (release_read_enable),
        .read_parent             (release_read_parent),
        .parent_read_data_lo     (release_read_data_lo),
        .parent_read_data_hi     (release_read_data_hi),
        .child_push_valid        (child_push_valid),
        .child_push_id           (child_push_id),
        .child_clear_valid       (release_clear_valid),
        .child_clear_id          (release_clear_id),
        .parent_push_valid       (parent_push_valid),
        .parent_push_id          (parent_push_id),
        .event_release_completed (events[23]),
        .event_release_ring      (events[24]),
        .idle                    (release_step_idle)
    );

    // Output links
    wire         target_out_idle;
    wire         host_out_idle;
    wire         unused_host_out_stall;
    wire         unused_target_out_taken;

    link_out #(
        .QUEUE_DEPTH (QUEUE_DEPTH),
        .SOURCES     (2)
    ) u_link_to (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .in_valid    ({target_data_valid, child_command_valid}),
        .in_ready    ({target_data_ready, child_command_ready}),
        .in_data     ({target_data_data, child_command_data}),
        .in_mark     (2'b00),
        .port_valid  (to_valid),
        .port_ready  (to_ready),
        .port_data   (to_data),
        .idle        (target_out_idle),
        .event_stall (events[31]),
        .mark_taken  (unused_target_out_taken)
    );

    link_out #(
        .QUEUE_DEPTH (QUEUE_DEPTH),
        .SOURCES     (2)
    ) u_link_ho (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .in_valid    ({reject_valid, host_out_valid}),
        .in_ready    ({reject_ready, host_out_ready}),
        .in_data     ({reject_data, host_out_data}),
        .in_mark     (2'b01),
        .port_valid  (ho_valid),
        .port_ready  (ho_ready),
        .port_data   (ho_data),
        .idle        (host_out_idle),
        .event_stall (unused_host_out_stall),
        .mark_taken  (host_taken)
    );

    // Register ring
    wire         shift_enable;
    wire [7:0]   shift_byte;
    wire         ring_start;
    wire         ring_done;
    wire [1:0]   ring_status;
    wire         ring_answered;
    wire         bridge_idle;
    wire         ring_running;
    wire [7:0]   request_opcode;
    wire [15:0]  request_address;
    wire [63:0]  request_write_data;
    wire [63:0]  response_read_data;
    wire         access_start;
    wire         access_write;
    wire [15:0]  access_address;
    wire [63:0]  access_write_data;
    wire         access_done;
    wire [1:0]   access_status;
    wire [63:0]  access_read_data;

    ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_core_rst_n),
        .ring_in_frame      (ring_in_frame),
        .ring_in_data       (ring_in_data),
        .ring_out_frame     (ring_out_frame),
        .ring_out_data      (ring_out_data),
        .shift_enable       (shift_enable),
        .shift_byte         (shift_byte),
        .start              (ring_start),
        .done               (ring_done),
        .status             (ring_status),
        .answered           (ring_answered),
        .bridge_idle        (bridge_idle),
        .request_opcode     (request_opcode),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_read_data (response_read_data)
    );

    ring_bridge u_ring_bridge (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_core_rst_n),
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .shift_enable       (shift_enable),
        .shift_byte         (shift_byte),
        .start              (ring_start),
        .done               (ring_done),
        .status             (ring_status),
        .answered           (ring_answered),
        .idle               (bridge_idle),
        .ring_running       (ring_running),
        .request_opcode     (request_opcode),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_read_data (response_read_data),
        .access_start       (access_start),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_done        (access_done),
        .access_status      (access_status),
        .access_read_data   (access_read_data)
    );

    // Registers
    wire         init_busy = merge_init_busy | child_list_init_busy | parent_list_init_busy;
    wire         bist_start;
    wire         bist_busy;
    wire         bist_done;
    wire         bist_finished;
    wire [11:0]  bist_fail_mask;

    registers u_registers (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .ring_running          (ring_running),
        .access_start          (access_start),
        .access_write          (access_write),
        .access_address        (access_address),
        .access_write_data     (access_write_data),
        .access_done           (access_done),
        .access_status         (access_status),
        .access_read_data      (access_read_data),
        .ring_table_request    (ring_table_request),
        .ring_table_write      (ring_table_write),
        .ring_table_address    (ring_table_address),
        .ring_table_write_data (ring_table_write_data),
        .ring_table_done       (ring_volume_done | ring_extent_done),
        .ring_table_read_data  (ring_volume_read_data | ring_extent_read_data),
        .ring_release_valid    (ring_release_valid),
        .ring_release_parent   (ring_release_parent),
        .ring_release_ready    (ring_release_ready),
        .events                (events),
        .init_start            (init_start),
        .init_busy             (init_busy),
        .bist_start            (bist_start),
        .bist_busy             (bist_busy),
        .bist_done             (bist_done),
        .bist_finished         (bist_finished),
        .bist_fail_mask        (bist_fail_mask),
        .parent_free_count     (parent_free_count),
        .child_free_count      (child_free_count),
        .accept_enable         (accept_enable),
        .epoch                 (epoch),
        .own_port_id           (own_port_id),
        .target_table          (target_table),
        .host_table            (host_table)
    );

    assign events[28:26] = 3'b000;

    // BIST controller, started once the inputs are closed and every unit has drained
    wire       quiet = ~hi_ready & ~ti_ready & ~init_busy &
                       host_in_idle & target_in_idle & target_out_idle & host_out_idle & classifier_idle &
                       volume_lookup_idle & extent_lookup_idle & splitter_idle &
                       write_steering_idle & return_mapper_idle & completion_merge_idle & release_step_idle;
    wire       test_active;
    wire       test_hold;
    wire       test_enable;
    wire       test_valid;
    wire       test_write;
    wire [8:0] test_address;
    wire       test_data;
    wire       test_clear;

    bist_controller u_bist_controller (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (bist_start),
        .quiet        (quiet),
        .busy         (bist_busy),
        .done         (bist_done),
        .finished     (bist_finished),
        .test_active  (test_active),
        .test_hold    (test_hold),
        .test_enable  (test_enable),
        .test_valid   (test_valid),
        .test_write   (test_write),
        .test_address (test_address),
        .test_data    (test_data),
        .test_clear   (test_clear)
    );

    // SRAMs and their BIST collars
    wire              volume_table_bist_hold;
    wire              volume_table_bist_enable;
    wire              volume_table_bist_read_enable;
    wire              volume_table_bist_write_enable;
    wire [5:0]        volume_table_bist_address;
    wire [63:0]       volume_table_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (6),
        .DATA_WIDTH    (64)
    ) u_volume_table_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (volume_table_bist_hold),
        .bist_enable       (volume_table_bist_enable),
        .bist_read_enable  (volume_table_bist_read_enable),
        .bist_write_enable (volume_table_bist_write_enable),
        .bist_address      (volume_table_bist_address),
        .bist_write_data   (volume_table_bist_write_data),
        .read_data         (volume_read_data),
        .fail              (bist_fail_mask[0])
    );

    sram_1p_64x64 u_volume_table (
        .clk               (clk),
        .test_mode         (test_mode),
        .enable            (volume_enable),
        .write             (volume_write),
        .address           (volume_address),
        .write_data        (volume_write_data),
        .read_data         (volume_read_data),
        .bist_hold         (volume_table_bist_hold),
        .bist_enable       (volume_table_bist_enable),
        .bist_read_enable  (volume_table_bist_read_enable),
        .bist_write_enable (volume_table_bist_write_enable),
        .bist_address      (volume_table_bist_address),
        .bist_write_data   (volume_table_bist_write_data)
    );

    wire              extent_bank_0_bist_hold;
    wire              extent_bank_0_bist_enable;
    wire              extent_bank_0_bist_read_enable;
    wire              extent_bank_0_bist_write_enable;
    wire [8:0]        extent_bank_0_bist_address;
    wire [63:0]       extent_bank_0_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_extent_bank_0_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (extent_bank_0_bist_hold),
        .bist_enable       (extent_bank_0_bist_enable),
        .bist_read_enable  (extent_bank_0_bist_read_enable),
        .bist_write_enable (extent_bank_0_bist_write_enable),
        .bist_address      (extent_bank_0_bist_address),
        .bist_write_data   (extent_bank_0_bist_write_data),
        .read_data         (bank_read_data[63:0]),
        .fail              (bist_fail_mask[1])
    );

    sram_1p_512x64 u_extent_bank_0 (
        .clk               (clk),
        .test_mode         (test_mode),
        .enable            (bank_enable[0]),
        .write             (bank_write[0]),
        .address           (bank_address[8:0]),
        .write_data        (bank_write_data),
        .read_data         (bank_read_data[63:0]),
        .bist_hold         (extent_bank_0_bist_hold),
        .bist_enable       (extent_bank_0_bist_enable),
        .bist_read_enable  (extent_bank_0_bist_read_enable),
        .bist_write_enable (extent_bank_0_bist_write_enable),
        .bist_address      (extent_bank_0_bist_address),
        .bist_write_data   (extent_bank_0_bist_write_data)
    );

    wire              extent_bank_1_bist_hold;
    wire              extent_bank_1_bist_enable;
    wire              extent_bank_1_bist_read_enable;
    wire              extent_bank_1_bist_write_enable;
    wire [8:0]        extent_bank_1_bist_address;
    wire [63:0]       extent_bank_1_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_extent_bank_1_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (extent_bank_1_bist_hold),
        .bist_enable       (extent_bank_1_bist_enable),
        .bist_read_enable  (extent_bank_1_bist_read_enable),
        .bist_write_enable (extent_bank_1_bist_write_enable),
        .bist_address      (extent_bank_1_bist_address),
        .bist_write_data   (extent_bank_1_bist_write_data),
        .read_data         (bank_read_data[127:64]),
        .fail              (bist_fail_mask[2])
    );

    sram_1p_512x64 u_extent_bank_1 (
        .clk               (clk),
        .test_mode         (test_mode),
        .enable            (bank_enable[1]),
        .write             (bank_write[1]),
        .address           (bank_address[17:9]),
        .write_data        (bank_write_data),
        .read_data         (bank_read_data[127:64]),
        .bist_hold         (extent_bank_1_bist_hold),
        .bist_enable       (extent_bank_1_bist_enable),
        .bist_read_enable  (extent_bank_1_bist_read_enable),
        .bist_write_enable (extent_bank_1_bist_write_enable),
        .bist_address      (extent_bank_1_bist_address),
        .bist_write_data   (extent_bank_1_bist_write_data)
    );

    wire              extent_bank_2_bist_hold;
    wire              extent_bank_2_bist_enable;
    wire              extent_bank_2_bist_read_enable;
    wire              extent_bank_2_bist_write_enable;
    wire [8:0]        extent_bank_2_bist_address;
    wire [63:0]       extent_bank_2_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_extent_bank_2_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (extent_bank_2_bist_hold),
        .bist_enable       (extent_bank_2_bist_enable),
        .bist_read_enable  (extent_bank_2_bist_read_enable),
        .bist_write_enable (extent_bank_2_bist_write_enable),
        .bist_address      (extent_bank_2_bist_address),
        .bist_write_data   (extent_bank_2_bist_write_data),
        .read_data         (bank_read_data[191:128]),
        .fail              (bist_fail_mask[3])
    );

    sram_1p_512x64 u_extent_bank_2 (
        .clk               (clk),
        .test_mode         (test_mode),
        .enable            (bank_enable[2]),
        .write             (bank_write[2]),
        .address           (bank_address[26:18]),
        .write_data        (bank_write_data),
        .read_data         (bank_read_data[191:128]),
        .bist_hold         (extent_bank_2_bist_hold),
        .bist_enable       (extent_bank_2_bist_enable),
        .bist_read_enable  (extent_bank_2_bist_read_enable),
        .bist_write_enable (extent_bank_2_bist_write_enable),
        .bist_address      (extent_bank_2_bist_address),
        .bist_write_data   (extent_bank_2_bist_write_data)
    );

    wire              extent_bank_3_bist_hold;
    wire              extent_bank_3_bist_enable;
    wire              extent_bank_3_bist_read_enable;
    wire              extent_bank_3_bist_write_enable;
    wire [8:0]        extent_bank_3_bist_address;
    wire [63:0]       extent_bank_3_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_extent_bank_3_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (extent_bank_3_bist_hold),
        .bist_enable       (extent_bank_3_bist_enable),
        .bist_read_enable  (extent_bank_3_bist_read_enable),
        .bist_write_enable (extent_bank_3_bist_write_enable),
        .bist_address      (extent_bank_3_bist_address),
        .bist_write_data   (extent_bank_3_bist_write_data),
        .read_data         (bank_read_data[255:192]),
        .fail              (bist_fail_mask[4])
    );

    sram_1p_512x64 u_extent_bank_3 (
        .clk               (clk),
        .test_mode         (test_mode),
        .enable            (bank_enable[3]),
        .write             (bank_write[3]),
        .address           (bank_address[35:27]),
        .write_data        (bank_write_data),
        .read_data         (bank_read_data[255:192]),
        .bist_hold         (extent_bank_3_bist_hold),
        .bist_enable       (extent_bank_3_bist_enable),
        .bist_read_enable  (extent_bank_3_bist_read_enable),
        .bist_write_enable (extent_bank_3_bist_write_enable),
        .bist_address      (extent_bank_3_bist_address),
        .bist_write_data   (extent_bank_3_bist_write_data)
    );

    wire              parent_table_lo_bist_hold;
    wire              parent_table_lo_bist_enable;
    wire              parent_table_lo_bist_read_enable;
    wire              parent_table_lo_bist_write_enable;
    wire [8:0]        parent_table_lo_bist_address;
    wire [31:0]       parent_table_lo_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (32)
    ) u_parent_table_lo_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (parent_table_lo_bist_hold),
        .bist_enable       (parent_table_lo_bist_enable),
        .bist_read_enable  (parent_table_lo_bist_read_enable),
        .bist_write_enable (parent_table_lo_bist_write_enable),
        .bist_address      (parent_table_lo_bist_address),
        .bist_write_data   (parent_table_lo_bist_write_data),
        .read_data         (parent_read_data_lo),
        .fail              (bist_fail_mask[5])
    );

    sram_2p_512x32 #(
        .WRITE_PORT_READS (1)
    ) u_parent_table_lo (
        .clk               (clk),
        .test_mode         (test_mode),
        .read_enable       (parent_read_enable),
        .read_address      (parent_read_address),
        .read_data         (parent_read_data_lo),
        .write_enable      (parent_write_enable),
        .write_address     (parent_write_address),
        .write_data        (parent_write_data[31:0]),
        .second_read_enable  (release_read_enable),
        .second_read_address (release_read_parent),
        .second_read_data    (release_read_data_lo),
        .bist_hold         (parent_table_lo_bist_hold),
        .bist_enable       (parent_table_lo_bist_enable),
        .bist_read_enable  (parent_table_lo_bist_read_enable),
        .bist_write_enable (parent_table_lo_bist_write_enable),
        .bist_address      (parent_table_lo_bist_address),
        .bist_write_data   (parent_table_lo_bist_write_data)
    );

    wire              parent_table_hi_bist_hold;
    wire              parent_table_hi_bist_enable;
    wire              parent_table_hi_bist_read_enable;
    wire              parent_table_hi_bist_write_enable;
    wire [8:0]        parent_table_hi_bist_address;
    wire [31:0]       parent_table_hi_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (32)
    ) u_parent_table_hi_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (parent_table_hi_bist_hold),
        .bist_enable       (parent_table_hi_bist_enable),
        .bist_read_enable  (parent_table_hi_bist_read_enable),
        .bist_write_enable (parent_table_hi_bist_write_enable),
        .bist_address      (parent_table_hi_bist_address),
        .bist_write_data   (parent_table_hi_bist_write_data),
        .read_data         (parent_read_data_hi),
        .fail              (bist_fail_mask[6])
    );

    sram_2p_512x32 #(
        .WRITE_PORT_READS (1)
    ) u_parent_table_hi (
        .clk               (clk),
        .test_mode         (test_mode),
        .read_enable       (parent_read_enable),
        .read_address      (parent_read_address),
        .read_data         (parent_read_data_hi),
        .write_enable      (parent_write_enable),
        .write_address     (parent_write_address),
        .write_data        (parent_write_data[63:32]),
        .second_read_enable  (release_read_enable),
        .second_read_address (release_read_parent),
        .second_read_data    (release_read_data_hi),
        .bist_hold         (parent_table_hi_bist_hold),
        .bist_enable       (parent_table_hi_bist_enable),
        .bist_read_enable  (parent_table_hi_bist_read_enable),
        .bist_write_enable (parent_table_hi_bist_write_enable),
        .bist_address      (parent_table_hi_bist_address),
        .bist_write_data   (parent_table_hi_bist_write_data)
    );

    wire [31:0]       unused_child_table_lo_port_b;
    wire [31:0]       unused_child_table_hi_port_b;
    wire              child_table_lo_bist_hold;
    wire              child_table_lo_bist_enable;
    wire              child_table_lo_bist_read_enable;
    wire              child_table_lo_bist_write_enable;
    wire [8:0]        child_table_lo_bist_address;
    wire [31:0]       child_table_lo_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (32)
    ) u_child_table_lo_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (child_table_lo_bist_hold),
        .bist_enable       (child_table_lo_bist_enable),
        .bist_read_enable  (child_table_lo_bist_read_enable),
        .bist_write_enable (child_table_lo_bist_write_enable),
        .bist_address      (child_table_lo_bist_address),
        .bist_write_data   (child_table_lo_bist_write_data),
        .read_data         (child_read_data_lo),
        .fail              (bist_fail_mask[7])
    );

    sram_2p_512x32 u_child_table_lo (
        .clk               (clk),
        .test_mode         (test_mode),
        .read_enable       (child_read_enable),
        .read_address      (child_read_address),
        .read_data         (child_read_data_lo),
        .write_enable      (child_write_enable),
        .write_address     (child_write_address),
        .write_data        (child_write_data[31:0]),
        .second_read_enable  (1'b0),
        .second_read_address (9'd0),
        .second_read_data    (unused_child_table_lo_port_b),
        .bist_hold         (child_table_lo_bist_hold),
        .bist_enable       (child_table_lo_bist_enable),
        .bist_read_enable  (child_table_lo_bist_read_enable),
        .bist_write_enable (child_table_lo_bist_write_enable),
        .bist_address      (child_table_lo_bist_address),
        .bist_write_data   (child_table_lo_bist_write_data)
    );

    wire              child_table_hi_bist_hold;
    wire              child_table_hi_bist_enable;
    wire              child_table_hi_bist_read_enable;
    wire              child_table_hi_bist_write_enable;
    wire [8:0]        child_table_hi_bist_address;
    wire [31:0]       child_table_hi_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (32)
    ) u_child_table_hi_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (child_table_hi_bist_hold),
        .bist_enable       (child_table_hi_bist_enable),
        .bist_read_enable  (child_table_hi_bist_read_enable),
        .bist_write_enable (child_table_hi_bist_write_enable),
        .bist_address      (child_table_hi_bist_address),
        .bist_write_data   (child_table_hi_bist_write_data),
        .read_data         (child_read_data_hi),
        .fail              (bist_fail_mask[8])
    );

    sram_2p_512x32 u_child_table_hi (
        .clk               (clk),
        .test_mode         (test_mode),
        .read_enable       (child_read_enable),
        .read_address      (child_read_address),
        .read_data         (child_read_data_hi),
        .write_enable      (child_write_enable),
        .write_address     (child_write_address),
        .write_data        (child_write_data[63:32]),
        .second_read_enable  (1'b0),
        .second_read_address (9'd0),
        .second_read_data    (unused_child_table_hi_port_b),
        .bist_hold         (child_table_hi_bist_hold),
        .bist_enable       (child_table_hi_bist_enable),
        .bist_read_enable  (child_table_hi_bist_read_enable),
        .bist_write_enable (child_table_hi_bist_write_enable),
        .bist_address      (child_table_hi_bist_address),
        .bist_write_data   (child_table_hi_bist_write_data)
    );

    wire              completion_table_bist_hold;
    wire              completion_table_bist_enable;
    wire              completion_table_bist_read_enable;
    wire              completion_table_bist_write_enable;
    wire [8:0]        completion_table_bist_address;
    wire [15:0]       completion_table_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (16)
    ) u_completion_table_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (completion_table_bist_hold),
        .bist_enable       (completion_table_bist_enable),
        .bist_read_enable  (completion_table_bist_read_enable),
        .bist_write_enable (completion_table_bist_write_enable),
        .bist_address      (completion_table_bist_address),
        .bist_write_data   (completion_table_bist_write_data),
        .read_data         (completion_read_data),
        .fail              (bist_fail_mask[9])
    );

    sram_2p_512x16 u_completion_table (
        .clk               (clk),
        .test_mode         (test_mode),
        .read_enable       (completion_read_enable),
        .read_address      (completion_read_address),
        .read_data         (completion_read_data),
        .write_enable      (completion_write_enable),
        .write_address     (completion_write_address),
        .write_data        (completion_write_data),
        .bist_hold         (completion_table_bist_hold),
        .bist_enable       (completion_table_bist_enable),
        .bist_read_enable  (completion_table_bist_read_enable),
        .bist_write_enable (completion_table_bist_write_enable),
        .bist_address      (completion_table_bist_address),
        .bist_write_data   (completion_table_bist_write_data)
    );

    wire              child_list_bist_hold;
    wire              child_list_bist_enable;
    wire              child_list_bist_read_enable;
    wire              child_list_bist_write_enable;
    wire [8:0]        child_list_bist_address;
    wire [15:0]       child_list_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (16)
    ) u_child_list_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (child_list_bist_hold),
        .bist_enable       (child_list_bist_enable),
        .bist_read_enable  (child_list_bist_read_enable),
        .bist_write_enable (child_list_bist_write_enable),
        .bist_address      (child_list_bist_address),
        .bist_write_data   (child_list_bist_write_data),
        .read_data         (child_list_read_data),
        .fail              (bist_fail_mask[10])
    );

    sram_2p_512x16 u_child_list (
        .clk               (clk),
        .test_mode         (test_mode),
        .read_enable       (child_list_read_enable),
        .read_address      (child_list_read_address),
        .read_data         (child_list_read_data),
        .write_enable      (child_list_write_enable),
        .write_address     (child_list_write_address),
        .write_data        (child_list_write_data),
        .bist_hold         (child_list_bist_hold),
        .bist_enable       (child_list_bist_enable),
        .bist_read_enable  (child_list_bist_read_enable),
        .bist_write_enable (child_list_bist_write_enable),
        .bist_address      (child_list_bist_address),
        .bist_write_data   (child_list_bist_write_data)
    );

    wire              parent_list_bist_hold;
    wire              parent_list_bist_enable;
    wire              parent_list_bist_read_enable;
    wire              parent_list_bist_write_enable;
    wire [8:0]        parent_list_bist_address;
    wire [15:0]       parent_list_bist_write_data;

    bist_collar #(
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (16)
    ) u_parent_list_bist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .test_active       (test_active),
        .test_hold         (test_hold),
        .test_enable       (test_enable),
        .test_valid        (test_valid),
        .test_write        (test_write),
        .test_address      (test_address),
        .test_data         (test_data),
        .test_clear        (test_clear),
        .bist_hold         (parent_list_bist_hold),
        .bist_enable       (parent_list_bist_enable),
        .bist_read_enable  (parent_list_bist_read_enable),
        .bist_write_enable (parent_list_bist_write_enable),
        .bist_address      (parent_list_bist_address),
        .bist_write_data   (parent_list_bist_write_data),
        .read_data         (parent_list_read_data),
        .fail              (bist_fail_mask[11])
    );

    sram_2p_512x16 u_parent_list (
        .clk               (clk),
        .test_mode         (test_mode),
        .read_enable       (parent_list_read_enable),
        .read_address      (parent_list_read_address),
        .read_data         (parent_list_read_data),
        .write_enable      (parent_list_write_enable),
        .write_address     (parent_list_write_address),
        .write_data        (parent_list_write_data),
        .bist_hold         (parent_list_bist_hold),
        .bist_enable       (parent_list_bist_enable),
        .bist_read_enable  (parent_list_bist_read_enable),
        .bist_write_enable (parent_list_bist_write_enable),
        .bist_address      (parent_list_bist_address),
        .bist_write_data   (parent_list_bist_write_data)
    );

endmodule
