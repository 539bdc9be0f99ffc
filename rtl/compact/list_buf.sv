// List buffers of the compact part

module list_buf (
    input  logic             clk,
    input  logic             scan_en,
    input  logic [1:0]       write_enable,
    input  logic [7:0]       write_address,
    input  logic [255:0]     write_data,
    input  logic [1:0]       read_enable,
    input  logic [7:0]       read_address,
    output logic [1:0][255:0] read_data
);

    for (genvar b = 0; b < 2; b++) begin : buffer
        logic       chip_enable;
        logic [7:0] address;

        // Share the port between the filling and the reading side
        // Both enables come from registers, so the SRAM's clock gate sees an OR of registers.
        assign chip_enable = write_enable[b] | read_enable[b];
        assign address = write_enable[b] ? write_address : read_address;

        // Store the whole record at its index
        sram_256x256 u_list (
            .clk         (clk),
            .scan_en     (scan_en),
            .chip_enable (chip_enable),
            .write_enable(write_enable[b]),
            .address     (address),
            .write_data  (write_data),
            .read_data   (read_data[b])
        );
    end

endmodule
