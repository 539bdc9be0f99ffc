// APB register block

module apb_regs #(
    parameter int NUM_TILES = 8
) (
    input  logic        apb_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        core_reset_n,
    input  logic [5:0]  core_status,
    input  logic [15:0] core_bin_count,
    input  logic        core_overflow_toggle,
    output logic        enable
);

    localparam logic [15:0] IDENTITY = 16'h4852;
    localparam logic [7:0]  REVISION = 8'h23;

    // Synchronized core state
    logic        core_reset_n_sync;
    logic [5:0]  status_sync;
    logic [15:0] count_sync;
    logic        toggle_sync;

    // Registers
    logic        enable_q;
    logic        error_q;
    logic        access_error_q;
    logic        toggle_reference_q;
    logic        core_out_q;
    logic        core_settled_q;
    logic [15:0] count_held_q;
    logic        count_clock;

    // Access decode
    logic        select_id_q;
    logic        select_ctrl_q;
    logic        select_status_q;
    logic        select_count_q;
    logic        select_error_q;
    logic        invalid_q;
    logic        aligned;
    logic        write_access;
    logic        error_access;
    logic        core_hold;
    logic [15:0] count_binary;

    // Synchronize the core's state
    sync_2ff u_core_reset_sync (
        .clk(apb_clk),
        .d  (core_reset_n),
        .q  (core_reset_n_sync)
    );

    for (genvar i = 0; i < 6; i++) begin : status_bit
        sync_2ff u_sync (
            .clk(apb_clk),
            .d  (core_status[i]),
            .q  (status_sync[i])
        );
    end

    for (genvar i = 0; i < 16; i++) begin : count_bit
        sync_2ff u_sync (
            .clk(apb_clk),
            .d  (core_bin_count[i]),
            .q  (count_sync[i])
        );
    end

    sync_2ff u_toggle_sync (
        .clk(apb_clk),
        .d  (core_overflow_toggle),
        .q  (toggle_sync)
    );

    // Hold the core's crossings while it is in reset and for two cycles after
    always_ff @(posedge apb_clk) begin
        core_out_q <= core_reset_n_sync;
        core_settled_q <= core_out_q;
    end

    assign core_hold = ~(core_reset_n_sync & core_out_q & core_settled_q);

    // Decode the address in every cycle
    // Read data and PSLVERR come from this decode, so no path runs from an APB input to an APB output.
    assign aligned = apb_paddr[1:0] == 2'b00;

    always_ff @(posedge apb_clk) begin
        select_id_q <= apb_paddr == 12'h000;
        select_ctrl_q <= apb_paddr == 12'h004;
        select_status_q <= apb_paddr == 12'h008;
        select_count_q <= apb_paddr == 12'h00C;
        select_error_q <= apb_paddr == 12'h010;
        invalid_q <= ~aligned | (apb_paddr > 12'h010);
    end

    // Write CTRL and clear ERROR
    assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready;

    always_ff @(posedge apb_clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            if (write_access && select_ctrl_q) begin
                enable_q <= apb_pwdata[0];
            end
            if (!core_hold && toggle_sync != toggle_reference_q) begin
                error_q <= 1'b1;
            end else if (write_access && select_error_q && apb_pwdata[0]) begin
                error_q <= 1'b0;
            end
        end
    end

    // Record an access that ends with PSLVERR
    // The bit stays on the ungated apb_clk, so an access made while the core is in reset is kept.
    assign error_access = apb_psel & apb_penable & apb_pready & apb_pslverr;

    always_ff @(posedge apb_clk) begin
        if (!rst_n) begin
            access_error_q <= 1'b0;
        end else if (error_access) begin
            access_error_q <= 1'b1;
        end else if (write_access && select_error_q && apb_pwdata[1]) begin
            access_error_q <= 1'b0;
        end
    end

    // Follow the overflow toggle
    // The reference has no reset: it loads from the synchronizer in every cycle, also in either reset.
    always_ff @(posedge apb_clk) begin
        toggle_reference_q <= toggle_sync;
    end

    // Hold BIN_COUNT in binary
    for (genvar i = 0; i < 16; i++) begin : count_decode
        assign count_binary[i] = ^count_sync[15:i];
    end

    // The gate also opens in reset, so that the reset value loads.
    clock_gate u_count_gate (
        .clk      (apb_clk),
        .enable   (~core_hold | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(count_clock)
    );

    always_ff @(posedge count_clock) begin
        if (!rst_n) begin
            count_held_q <= 16'd0;
        end else begin
            count_held_q <= count_binary;
        end
    end

    // Return read data
    always_comb begin
        apb_prdata = 32'd0;
        if (select_id_q) begin
            apb_prdata = {IDENTITY, REVISION, 8'(NUM_TILES)};
        end
        if (select_ctrl_q) begin
            apb_prdata = {31'd0, enable_q};
        end
        if (select_status_q) begin
            apb_prdata = {26'd0, status_sync};
        end
        if (select_count_q) begin
            apb_prdata = {16'd0, count_held_q};
        end
        if (select_error_q) begin
            apb_prdata = {30'd0, access_error_q, error_q};
        end
    end

    assign apb_pready = rst_n;
    assign apb_pslverr = invalid_q;
    assign enable = enable_q;

endmodule
