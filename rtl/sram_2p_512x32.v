// Two-port SRAM, 512 x 32

module sram_2p_512x32 #(
    parameter WRITE_PORT_READS = 0
) (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        second_read_enable,
    input  wire [8:0]  second_read_address,
    output wire [31:0] second_read_data,
    input  wire        bist_hold,
    input  wire        bist_enable,
    input  wire        bist_read_enable,
    input  wire        bist_write_enable,
    input  wire [8:0]  bist_address,
    input  wire [31:0] bist_write_data
);

    // Hold every enable off in scan shift and around a change of the BIST enable
    wire read_memory_enable = read_enable & ~bist_hold & ~test_mode;
    wire write_memory_enable = write_enable & ~bist_hold & ~test_mode;
    wire test_read_enable = bist_read_enable & ~test_mode;
    wire test_write_enable = bist_write_enable & ~test_mode;

    // Port A reads. Port B writes and, where WRITE_PORT_READS is 1, reads in a cycle
    // without a write; in BIST port B only writes
    wire       port_b_write;
    wire       port_b_read;
    wire       port_b_memory_enable;
    wire [8:0] port_b_address;

    generate
        if (WRITE_PORT_READS != 0) begin : write_port_reads
            assign port_b_write = write_enable;
            assign port_b_read = ~write_enable;
            assign port_b_memory_enable = write_memory_enable | (second_read_enable & ~bist_hold & ~test_mode);
            assign port_b_address = write_enable ? write_address : second_read_address;
        end else begin : write_port_writes
            wire       unused_second_read_enable = second_read_enable;
            wire [8:0] unused_second_read_address = second_read_address;

            assign port_b_write = 1'b1;
            assign port_b_read = 1'b0;
            assign port_b_memory_enable = write_memory_enable;
            assign port_b_address = write_address;
        end
    endgenerate

    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (read_memory_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       ({32{1'b0}}),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (test_read_enable),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b1),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (port_b_memory_enable),
        .B_WEN       (port_b_write),
        .B_REN       (port_b_read),
        .B_ADDR      (port_b_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (second_read_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (test_write_enable),
        .B_BIST_WEN  (1'b1),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  (bist_write_data),
        .B_BIST_BM   ({32{1'b1}})
    );

endmodule
