// List buffers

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

        // Store record bits 127:0 and 255:128 at the record's index
        sram_256x128 u_list_lo (
            .clk         (clk),
            .scan_en     (scan_en),
            .chip_enable (chip_enable),
            .write_enable(write_enable[b]),
            .address     (address),
            .write_data  (write_data[127:0]),
            .read_data   (read_data[b][127:0])
        );

        sram_256x128 u_list_hi (
            .clk         (clk),
            .scan_en     (scan_en),
            .chip_enable (chip_enable),
            .write_enable(write_enable[b]),
            .address     (address),
            .write_data  (write_data[255:128]),
            .read_data   (read_data[b][255:128])
        );
    end

endmodule
