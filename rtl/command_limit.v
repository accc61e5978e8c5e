// Host command limit

module command_limit #(
    parameter LIMIT = 5,
    parameter RESUME = 3
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       port_valid,
    input  wire       port_ready,
    input  wire [7:0] port_routing,
    input  wire [7:0] port_type,
    input  wire       command_started,
    output wire       hold_next
);

    localparam [2:0] LIMIT_COUNT = LIMIT[2:0];
    localparam [2:0] RESUME_COUNT = RESUME[2:0];

    // Count commands taken on the port and not yet started
    wire port_command = port_valid & port_ready & (port_type == 8'h08) & (port_routing == 8'h06);

    reg  [2:0] waiting;
    reg        hold;
    wire [2:0] waiting_next = waiting + {2'd0, port_command} - {2'd0, command_started};

    // Stop the port at the limit and open it again only once two commands have started, so that a host that
    // goes on at one command every four cycles after a burst never meets the limit again
    assign hold_next = (waiting_next >= LIMIT_COUNT) | (hold & (waiting_next > RESUME_COUNT));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 3'd0;
            hold <= 1'b0;
        end else begin
            waiting <= waiting_next;
            hold <= hold_next;
        end
    end

endmodule
