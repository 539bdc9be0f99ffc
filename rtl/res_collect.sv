// Result collector

module res_collect #(
    parameter int NUM_TILES = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic [NUM_TILES-1:0]       res_valid,
    output logic [NUM_TILES-1:0]       res_ready,
    input  logic [NUM_TILES-1:0]       res_bank,
    input  logic [NUM_TILES-1:0][1:0]  res_slot,
    input  logic [NUM_TILES-1:0][91:0] res_data,
    input  logic                       group_start,
    input  logic                       group_bank,
    input  logic [5:0]                 group_base,
    input  logic                       group_result,
    input  logic [15:0]                group_bin,
    input  logic [5:0]                 group_results,
    output logic [1:0]                 bank_free,
    output logic [1:0]                 result_full,
    input  logic [1:0]                 result_drained,
    input  logic [1:0]                 read_enable,
    input  logic [7:0]                 read_address,
    output logic [1:0][127:0]          read_data
);

    localparam int INDEX_BITS = 3;

    // Round-robin grant
    logic [NUM_TILES-1:0]  grant_q;
    logic [INDEX_BITS-1:0] grant_index_q;

    // Group of each bank
    logic [1:0][5:0]  base_q;
    logic [1:0]       result_q;
    logic [1:0][15:0] bin_q;
    logic [1:0][5:0]  results_q;

    // Result captured beside each tile
    logic [NUM_TILES-1:0]       capture_valid_q;
    logic [NUM_TILES-1:0]       capture_bank_q;
    logic [NUM_TILES-1:0][1:0]  capture_slot_q;
    logic [NUM_TILES-1:0][91:0] capture_data_q;
    logic [INDEX_BITS-1:0]      capture_tile_q;

    // Result taken from a tile
    logic        taken;
    logic        taken_bank;
    logic [1:0]  taken_slot;
    logic [91:0] taken_data;
    logic        taken_q;
    logic [INDEX_BITS-1:0] taken_tile_q;
    logic        taken_bank_q;
    logic [1:0]  taken_slot_q;
    logic [91:0] taken_data_q;
    logic        taken_clock;

    // Result buffer write
    logic [5:0]   quad;
    logic [7:0]   index;
    logic [1:0]   write_enable_q;
    logic [7:0]   write_address_q;
    logic [127:0] write_data_q;
    logic         write_clock;
    logic         counted_q;
    logic         counted_bank_q;
    logic [1:0][5:0] count_q;
    logic [1:0]   bank_free_q;
    logic [1:0][7:0] writes_q;
    logic [1:0]   full_q;

    // Rotate the grant over the tiles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= NUM_TILES'(1);
            grant_index_q <= '0;
        end else begin
            grant_q <= {grant_q[NUM_TILES-2:0], grant_q[NUM_TILES-1]};
            grant_index_q <= (grant_index_q == INDEX_BITS'(NUM_TILES - 1)) ? '0 : grant_index_q + 1'b1;
        end
    end

    assign res_ready = grant_q;

    // Keep each bank's group
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (group_start && group_bank == b[0]) begin
                base_q[b] <= group_base;
                result_q[b] <= group_result;
                bin_q[b] <= group_bin;
                results_q[b] <= group_results;
            end
        end
    end

    // Capture the granted tile's result
    // Each tile's result is registered on its own before the multiplexer, so that no path
    // crosses the array twice. With the multiplexer in the same cycle, its gates stood beside
    // the western tiles, and the grant ran west and the selected result back east.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid_q <= '0;
        end else begin
            capture_valid_q <= grant_q & res_valid;
        end
    end

    always_ff @(posedge clk) begin
        capture_tile_q <= grant_index_q;
    end

    for (genvar t = 0; t < NUM_TILES; t++) begin : capture
        logic capture_clock;

        clock_gate u_capture_gate (
            .clk      (clk),
            .enable   (grant_q[t] & res_valid[t]),
            .scan_en  (scan_en),
            .gated_clk(capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            capture_bank_q[t] <= res_bank[t];
            capture_slot_q[t] <= res_slot[t];
            capture_data_q[t] <= res_data[t];
        end
    end

    // Take the captured result
    always_comb begin
        taken = 1'b0;
        taken_bank = 1'b0;
        taken_slot = 2'b00;
        taken_data = '0;
        for (int t = 0; t < NUM_TILES; t++) begin
            taken = taken | capture_valid_q[t];
            taken_bank = taken_bank | (capture_valid_q[t] & capture_bank_q[t]);
            taken_slot = taken_slot | ({2{capture_valid_q[t]}} & capture_slot_q[t]);
            taken_data = taken_data | ({92{capture_valid_q[t]}} & capture_data_q[t]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
        end else begin
            taken_q <= taken;
        end
    end

    always_ff @(posedge clk) begin
        taken_tile_q <= capture_tile_q;
        taken_bank_q <= taken_bank;
        taken_slot_q <= taken_slot;
    end

    clock_gate u_taken_gate (
        .clk      (clk),
        .enable   (taken),
        .scan_en  (scan_en),
        .gated_clk(taken_clock)
    );

    always_ff @(posedge taken_clock) begin
        taken_data_q <= taken_data;
    end

    // Place the pixel by its quad and slot
    assign quad = base_q[taken_bank_q] + 6'(taken_tile_q);
    assign index = {quad[5:3], taken_slot_q[1], quad[2:0], taken_slot_q[0]};

    // Register the result buffer write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable_q <= 2'b00;
            counted_q <= 1'b0;
        end else begin
            write_enable_q[0] <= taken_q & ~result_q[taken_bank_q];
            write_enable_q[1] <= taken_q & result_q[taken_bank_q];
            counted_q <= taken_q;
        end
    end

    always_ff @(posedge clk) begin
        write_address_q <= index;
        counted_bank_q <= taken_bank_q;
    end

    clock_gate u_write_gate (
        .clk      (clk),
        .enable   (taken_q),
        .scan_en  (scan_en),
        .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_data_q <= {12'd0, bin_q[taken_bank_q], index, taken_data_q};
    end

    // Free a bank after the last result of its group
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_q <= '0;
            bank_free_q <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                bank_free_q[b] <= 1'b0;
                if (counted_q && counted_bank_q == b[0]) begin
                    if (count_q[b] + 6'd1 == results_q[b]) begin
                        count_q[b] <= 6'd0;
                        bank_free_q[b] <= 1'b1;
                    end else begin
                        count_q[b] <= count_q[b] + 6'd1;
                    end
                end
            end
        end
    end

    // Mark a result buffer full after 256 writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writes_q <= '0;
            full_q <= 2'b00;
        end else begin
            for (int r = 0; r < 2; r++) begin
                if (write_enable_q[r]) begin
                    writes_q[r] <= writes_q[r] + 8'd1;
                end
                if (result_drained[r]) begin
                    full_q[r] <= 1'b0;
                end else if (write_enable_q[r] && writes_q[r] == 8'd255) begin
                    full_q[r] <= 1'b1;
                end
            end
        end
    end

    // Store the results
    for (genvar r = 0; r < 2; r++) begin : buffer
        logic       chip_enable;
        logic [7:0] address;

        assign chip_enable = write_enable_q[r] | read_enable[r];
        assign address = write_enable_q[r] ? write_address_q : read_address;

        sram_256x128 u_result (
            .clk         (clk),
            .scan_en     (scan_en),
            .chip_enable (chip_enable),
            .write_enable(write_enable_q[r]),
            .address     (address),
            .write_data  (write_data_q),
            .read_data   (read_data[r])
        );
    end

    assign bank_free = bank_free_q;
    assign result_full = full_q;

endmodule
