// Six line banks, bank 3 f + m for words w mod 3 = m of frame f
module tpe_line_banks (
    input  logic              clk,
    input  logic              scan_en,

    input  logic [5:0]        write_enable,
    input  logic [7:0]        write_address,
    input  logic [127:0]      write_data,

    input  logic [1:0]        read_enable,
    input  logic [7:0]        read_address,

    output logic [5:0][127:0] read_data
);

    // Loads and passes never overlap, so a bank either writes or reads.
    for (genvar k = 0; k < 6; k++) begin : g_bank
        logic       chip_enable;
        logic [7:0] address;

        assign chip_enable = write_enable[k] | read_enable[k/3];
        assign address     = write_enable[k] ? write_address : read_address;

        tpe_sram u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce_in   (chip_enable),
            .we_in   (write_enable[k]),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data[k])
        );
    end

endmodule
