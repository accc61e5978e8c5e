// Descriptor output link

module link_out #(
    parameter QUEUE_DEPTH = 2,
    parameter SOURCES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [SOURCES-1:0]   in_valid,
    output wire [SOURCES-1:0]   in_ready,
    input  wire [SOURCES*256-1:0] in_data,
    input  wire [SOURCES-1:0]   in_mark,
    output reg                  port_valid,
    input  wire                 port_ready,
    output reg  [255:0]         port_data,
    output wire                 idle,
    output reg                  event_stall,
    output reg                  mark_taken
);

    localparam POINTER_WIDTH = 2;
    localparam [31:0] ENTRY_COUNT_WIDE = QUEUE_DEPTH;
    localparam [31:0] LAST_ENTRY_WIDE = QUEUE_DEPTH - 1;
    localparam [POINTER_WIDTH:0] ENTRY_COUNT = ENTRY_COUNT_WIDE[POINTER_WIDTH:0];
    localparam [POINTER_WIDTH-1:0] LAST_ENTRY = LAST_ENTRY_WIDE[POINTER_WIDTH-1:0];

    wire [QUEUE_DEPTH*256-1:0] entry_data;
    wire [QUEUE_DEPTH-1:0]     entry_mark;
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH:0]   count;
    reg [SOURCES-1:0]       last_grant;

    // Round-robin grant, starting after the last source served
    reg [SOURCES-1:0] grant;
    reg               granted;
    integer           offset;
    integer           source;

    always @(*) begin
        grant = {SOURCES{1'b0}};
        granted = 1'b0;
        for (offset = 1; offset <= SOURCES; offset = offset + 1) begin
            for (source = 0; source < SOURCES; source = source + 1) begin
                if (!granted && last_grant[(source + SOURCES - offset) % SOURCES] && in_valid[source]) begin
                    grant[source] = 1'b1;
                    granted = 1'b1;
                end
            end
        end
    end

    // Select the granted descriptor
    reg [255:0] selected_data;
    integer     select_index;

    always @(*) begin
        selected_data = {256{1'b0}};
        for (select_index = 0; select_index < SOURCES; select_index = select_index + 1) begin
            selected_data = selected_data | ({256{grant[select_index]}} & in_data[select_index*256 +: 256]);
        end
    end

    wire selected_mark = |(grant & in_mark);

    // Accept while the queue has room, so that ready never waits on the port
    wire queue_empty = (count == 0);
    wire room = (count < ENTRY_COUNT);
    wire take = granted & room;

    assign in_ready = grant & {SOURCES{room}};

    wire port_free = ~port_valid | port_ready;
    wire pop = ~queue_empty & port_free;
    wire load_direct = take & queue_empty & port_free;
    wire push = take & ~load_direct;
    wire load_port = pop | load_direct;

    assign idle = ~port_valid & queue_empty;

    wire [POINTER_WIDTH:0] count_next = count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};

    reg port_mark;

    // Arbiter state, queue pointers and port valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant <= {{(SOURCES - 1){1'b0}}, 1'b1};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            write_pointer <= {POINTER_WIDTH{1'b0}};
            count <= {(POINTER_WIDTH + 1){1'b0}};
            port_valid <= 1'b0;
            event_stall <= 1'b0;
            mark_taken <= 1'b0;
        end else begin
            if (take) begin
                last_grant <= grant;
            end
            count <= count_next;
            if (push) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
            if (port_free) begin
                port_valid <= load_port;
            end
            event_stall <= port_valid & ~port_ready;
            mark_taken <= port_valid & port_ready & port_mark;
        end
    end

    // Read the queue head
    reg [255:0] head_data;
    reg         head_mark;
    integer     index;

    always @(*) begin
        head_data = entry_data[255:0];
        head_mark = entry_mark[0];
        for (index = 1; index < QUEUE_DEPTH; index = index + 1) begin
            if (read_pointer == index[POINTER_WIDTH-1:0]) begin
                head_data = entry_data[index*256 +: 256];
                head_mark = entry_mark[index];
            end
        end
    end

    // Port register
    wire port_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (load_port),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_data <= queue_empty ? selected_data : head_data;
        port_mark <= queue_empty ? selected_mark : head_mark;
    end

    // Queue entries, each behind its own clock gate
    genvar i;
    generate
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : g_entry
            wire        entry_clk;
            reg [255:0] entry;
            reg         mark;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= selected_data;
                mark <= selected_mark;
            end

            assign entry_data[i*256 +: 256] = entry;
            assign entry_mark[i] = mark;
        end
    endgenerate

endmodule
