// Ring to core handshake bridge

module ring_bridge (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Ring side
    input  wire        shift_enable,
    input  wire [7:0]  shift_byte,
    input  wire        start,
    output reg         done,
    output reg  [1:0]  status,
    output reg         answered,
    output wire        idle,
    output reg         ring_running,
    output wire [7:0]  request_opcode,
    output wire [15:0] request_address,
    output wire [63:0] request_write_data,
    output wire [63:0] response_read_data,

    // Core side
    output reg         access_start,
    output wire        access_write,
    output wire [15:0] access_address,
    output wire [63:0] access_write_data,
    input  wire        access_done,
    input  wire [1:0]  access_status,
    input  wire [63:0] access_read_data
);

    localparam [1:0] STATUS_NOT_READY = 2'd1;

    // Request data, shifted in byte by byte while no handshake is open
    reg [7:0]  request_data_opcode;
    reg [15:0] request_data_address;
    reg [63:0] request_data_write_data;
    wire       request_clk;

    clock_gate u_request_gate (
        .clk         (ring_clk),
        .enable      (shift_enable),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_data_opcode <= request_data_address[15:8];
        request_data_address <= {request_data_address[7:0], request_data_write_data[63:56]};
        request_data_write_data <= {request_data_write_data[55:0], shift_byte};
    end

    assign request_opcode = request_data_opcode;
    assign request_address = request_data_address;
    assign request_write_data = request_data_write_data;

    reg [1:0]  response_data_status;
    reg [63:0] response_data_read_data;
    wire       response_clk;

    // Ring side of the handshake
    localparam [1:0] RING_IDLE    = 2'd0;
    localparam [1:0] RING_WAIT    = 2'd1;
    localparam [1:0] RING_RELEASE = 2'd2;

    reg  [1:0] ring_state;
    reg        request;
    reg        acknowledge;
    reg        core_running;
    wire       acknowledge_seen;
    wire       core_ready;

    sync2 u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    sync2 u_core_running_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (core_running),
        .data_out (core_ready)
    );

    assign idle = (ring_state == RING_IDLE) & ~acknowledge_seen;

    // Answer with status 01h at once while the core is in reset
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_state <= RING_IDLE;
            ring_running <= 1'b0;
            request <= 1'b0;
            done <= 1'b0;
            status <= 2'd0;
            answered <= 1'b0;
        end else begin
            ring_running <= 1'b1;
            done <= 1'b0;
            case (ring_state)
                RING_IDLE: begin
                    if (start) begin
                        if (core_ready) begin
                            request <= 1'b1;
                            ring_state <= RING_WAIT;
                        end else begin
                            done <= 1'b1;
                            status <= STATUS_NOT_READY;
                            answered <= 1'b0;
                        end
                    end
                end
                RING_WAIT: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        done <= 1'b1;
                        status <= response_data_status;
                        answered <= 1'b1;
                        ring_state <= RING_RELEASE;
                    end else if (!core_ready) begin
                        request <= 1'b0;
                        done <= 1'b1;
                        status <= STATUS_NOT_READY;
                        answered <= 1'b0;
                        ring_state <= RING_RELEASE;
                    end
                end
                RING_RELEASE: begin
                    if (!acknowledge_seen) begin
                        ring_state <= RING_IDLE;
                    end
                end
                default: begin
                    ring_state <= RING_IDLE;
                end
            endcase
        end
    end

    // Core side of the handshake
    localparam [1:0] CORE_IDLE        = 2'd0;
    localparam [1:0] CORE_ACCESS      = 2'd1;
    localparam [1:0] CORE_ACKNOWLEDGE = 2'd2;

    reg  [1:0] core_state;
    reg        request_seen_low;
    wire       request_seen;

    // Left without reset so that a request held through a core reset is seen as it is
    sync2 u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Take the request's payload into core registers as the request is taken, so that the crossing ends at
    // a register and the access logic runs from core registers alone. The payload is held stable from
    // before the request rises until the acknowledge has fallen, so it has settled when it is taken.
    wire       take_request = (core_state == CORE_IDLE) & request_seen & request_seen_low;
    reg        access_write_q;
    reg [15:0] access_address_q;
    reg [63:0] access_write_data_q;
    wire       access_clk;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (take_request),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_write_q <= (request_data_opcode == 8'h02);
        access_address_q <= request_data_address;
        access_write_data_q <= request_data_write_data;
    end

    assign access_write = access_write_q;
    assign access_address = access_address_q;
    assign access_write_data = access_write_data_q;

    // Take a request only after it has been seen low since the core reset, so that no access is made twice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state <= CORE_IDLE;
            core_running <= 1'b0;
            acknowledge <= 1'b0;
            request_seen_low <= 1'b0;
            access_start <= 1'b0;
        end else begin
            core_running <= 1'b1;
            access_start <= 1'b0;
            if (!request_seen) begin
                request_seen_low <= 1'b1;
            end
            case (core_state)
                CORE_IDLE: begin
                    if (take_request) begin
                        access_start <= 1'b1;
                        request_seen_low <= 1'b0;
                        core_state <= CORE_ACCESS;
                    end
                end
                CORE_ACCESS: begin
                    if (access_done) begin
                        if (request_seen) begin
                            acknowledge <= 1'b1;
                            core_state <= CORE_ACKNOWLEDGE;
                        end else begin
                            core_state <= CORE_IDLE;
                        end
                    end
                end
                CORE_ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

    // Response data, loaded before the acknowledge rises

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access_done),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_data_status <= access_status;
        response_data_read_data <= access_read_data;
    end

    assign response_read_data = response_data_read_data;

endmodule
