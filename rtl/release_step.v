// Release step

module release_step (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        release_valid,
    output wire        release_ready,
    input  wire [8:0]  release_parent,
    input  wire        release_ring,

    input  wire        host_formed,
    input  wire        host_taken,
    input  wire        stale_part,

    input  wire        table_write,
    output wire        read_enable,
    output wire [8:0]  read_parent,
    input  wire [31:0] parent_read_data_lo,
    input  wire [31:0] parent_read_data_hi,

    output reg         child_push_valid,
    output reg  [8:0]  child_push_id,
    output wire        child_clear_valid,
    output wire [8:0]  child_clear_id,
    output reg         parent_push_valid,
    output reg  [8:0]  parent_push_id,

    output reg         event_release_completed,
    output reg         event_release_ring,
    output wire        idle
);

    // Queue of parents to release
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] queue_count;
    wire [79:0] queue_entries;

    assign release_ready = queue_count != 4'd8;

    wire push = release_valid && release_ready;
    wire pop = read_enable;

    // Count host descriptors formed but not yet taken on ho_
    reg  [2:0] host_pending;
    wire [2:0] host_ahead = host_pending - {2'd0, host_taken};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending <= 3'd0;
        end else begin
            host_pending <= host_ahead + {2'd0, host_formed};
        end
    end

    // A parent's IDs stay out until every host descriptor formed before it was queued,
    // its response among them, has been taken on ho_
    wire [7:0] slot_clear;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : queue_slot
            wire slot_clk;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (push && (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [9:0] entry;

            always @(posedge slot_clk) begin
                entry <= {release_ring, release_parent};
            end

            assign queue_entries[index*10 +: 10] = entry;

            reg [2:0] host_left;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    host_left <= 3'd0;
                end else if (push && (write_pointer == index)) begin
                    host_left <= host_ahead;
                end else if (host_taken && (host_left != 3'd0)) begin
                    host_left <= host_left - 3'd1;
                end
            end

            assign slot_clear[index] = host_left == 3'd0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'b0, push};
            read_pointer <= read_pointer + {2'b0, pop};
            queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
        end
    end

    wire [9:0] head = queue_entries[read_pointer*10 +: 10];

    // Children still to return for the entry in hand
    reg         entry_valid;
    reg [3:0]   entry_done;
    reg         entry_ring;
    reg [8:0]   entry_parent;
    reg [35:0]  entry_children;
    reg [10:0]  entry_boundary;
    reg         entry_mirrored;

    wire       entry_split = |entry_boundary;
    wire [3:0] entry_exists = {entry_split && entry_mirrored, entry_split, entry_mirrored, 1'b1};
    wire [3:0] remaining = entry_valid ? (entry_exists & ~entry_done) : 4'd0;
    wire [3:0] current = remaining & (~remaining + 4'd1);
    wire       last = (remaining & ~current) == 4'd0;
    wire       at_most_two = !((remaining[0] && remaining[1] && (remaining[2] || remaining[3])) ||
                               (remaining[2] && remaining[3] && (remaining[0] || remaining[1])));

    // Ask for the next entry so that it lands as the last child goes out
    reg       read_pending;
    reg       pending_ring;
    reg [8:0] pending_parent;

    // Wait also while write steering's output register holds a part of a flushed parent.
    // The entry is read on the table's write port, in a cycle in which the splitter does
    // not write; the splitter writes at most one cycle in four.
    wire read_request = (queue_count != 4'd0) && !read_pending && at_most_two && slot_clear[read_pointer] && !stale_part;
    assign read_enable = read_request && !table_write;
    assign read_parent = head[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    always @(posedge clk) begin
        if (read_enable) begin
            pending_ring <= head[9];
            pending_parent <= head[8:0];
        end
    end

    // Take the parent entry straight from the table
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        entry_children <= {parent_read_data_hi[3:0], parent_read_data_lo};
        entry_boundary <= parent_read_data_hi[30:20];
        entry_mirrored <= parent_read_data_hi[31];
        entry_ring <= pending_ring;
        entry_parent <= pending_parent;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_done <= 4'd0;
        end else if (read_pending) begin
            entry_valid <= 1'b1;
            entry_done <= 4'd0;
        end else if (entry_valid) begin
            entry_valid <= !last;
            entry_done <= entry_done | current;
        end
    end

    // Return one child a cycle, then the parent
    reg [8:0] current_child;
    always @(*) begin
        case (current)
            4'b0010: current_child = entry_children[17:9];
            4'b0100: current_child = entry_children[26:18];
            4'b1000: current_child = entry_children[35:27];
            default: current_child = entry_children[8:0];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            child_push_valid <= 1'b0;
            parent_push_valid <= 1'b0;
            event_release_completed <= 1'b0;
            event_release_ring <= 1'b0;
        end else begin
            child_push_valid <= entry_valid;
            parent_push_valid <= entry_valid && last;
            event_release_completed <= entry_valid && last && !entry_ring;
            event_release_ring <= entry_valid && last && entry_ring;
        end
    end

    always @(posedge clk) begin
        if (entry_valid) begin
            child_push_id <= current_child;
            parent_push_id <= entry_parent;
        end
    end

    assign child_clear_valid = child_push_valid;
    assign child_clear_id = child_push_id;

    assign idle = (queue_count == 4'd0) && !read_pending && !entry_valid && !child_push_valid && !parent_push_valid;

endmodule
