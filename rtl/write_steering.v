// Write steering

module write_steering (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [6:0]   epoch,
    input  wire [23:0]  own_port_id,
    input  wire [511:0] target_table,

    input  wire         data_valid,
    output wire         data_ready,
    input  wire [255:0] data_data,

    output wire         parent_read_enable,
    output wire [8:0]   parent_read_address,
    input  wire [31:0]  parent_read_data_lo,
    input  wire [31:0]  parent_read_data_hi,
    input  wire         parent_write_enable,
    input  wire [8:0]   parent_write_address,
    input  wire         init_start,

    output wire [8:0]   parent_live_id,
    input  wire         parent_live,
    output wire [35:0]  child_live_ids,
    input  wire [3:0]   child_live,
    input  wire         child_set_valid,
    input  wire [8:0]   child_set_id,
    input  wire         child_clear_valid,
    input  wire [8:0]   child_clear_id,
    input  wire         release_clear_valid,
    input  wire [8:0]   release_clear_id,

    output reg          target_valid,
    input  wire         target_ready,
    output wire [255:0] target_data,

    output reg          burst_end_valid,
    input  wire         burst_end_ready,
    output reg  [8:0]   burst_end_child,
    output reg  [8:0]   burst_end_parent,
    output reg          burst_backlog,

    input  wire         flush_valid,
    input  wire [8:0]   flush_parent,
    output wire         stale_part,

    output reg          event_host_data_accepted,
    output reg          event_target_data_sent,
    output reg          event_host_data_cut,
    output reg          event_data_part_dropped,
    output reg          event_host_data_dropped,
    output wire         idle
);

    // Stage 0: host frame and parent table address
    wire [15:0]  rx_id = data_data[143:128];
    wire         epoch_match = rx_id[15:9] == epoch;
    wire [103:0] host_fields = {
        data_data[87:64],
        data_data[127:120],
        data_data[111:96],
        data_data[191:160],
        data_data[215:204],
        data_data[203:192]
    };

    reg        stage1_valid;
    reg        stage1_epoch_match;
    reg [8:0]  stage1_parent;
    reg [103:0] stage1_fields;
    reg        stage1_reused;
    reg        stage1_clean;
    reg [1:0]  queue_count;
    wire       head_load;

    // Admit a frame only when the queue is sure to have room for it
    wire [1:0] occupancy = queue_count + {1'b0, stage1_valid};
    wire       room = (occupancy <= 2'd1) || ((occupancy == 2'd2) && head_load);

    assign data_ready = room;

    wire accept = data_valid && data_ready;

    // Reuse the parent entry kept from the last read while frames name the same parent.
    // A write of that entry or a flush of that parent ends the reuse in the same cycle.
    reg        entry_held;
    reg [8:0]  held_parent;
    reg [63:0] held_entry;

    wire held_written = parent_write_enable && (parent_write_address == held_parent);
    wire held_flushed = flush_valid && (flush_parent == held_parent);
    wire reuse = entry_held && (rx_id[8:0] == held_parent) && !held_written && !held_flushed;

    // The table's read port is write steering's alone. The head frame reads its parent entry,
    // accepted or not, so the table's address and enable use only the link's valid and the
    // head's RX_ID, not the room and epoch decisions. Read data are used only after an
    // accepted read, so a read that is not accepted changes nothing.
    assign parent_read_enable = data_valid;
    assign parent_read_address = rx_id[8:0];

    // Stage 1: parent table access and parent live check
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_epoch_match <= 1'b0;
        end else begin
            stage1_valid <= accept;
            stage1_epoch_match <= epoch_match;
        end
    end

    wire stage1_clk;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    // A read that meets a write of the same entry may return either, so it is not kept
    wire read_written = parent_write_enable && (parent_write_address == rx_id[8:0]);

    always @(posedge stage1_clk) begin
        stage1_parent <= rx_id[8:0];
        stage1_fields <= host_fields;
        stage1_reused <= reuse;
        stage1_clean <= !read_written;
    end

    assign parent_live_id = stage1_parent;

    wire push = stage1_valid && stage1_epoch_match && parent_live;
    wire [63:0] stage1_entry = stage1_reused ? held_entry : {parent_read_data_hi, parent_read_data_lo};

    // Keep the entry of a live parent. The load waits while the head frame reuses the
    // entry held now, because that frame takes it from here in the next cycle.
    wire stage1_written = parent_write_enable && (parent_write_address == stage1_parent);
    wire stage1_flushed = flush_valid && (flush_parent == stage1_parent);
    wire held_load = push && !stage1_reused && stage1_clean && !stage1_written && !stage1_flushed && !(data_valid && reuse);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_held <= 1'b0;
        end else if (init_start) begin
            entry_held <= 1'b0;
        end else if (held_load) begin
            entry_held <= 1'b1;
        end else if (held_written || held_flushed) begin
            entry_held <= 1'b0;
        end
    end

    wire held_clk;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_load),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_parent <= stage1_parent;
        held_entry <= {parent_read_data_hi, parent_read_data_lo};
    end

    // Queue of frames with their parent entries
    reg         write_pointer;
    reg         read_pointer;
    reg [103:0] slot0_fields;
    reg [103:0] slot1_fields;
    reg [63:0]  slot0_entry;
    reg [63:0]  slot1_entry;
    reg [8:0]   slot0_parent;
    reg [8:0]   slot1_parent;
    reg         slot0_flushed;
    reg         slot1_flushed;

    wire slot0_clk;
    wire slot1_clk;

    // The read data are taken in the cycle after the read, whatever the queue holds.
    clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (push && !write_pointer),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (push && write_pointer),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0_fields <= stage1_fields;
        slot0_entry <= stage1_entry;
        slot0_parent <= stage1_parent;
    end

    always @(posedge slot1_clk) begin
        slot1_fields <= stage1_fields;
        slot1_entry <= stage1_entry;
        slot1_parent <= stage1_parent;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ head_load;
            queue_count <= queue_count + {1'b0, push} - {1'b0, head_load};
        end
    end

    // Drop the frames of a parent once it goes to the release step, because its
    // child IDs can then be handed out again while the frames still wait here
    wire slot0_hit = flush_valid && (slot0_parent == flush_parent);
    wire slot1_hit = flush_valid && (slot1_parent == flush_parent);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0_flushed <= 1'b0;
            slot1_flushed <= 1'b0;
        end else begin
            slot0_flushed <= (push && !write_pointer) ? 1'b0 : (slot0_flushed || slot0_hit);
            slot1_flushed <= (push && write_pointer) ? 1'b0 : (slot1_flushed || slot1_hit);
        end
    end

    // Cut the head frame at the boundary
    wire [103:0] head_fields = read_pointer ? slot1_fields : slot0_fields;
    wire [63:0]  head_entry = read_pointer ? slot1_entry : slot0_entry;
    wire [8:0]   head_parent = read_pointer ? slot1_parent : slot0_parent;
    wire         head_flushed = read_pointer ? (slot1_flushed || slot1_hit) : (slot0_flushed || slot0_hit);

    wire [23:0] head_f_ctl = head_fields[103:80];
    wire [7:0]  head_seq_id = head_fields[79:72];
    wire [15:0] head_seq_cnt = head_fields[71:56];
    wire [31:0] head_offset = head_fields[55:24];
    wire [11:0] head_payload_offset = head_fields[23:12];
    wire [11:0] head_payload_length = head_fields[11:0];
    wire [10:0] head_boundary = head_entry[62:52];
    wire        head_mirrored = head_entry[63];

    wire        split = |head_boundary;
    wire [31:0] bound = {12'd0, head_boundary, 9'd0};
    wire [32:0] frame_end = {1'b0, head_offset} + {21'd0, head_payload_length};
    wire [11:0] before_bound = bound[11:0] - head_offset[11:0];
    wire        in_second = split && (head_offset >= bound);
    wire        ends_first = !split || (frame_end <= {1'b0, bound});
    wire        cut = split && !in_second && !ends_first;
    wire [11:0] first_length = cut ? before_bound : head_payload_length;
    wire [31:0] first_parameter = in_second ? (head_offset - bound) : head_offset;
    wire        first_ends_burst = split && !in_second && (cut || (frame_end == {1'b0, bound}));

    // Stage E: one copy a cycle, primary then mirror, first part first
    reg         copy_valid;
    reg [1:0]   copy_step;
    reg         copy_cut;
    reg         copy_mirrored;
    reg         copy_first_second;
    reg         copy_first_ends_burst;
    reg         copy_host_ends;
    reg [31:0]  copy_first_parameter;
    reg [11:0]  copy_first_offset;
    reg [11:0]  copy_first_length;
    reg [11:0]  copy_payload_length;
    reg [23:0]  copy_f_ctl;
    reg [7:0]   copy_seq_id;
    reg [15:0]  copy_seq_cnt;
    reg [35:0]  copy_children;
    reg [15:0]  copy_targets;
    reg [8:0]   copy_parent;
    reg         copy_flushed;

    wire        copy_second = copy_step[1];
    wire        copy_mirror = copy_step[0];
    wire [1:0]  copy_slot = {copy_second || copy_first_second, copy_mirror};
    wire [8:0]  copy_child = copy_children[copy_slot*9 +: 9];
    wire [3:0]  copy_target = copy_targets[copy_slot*4 +: 4];

    reg copy_last;
    reg [1:0] copy_next;
    always @(*) begin
        case (copy_step)
            2'd0: begin
                copy_last = !copy_mirrored && !copy_cut;
                copy_next = copy_mirrored ? 2'd1 : 2'd2;
            end
            2'd1: begin
                copy_last = !copy_cut;
                copy_next = 2'd2;
            end
            2'd2: begin
                copy_last = !copy_mirrored;
                copy_next = 2'd3;
            end
            default: begin
                copy_last = 1'b1;
                copy_next = 2'd3;
            end
        endcase
    end

    // Live bits of the four children of the frame in hand. They are read from the child
    // live map as the head frame loads, and then changed by the same set and clear requests,
    // in the same order, that change the map's bits, so each equals the map's bit of its
    // child in every cycle. The send decision then reads a register, not the 512-bit map.
    assign child_live_ids = head_entry[35:0];

    reg [3:0] copy_alive;

    genvar child;
    generate
        for (child = 0; child < 4; child = child + 1) begin : child_alive
            wire [8:0] load_id = head_entry[child*9 +: 9];
            wire [8:0] kept_id = copy_children[child*9 +: 9];

            wire load_set = child_set_valid && (child_set_id == load_id);
            wire load_clear = (child_clear_valid && (child_clear_id == load_id)) ||
                              (release_clear_valid && (release_clear_id == load_id));
            wire kept_set = child_set_valid && (child_set_id == kept_id);
            wire kept_clear = (child_clear_valid && (child_clear_id == kept_id)) ||
                              (release_clear_valid && (release_clear_id == kept_id));

            wire load_next = load_set || (child_live[child] && !load_clear);
            wire kept_next = kept_set || (copy_alive[child] && !kept_clear);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    copy_alive[child] <= 1'b0;
                end else if (init_start) begin
                    copy_alive[child] <= 1'b0;
                end else begin
                    copy_alive[child] <= head_load ? load_next : kept_next;
                end
            end
        end
    endgenerate

    // Each copy takes a cycle, sent or dropped, so the end of a frame does
    // not wait on the live check. A flushed frame sends nothing and ends no burst.
    wire copy_hit = flush_valid && (copy_parent == flush_parent);
    wire copy_live = copy_alive[copy_slot] && !copy_flushed;
    wire copy_ends_burst = copy_host_ends && !copy_flushed && !copy_hit;
    wire output_free = !target_valid || target_ready;
    wire burst_full;
    wire burst_blocked = copy_last && copy_host_ends && !copy_flushed && burst_full;
    wire step_go = copy_valid && output_free && !burst_blocked;
    wire copy_finish = step_go && copy_last;
    wire copy_send = step_go && copy_live;
    wire copy_drop = step_go && !copy_live;

    assign head_load = (queue_count != 2'd0) && (!copy_valid || copy_finish);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_flushed <= 1'b0;
        end else if (head_load) begin
            copy_flushed <= head_flushed;
        end else begin
            copy_flushed <= copy_flushed || copy_hit;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
            copy_step <= 2'd0;
        end else if (head_load) begin
            copy_valid <= 1'b1;
            copy_step <= 2'd0;
        end else if (copy_finish) begin
            copy_valid <= 1'b0;
        end else if (step_go) begin
            copy_step <= copy_next;
        end
    end

    wire copy_clk;

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        copy_cut <= cut;
        copy_mirrored <= head_mirrored;
        copy_first_second <= in_second;
        copy_first_ends_burst <= first_ends_burst;
        copy_host_ends <= head_f_ctl[19];
        copy_first_parameter <= first_parameter;
        copy_first_offset <= head_payload_offset;
        copy_first_length <= first_length;
        copy_payload_length <= head_payload_length;
        copy_f_ctl <= head_f_ctl;
        copy_seq_id <= head_seq_id;
        copy_seq_cnt <= head_seq_cnt;
        copy_children <= head_entry[35:0];
        copy_targets <= head_entry[51:36];
        copy_parent <= head_parent;
    end

    // Output register toward the target link
    reg [23:0] out_d_id;
    reg [8:0]  out_child;
    reg [23:0] out_f_ctl;
    reg [7:0]  out_seq_id;
    reg [15:0] out_seq_cnt;
    reg [31:0] out_parameter;
    reg [11:0] out_payload_offset;
    reg [11:0] out_payload_length;
    reg [8:0]  out_parent;
    reg        out_stale;

    // Place the second part after the first in the frame buffer
    wire [11:0] copy_second_offset = copy_first_offset + copy_first_length;
    wire [11:0] copy_second_length = copy_payload_length - copy_first_length;

    wire [23:0] copy_f_ctl_out = (copy_f_ctl & 24'h7FFFFF) | ((!copy_second && copy_first_ends_burst) ? 24'h090000 : 24'h000000);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_valid <= 1'b0;
        end else if (output_free) begin
            target_valid <= copy_send;
        end
    end

    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (copy_send),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_d_id <= target_table[copy_target*32 +: 24];
        out_child <= copy_child;
        out_f_ctl <= copy_f_ctl_out;
        out_seq_id <= copy_seq_id;
        out_seq_cnt <= copy_seq_cnt;
        out_parameter <= copy_second ? 32'd0 : copy_first_parameter;
        out_payload_offset <= copy_second ? copy_second_offset : copy_first_offset;
        out_payload_length <= copy_second ? copy_second_length : copy_first_length;
        out_parent <= copy_parent;
    end

    // Mark a part of a flushed parent that has already been sent, so that the
    // release step keeps its IDs until the east output has taken it
    wire out_hit = flush_valid && (out_parent == flush_parent);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_stale <= 1'b0;
        end else if (output_free) begin
            out_stale <= copy_send && copy_hit;
        end else begin
            out_stale <= out_stale || out_hit;
        end
    end

    assign stale_part = target_valid && out_stale;

    assign target_data = {
        40'd0,
        out_payload_offset,
        out_payload_length,
        out_parameter,
        epoch,
        out_child,
        16'hFFFF,
        out_seq_id,
        8'h00,
        out_seq_cnt,
        8'h08,
        out_f_ctl,
        8'h00,
        own_port_id,
        8'h01,
        out_d_id
    };

    // Tell the completion merge that the host burst has ended. Burst ends wait in a queue
    // of eight behind the output register, in the order their frames finished, because the
    // merge takes them only beside read data or in empty slots, while the last frames of
    // several writes can come back to back. Once four wait in the queue, burst_backlog makes
    // the merge insert one in every cycle ahead of target frames, so the queue drains at
    // least as fast as last frames can arrive and fills only while the loop holds.
    // A flush drops the burst ends of its parent wherever they wait.
    reg [8:0] burst_queue_child [0:7];
    reg [8:0] burst_queue_parent [0:7];
    reg [7:0] burst_queue_live;
    reg [2:0] burst_write_pointer;
    reg [2:0] burst_read_pointer;
    reg [3:0] burst_count;

    wire burst_hit = flush_valid && (burst_end_parent == flush_parent);
    wire burst_push = copy_finish && copy_ends_burst;
    wire burst_free = !burst_end_valid || burst_end_ready || burst_hit;
    wire burst_pop = burst_free && (burst_count != 4'd0);
    wire burst_direct = burst_push && burst_free && (burst_count == 4'd0);
    wire burst_enqueue = burst_push && !burst_direct;
    wire [3:0] burst_count_next = burst_count + {3'd0, burst_enqueue} - {3'd0, burst_pop};

    assign burst_full = burst_count == 4'd8;

    wire [8:0] burst_head_child = burst_queue_child[burst_read_pointer];
    wire [8:0] burst_head_parent = burst_queue_parent[burst_read_pointer];
    wire       burst_head_live = burst_queue_live[burst_read_pointer] && !(flush_valid && (burst_head_parent == flush_parent));

    // Load the output register from the queue head, else straight from the copy stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_end_valid <= 1'b0;
        end else if (burst_pop) begin
            burst_end_valid <= burst_head_live;
        end else if (burst_direct) begin
            burst_end_valid <= 1'b1;
        end else if (burst_free) begin
            burst_end_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (burst_pop) begin
            burst_end_child <= burst_head_child;
            burst_end_parent <= burst_head_parent;
        end else if (burst_direct) begin
            burst_end_child <= copy_children[8:0];
            burst_end_parent <= copy_parent;
        end
    end

    // Queue behind the output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_write_pointer <= 3'd0;
            burst_read_pointer <= 3'd0;
            burst_count <= 4'd0;
            burst_backlog <= 1'b0;
        end else begin
            burst_write_pointer <= burst_write_pointer + {2'd0, burst_enqueue};
            burst_read_pointer <= burst_read_pointer + {2'd0, burst_pop};
            burst_count <= burst_count_next;
            burst_backlog <= burst_count_next >= 4'd4;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : burst_queue
            wire load = burst_enqueue && (burst_write_pointer == entry);
            wire hit = flush_valid && (burst_queue_parent[entry] == flush_parent);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    burst_queue_live[entry] <= 1'b0;
                end else if (load) begin
                    burst_queue_live[entry] <= 1'b1;
                end else if (hit) begin
                    burst_queue_live[entry] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (load) begin
                    burst_queue_child[entry] <= copy_children[8:0];
                    burst_queue_parent[entry] <= copy_parent;
                end
            end
        end
    endgenerate

    // Count the steering outcomes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_host_data_accepted <= 1'b0;
            event_target_data_sent <= 1'b0;
            event_host_data_cut <= 1'b0;
            event_data_part_dropped <= 1'b0;
            event_host_data_dropped <= 1'b0;
        end else begin
            event_host_data_accepted <= push;
            event_target_data_sent <= copy_send;
            event_host_data_cut <= head_load && cut;
            event_data_part_dropped <= copy_drop;
            event_host_data_dropped <= stage1_valid && !push;
        end
    end

    assign idle = !stage1_valid && (queue_count == 2'd0) && !copy_valid && !target_valid && !burst_end_valid &&
                  (burst_count == 4'd0);

endmodule
