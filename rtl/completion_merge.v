// Completion merge

module completion_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [6:0]   epoch,
    input  wire [23:0]  own_port_id,
    input  wire [399:0] host_table,
    input  wire         init_start,
    output reg          init_busy,

    input  wire         event_valid,
    input  wire [2:0]   event_kind,
    input  wire         event_child_live,
    input  wire [8:0]   event_id,
    input  wire [54:0]  event_entry,
    input  wire [151:0] event_fields,
    output wire         hold,

    input  wire         burst_end_valid,
    output wire         burst_end_ready,
    input  wire [8:0]   burst_end_child,
    input  wire [8:0]   burst_end_parent,
    input  wire         burst_backlog,
    input  wire         ring_release_valid,
    output wire         ring_release_ready,
    input  wire [8:0]   ring_release_parent,
    output wire         insert_valid,
    input  wire         insert_ready,
    output wire         insert_release,
    output wire [8:0]   insert_id,

    output wire         completion_read_enable,
    output wire [8:0]   completion_read_address,
    input  wire [15:0]  completion_read_data,
    output wire         completion_write_enable,
    output wire [8:0]   completion_write_address,
    output wire [15:0]  completion_write_data,

    output wire [8:0]   parent_check_id,
    input  wire         parent_check_live,
    output wire [8:0]   parent_side_id,
    input  wire         parent_side_live,
    output wire         parent_clear_valid,
    output wire [8:0]   parent_clear_id,

    output reg          host_valid,
    input  wire         host_ready,
    output wire [255:0] host_data,

    output reg          release_valid,
    input  wire         release_ready,
    output reg  [8:0]   release_parent,
    output reg          release_ring,
    output wire         host_formed,

    output reg          event_target_xfer_rdy,
    output reg          event_target_protocol_error,
    output reg          event_target_read_data,
    output reg          event_target_status,
    output reg          event_target_not_live,
    output reg          event_host_xfer_rdy,
    output reg          event_host_response,
    output reg          event_host_response_bad,
    output reg          event_ring_release_dropped,
    output wire         idle
);

    localparam KIND_DATA = 3'd0;
    localparam KIND_XFER = 3'd1;
    localparam KIND_STATUS = 3'd2;
    localparam KIND_BURST = 3'd3;
    localparam KIND_RELEASE = 3'd4;

    localparam OUT_DATA = 2'd0;
    localparam OUT_XFER = 2'd1;
    localparam OUT_RESPONSE = 2'd2;

    // A burst end rides beside a read data event or in an empty slot, since
    // neither uses the completion table. It falls back to an inserted event
    // after waiting its bound, or when its merge would complete the parent,
    // because the response needs the child entry and the output stage.
    // The side access and merge registers are a pipeline of their own, so a
    // burst end can take the side slot in every such cycle. The retry register
    // never overflows, because a merge can fill it only when the loop moves,
    // and then the return mapper also takes the retry already waiting there.
    // Cycles with a retry waiting do not count toward the bound of 7, which is
    // long enough that burst ends queued back to back beside a run of statuses
    // still take the side slot and cost the target link no cycle. A backlog in
    // write steering inserts at once instead, so that the host link never waits
    // for burst ends while the target link has statuses to give.
    reg       side_retry;
    reg [8:0] side_retry_child;
    reg [2:0] burst_wait;
    reg       stage3_side;
    reg       stage4_side;

    wire burst_insert = burst_end_valid && ((burst_wait == 3'd7) || burst_backlog);
    wire side_slot = !event_valid || (event_kind == KIND_DATA);
    wire side_ready = burst_end_valid && !burst_insert && !side_retry && side_slot;
    wire side_take = side_ready && !hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_wait <= 3'd0;
        end else if (!burst_end_valid || burst_end_ready) begin
            burst_wait <= 3'd0;
        end else if (!burst_insert && !side_retry) begin
            burst_wait <= burst_wait + 3'd1;
        end
    end

    // Insert retried and waiting burst ends ahead of ring releases
    assign insert_valid = side_retry || burst_insert || ring_release_valid;
    assign insert_release = !side_retry && !burst_insert;
    assign insert_id = side_retry ? side_retry_child : (burst_insert ? burst_end_child : ring_release_parent);
    assign burst_end_ready = side_take || (burst_insert && insert_ready && !side_retry);
    assign ring_release_ready = insert_ready && !side_retry && !burst_insert;

    // Stage 2: address the completion table
    wire event_parent_kind = event_kind != KIND_DATA;
    wire [8:0] event_parent = (event_kind == KIND_RELEASE) ? event_id : event_entry[8:0];
    wire event_reads = event_valid && event_child_live && event_parent_kind && (event_kind != KIND_RELEASE);

    assign completion_read_enable = (event_reads && !hold) || side_take;
    assign completion_read_address = side_ready ? burst_end_parent : event_parent;

    // Stage 3: completion table access
    reg         stage3_valid;
    reg [2:0]   stage3_kind;
    reg         stage3_child_live;
    reg [8:0]   stage3_parent;
    reg [54:9]  stage3_entry;
    reg [151:0] stage3_fields;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_kind <= KIND_DATA;
            stage3_child_live <= 1'b0;
            stage3_parent <= 9'd0;
        end else if (!hold) begin
            stage3_valid <= event_valid;
            stage3_kind <= event_valid ? event_kind : KIND_DATA;
            stage3_child_live <= event_child_live;
            stage3_parent <= event_parent;
        end
    end

    reg [8:0] stage3_side_parent;
    reg [8:0] stage3_side_child;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_side <= 1'b0;
        end else if (!hold) begin
            stage3_side <= side_take;
        end
    end

    always @(posedge clk) begin
        if (side_take) begin
            stage3_side_parent <= burst_end_parent;
            stage3_side_child <= burst_end_child;
        end
    end

    wire stage3_clk;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (event_valid && !hold),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        stage3_entry <= event_entry[54:9];
        stage3_fields <= event_fields;
    end

    wire [3:0]  stage3_host_index = stage3_entry[12:9];
    wire [15:0] stage3_host_ox_id = stage3_entry[28:13];
    wire [10:0] stage3_boundary = stage3_entry[39:29];
    wire [10:0] stage3_length_minus_one = stage3_entry[50:40];
    wire        stage3_segment = stage3_entry[51];
    wire        stage3_mirror_copy = stage3_entry[52];
    wire        stage3_split = stage3_entry[53];
    wire        stage3_mirrored = stage3_entry[54];

    wire [63:0] stage3_upper = stage3_fields[63:0];
    wire [31:0] stage3_parameter = stage3_fields[95:64];

    // Stage 4 registers, declared early for the forwarding checks
    reg         stage4_valid;
    reg [2:0]   stage4_kind;
    reg         stage4_child_live;
    reg         stage4_parent_live;
    reg [8:0]   stage4_parent;
    reg         stage4_forward_newer;
    reg         stage4_forward_older;
    reg [2:0]   stage4_count_start;
    reg [3:0]   stage4_required;
    reg [3:0]   stage4_slot_bit;
    reg [2:0]   stage4_code;
    reg         stage4_xfer_ok;
    reg [11:0]  stage4_read_entry;
    reg [23:0]  stage4_host_s_id;
    reg [15:0]  stage4_host_ox_id;
    reg [1:0]   stage4_slot;
    reg [11:0]  stage4_length;
    reg [119:0] stage4_pass_fields;
    reg [31:0]  stage4_parameter;

    reg [8:0]   stage4_loop_parent;
    reg         stage4_side_live;
    reg [8:0]   stage4_side_child;

    reg         newer_valid;
    reg [8:0]   newer_parent;
    reg [11:0]  newer_entry;
    reg [11:0]  older_entry;

    wire stage4_writes = (stage4_valid && stage4_child_live && stage4_parent_live && (stage4_kind != KIND_DATA)) ||
                         (stage4_side && stage4_side_live);
    wire stage4_clears_parent;

    // Look up the parent, forwarding a clear from the merge ahead
    assign parent_check_id = stage3_parent;
    wire stage3_same_as_stage4 = stage4_valid && (stage4_parent == stage3_parent);
    wire stage3_parent_live = parent_check_live && !(stage4_clears_parent && stage3_same_as_stage4);

    // Look up the burst end's parent beside it
    assign parent_side_id = stage3_side_parent;
    wire stage3_side_same_as_stage4 = stage4_valid && (stage4_parent == stage3_side_parent);
    wire stage3_side_live = parent_side_live && !(stage4_clears_parent && stage3_side_same_as_stage4);

    // Pick the forwarding sources for the next merge
    wire [8:0] stage3_loop_parent = stage3_side ? stage3_side_parent : stage3_parent;
    wire stage3_forward_newer = stage4_writes && (stage4_loop_parent == stage3_loop_parent);
    wire stage3_forward_older = newer_valid && (newer_parent == stage3_loop_parent);

    // Size the segment and check a child transfer-ready
    wire [11:0] stage3_length = {1'b0, stage3_length_minus_one} + 12'd1;
    wire [11:0] stage3_segment_length = stage3_segment ? (stage3_length - {1'b0, stage3_boundary}) :
                                        (stage3_split ? {1'b0, stage3_boundary} : stage3_length);
    wire stage3_xfer_ok = (stage3_upper[31:0] == 32'd0) && (stage3_upper[63:32] == {11'd0, stage3_segment_length, 9'd0});

    // Encode the SCSI status, worst is highest
    reg [2:0] stage3_code;
    always @(*) begin
        case (stage3_upper[7:0])
            8'h00: stage3_code = 3'd0;
            8'h04: stage3_code = 3'd1;
            8'h08: stage3_code = 3'd2;
            8'h28: stage3_code = 3'd3;
            8'h40: stage3_code = 3'd4;
            8'h30: stage3_code = 3'd5;
            8'h18: stage3_code = 3'd6;
            default: stage3_code = 3'd7;
        endcase
    end

    // Derive the children expected from the flags
    wire [1:0] stage3_slot = {stage3_segment, stage3_mirror_copy};
    wire [3:0] stage3_slot_bit = 4'd1 << stage3_slot;
    wire [3:0] stage3_required = {stage3_split && stage3_mirrored, stage3_split, stage3_mirrored, 1'b1};
    wire [2:0] stage3_count_start = (stage3_split && stage3_mirrored) ? 3'd4 :
                                    ((stage3_split || stage3_mirrored) ? 3'd2 : 3'd1);

    // Move read data offsets to the host transfer
    wire [31:0] stage3_host_parameter = stage3_parameter + (stage3_segment ? {12'd0, stage3_boundary, 9'd0} : 32'd0);
    wire [23:0] stage3_host_s_id = host_table[stage3_host_index*25 +: 24];

    // Stage 4: completion entry registered, merge and write back
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage4_kind <= KIND_DATA;
            stage4_child_live <= 1'b0;
            stage4_parent_live <= 1'b0;
            stage4_parent <= 9'd0;
            stage4_forward_newer <= 1'b0;
            stage4_forward_older <= 1'b0;
            stage4_side <= 1'b0;
            stage4_side_live <= 1'b0;
            stage4_loop_parent <= 9'd0;
        end else if (!hold) begin
            stage4_side <= stage3_side;
            stage4_side_live <= stage3_side && stage3_side_live;
            stage4_loop_parent <= stage3_loop_parent;
            stage4_valid <= stage3_valid;
            stage4_kind <= stage3_kind;
            stage4_child_live <= stage3_child_live;
            stage4_parent_live <= stage3_parent_live;
            stage4_parent <= stage3_parent;
            stage4_forward_newer <= stage3_forward_newer;
            stage4_forward_older <= stage3_forward_older;
        end
    end

    wire stage4_clk;

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      ((stage3_valid || stage3_side) && !hold),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        stage4_read_entry <= completion_read_data[11:0];
        stage4_count_start <= stage3_side ? 3'd0 : stage3_count_start;
        stage4_required <= stage3_required;
        stage4_slot_bit <= stage3_slot_bit;
        stage4_code <= stage3_code;
        stage4_xfer_ok <= stage3_xfer_ok;
        stage4_host_s_id <= stage3_host_s_id;
        stage4_host_ox_id <= stage3_host_ox_id;
        stage4_slot <= stage3_slot;
        stage4_length <= stage3_length;
        stage4_pass_fields <= {stage3_fields[151:96], stage3_upper};
        stage4_parameter <= stage3_host_parameter;
    end

    // Forward the last two merges, newest first. The older one covers the
    // read that met its write on the same edge, whose data are undefined.
    wire [11:0] current = stage4_forward_newer ? newer_entry :
                          (stage4_forward_older ? older_entry : stage4_read_entry);

    wire [2:0] current_count = current[2:0];
    wire [2:0] current_code = current[5:3];
    wire [3:0] current_asked = current[9:6];
    wire       current_sent = current[10];
    wire       current_done = current[11];

    wire is_xfer = stage4_kind == KIND_XFER;
    wire is_status = stage4_kind == KIND_STATUS;
    wire is_burst = stage4_kind == KIND_BURST;
    wire is_release = stage4_kind == KIND_RELEASE;
    wire is_data = stage4_kind == KIND_DATA;

    // Load a fresh entry from the child's flags
    wire       fresh = (current_count == 3'd0) && !current_sent;
    wire [2:0] base_count = fresh ? stage4_count_start : current_count;
    wire [2:0] base_code = fresh ? 3'd0 : current_code;
    wire [3:0] base_asked = fresh ? 4'd0 : current_asked;
    wire       base_done = !fresh && current_done;

    // Merge the event
    wire       asked_before = |(base_asked & stage4_slot_bit);
    wire       protocol_error = is_xfer && (asked_before || !stage4_xfer_ok);
    wire [2:0] event_code = is_status ? stage4_code : (protocol_error ? 3'd7 : 3'd0);
    wire [2:0] merged_code = (event_code > base_code) ? event_code : base_code;
    wire [3:0] merged_asked = (is_xfer || is_status) ? (base_asked | stage4_slot_bit) : base_asked;
    wire [2:0] merged_count = (is_status && (base_count != 3'd0)) ? (base_count - 3'd1) : base_count;
    wire       all_asked = &(merged_asked | ~stage4_required);
    wire       burst_counts = is_burst && current_sent;
    wire       side_counts = stage4_side && current_sent && (base_count != 3'd0);
    wire       merged_done = base_done || burst_counts || side_counts;
    wire       side_abandon = stage4_side && stage4_side_live && current_sent && (base_count == 3'd0);

    wire accepted = stage4_valid && stage4_child_live && stage4_parent_live;
    wire completes_status = is_status && (merged_count == 3'd0) && (!current_sent || base_done);
    wire completes_burst = burst_counts && (base_count == 3'd0);
    wire complete = accepted && (completes_status || completes_burst);
    wire send_xfer = accepted && (is_xfer || is_status) && (merged_count != 3'd0) && all_asked && !current_sent;
    wire release_taken = stage4_valid && is_release && stage4_parent_live;
    wire send_data = accepted && is_data;
    wire send_host = send_data || send_xfer || complete;

    wire [15:0] merged_entry = (complete || is_release) ? 16'd0 :
                               {4'd0, merged_done, current_sent || send_xfer, merged_asked, merged_code, merged_count};

    assign stage4_clears_parent = complete || release_taken;

    // Write back on the edge that moves the merge on
    wire advance = !hold;
    reg [8:0] init_address;

    assign completion_write_enable = init_busy || (stage4_writes && advance);
    assign completion_write_address = init_busy ? init_address : stage4_loop_parent;
    assign completion_write_data = init_busy ? 16'd0 : merged_entry;

    assign parent_clear_valid = stage4_clears_parent && advance;
    assign parent_clear_id = stage4_parent;

    // Count host descriptors for the release step
    assign host_formed = send_host && advance;

    // Keep the last two merges for forwarding
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newer_valid <= 1'b0;
        end else if (advance) begin
            newer_valid <= stage4_writes;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            newer_parent <= stage4_loop_parent;
            newer_entry <= merged_entry[11:0];
            older_entry <= newer_entry;
        end
    end

    // Hand a burst end that would complete the parent to the return mapper
    always @(posedge clk) begin
        if (stage3_side && !hold) begin
            stage4_side_child <= stage3_side_child;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_retry <= 1'b0;
        end else if (advance && side_abandon) begin
            side_retry <= 1'b1;
        end else if (insert_ready) begin
            side_retry <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (advance && side_abandon) begin
            side_retry_child <= stage4_side_child;
        end
    end

    // Stage 5: host descriptor and release request
    reg [1:0]   out_kind;
    reg [23:0]  out_d_id;
    reg [15:0]  out_ox_id;
    reg [8:0]   out_parent;
    reg [1:0]   out_slot;
    reg [11:0]  out_length;
    reg [2:0]   out_code;
    reg [119:0] out_pass_fields;
    reg [31:0]  out_parameter;

    assign hold = (host_valid && !host_ready) || (release_valid && !release_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_valid <= 1'b0;
            release_valid <= 1'b0;
            out_kind <= OUT_DATA;
        end else if (hold) begin
            host_valid <= host_valid && !host_ready;
            release_valid <= release_valid && !release_ready;
        end else begin
            host_valid <= send_host;
            release_valid <= complete || release_taken;
            out_kind <= send_data ? OUT_DATA : (send_xfer ? OUT_XFER : OUT_RESPONSE);
        end
    end

    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (send_host && advance),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_d_id <= stage4_host_s_id;
        out_ox_id <= stage4_host_ox_id;
        out_parent <= stage4_parent;
        out_slot <= stage4_slot;
        out_length <= stage4_length;
        out_code <= merged_code;
        out_pass_fields <= stage4_pass_fields;
        out_parameter <= stage4_parameter;
    end

    always @(posedge clk) begin
        if (advance && (complete || release_taken)) begin
            release_parent <= stage4_parent;
            release_ring <= is_release;
        end
    end

    // Decode the merged status for the response
    reg [7:0] status_byte;
    always @(*) begin
        case (out_code)
            3'd0: status_byte = 8'h00;
            3'd1: status_byte = 8'h04;
            3'd2: status_byte = 8'h08;
            3'd3: status_byte = 8'h28;
            3'd4: status_byte = 8'h40;
            3'd5: status_byte = 8'h30;
            3'd6: status_byte = 8'h18;
            default: status_byte = 8'h02;
        endcase
    end

    // Form the host descriptor
    wire        out_is_data = out_kind == OUT_DATA;
    wire        out_is_xfer = out_kind == OUT_XFER;
    wire [7:0]  out_r_ctl = out_is_data ? 8'h01 : (out_is_xfer ? 8'h05 : 8'h07);
    wire [23:0] out_f_ctl = out_is_data ? out_pass_fields[111:88] : (out_is_xfer ? 24'h890000 : 24'h990000);
    wire [7:0]  out_cs_ctl = out_is_data ? out_pass_fields[119:112] : 8'h00;
    wire [7:0]  out_df_ctl = out_is_data ? out_pass_fields[87:80] : 8'h00;
    wire [15:0] out_seq_cnt = out_is_data ? out_pass_fields[79:64] : 16'h0000;
    wire [7:0]  out_seq_id = out_is_data ? {6'd0, out_slot} : 8'h00;
    wire [31:0] out_word6 = out_is_data ? out_parameter : 32'd0;
    wire [63:0] out_upper = out_is_data ? out_pass_fields[63:0] :
                            (out_is_xfer ? {11'd0, out_length, 9'd0, 32'd0} : {56'd0, status_byte});

    assign host_data = {
        out_upper,
        out_word6,
        out_ox_id,
        epoch,
        out_parent,
        out_seq_id,
        out_df_ctl,
        out_seq_cnt,
        8'h08,
        out_f_ctl,
        out_cs_ctl,
        own_port_id,
        out_r_ctl,
        out_d_id
    };

    // Count the merge outcomes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_target_xfer_rdy <= 1'b0;
            event_target_protocol_error <= 1'b0;
            event_target_read_data <= 1'b0;
            event_target_status <= 1'b0;
            event_target_not_live <= 1'b0;
            event_host_xfer_rdy <= 1'b0;
            event_host_response <= 1'b0;
            event_host_response_bad <= 1'b0;
            event_ring_release_dropped <= 1'b0;
        end else begin
            event_target_xfer_rdy <= advance && accepted && is_xfer;
            event_target_protocol_error <= advance && accepted && protocol_error;
            event_target_read_data <= advance && send_data;
            event_target_status <= advance && accepted && is_status;
            event_target_not_live <= advance && stage4_valid && (is_data || is_xfer || is_status) && !accepted;
            event_host_xfer_rdy <= advance && send_xfer;
            event_host_response <= advance && complete;
            event_host_response_bad <= advance && complete && (merged_code != 3'd0);
            event_ring_release_dropped <= advance && stage4_valid && is_release && !stage4_parent_live;
        end
    end

    // Clear the table after reset and BIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy <= 1'b0;
            init_address <= 9'd0;
        end else if (init_start) begin
            init_busy <= 1'b1;
            init_address <= 9'd0;
        end else if (init_busy) begin
            init_busy <= init_address != 9'd511;
            init_address <= init_address + 9'd1;
        end
    end

    assign idle = !stage3_valid && !stage4_valid && !host_valid && !release_valid && !stage3_side && !stage4_side &&
                  !side_retry;

endmodule
