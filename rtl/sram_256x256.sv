// Single-port SRAM wrapper, 256-bit words

module sram_256x256 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    logic gated_clk;

    // Clock the macro only in cycles with an access
    // read_data is valid only in the cycle after a read, as behind the 128-bit wrapper.
    clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (chip_enable),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    fakeram7_256x256 u_ram (
        .clk    (gated_clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
