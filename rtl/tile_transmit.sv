// Transmittance loop

module tile_transmit (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        read_bank,
    input  logic [1:0]  read_slot,
    input  logic        read_start,
    input  logic        read_live,
    input  logic [15:0] complement,
    input  logic        product_live,
    input  logic        live,
    input  logic        write_valid,
    input  logic        write_start,
    input  logic        write_bank,
    input  logic [1:0]  write_slot,
    input  logic        result_bank,
    input  logic [1:0]  result_slot,
    output logic        composite,
    output logic [15:0] weight,
    output logic [7:0]  stopped,
    output logic [15:0] result_transmittance
);

    localparam logic [15:0] T_ONE = 16'd65535;
    localparam logic [15:0] T_STOP = 16'd8;

    logic [15:0] transmittance [8];
    logic [2:0]  read_pixel;
    logic [15:0] current;
    logic        current_stopped;
    logic        current_enable;
    logic        current_clock;
    logic        product_enable;
    logic        product_clock;
    logic [23:0] product_high;
    logic [23:0] product_low;
    logic [15:0] held;
    logic        held_stopped;
    logic [31:0] total;
    logic [15:0] remaining;
    logic        pending;
    logic        stop;
    logic [15:0] updated;
    logic        updated_stopped;
    logic [15:0] previous;
    logic [2:0]  write_pixel;
    logic [7:0]  write_enable;
    logic [7:0]  pixel_clock;
    logic        weight_clock;

    // Read the pixel, or start it afresh
    assign read_pixel = {read_bank, read_slot};

    always_ff @(posedge clk) begin
        current_stopped <= read_start ? 1'b0 : stopped[read_pixel];
    end

    // Read T only for a start pair or one still live
    // Only such a pair loads the T products, writes T back or finds a weight, so T is held for the
    // others and the multipliers below stay still. The stop flag is read on every pair, because every
    // pair writes it back.
    assign current_enable = read_start || read_live;

    clock_gate u_current_gate (
        .clk      (clk),
        .enable   (current_enable),
        .scan_en  (scan_en),
        .gated_clk(current_clock)
    );

    always_ff @(posedge current_clock) begin
        current <= read_start ? T_ONE : transmittance[read_pixel];
    end

    // Multiply by 1 - alpha in two halves
    // The products load only for a pair that passed both tests and whose pixel runs, the pairs that
    // pending lets through at cycle 16. The stop flag is current here, also across a reused bank.
    assign product_enable = product_live && !current_stopped;

    clock_gate u_product_gate (
        .clk      (clk),
        .enable   (product_enable),
        .scan_en  (scan_en),
        .gated_clk(product_clock)
    );

    always_ff @(posedge product_clock) begin
        product_high <= current * complement[15:8];
        product_low <= current * complement[7:0];
    end

    // Carry T and the stop flag on every pair
    always_ff @(posedge clk) begin
        held <= current;
        held_stopped <= current_stopped;
    end

    // Take the new transmittance and test it
    // T - floor(T * alpha / 2^16) equals ceil(T * (2^16 - alpha) / 2^16).
    assign total = {product_high, 8'd0} + 32'(product_low) + 32'd65535;
    assign remaining = total[31:16];
    assign pending = live && !held_stopped;
    assign stop = remaining < T_STOP;

    always_ff @(posedge clk) begin
        updated <= pending && !stop ? remaining : held;
        updated_stopped <= held_stopped || (pending && stop);
        composite <= pending && !stop;
        previous <= held;
    end

    // Write the pixel back
    assign write_pixel = {write_bank, write_slot};

    for (genvar p = 0; p < 8; p++) begin : g_pixel
        assign write_enable[p] = write_valid && (write_start || composite) && write_pixel == 3'(p);

        clock_gate u_gate (
            .clk      (clk),
            .enable   (write_enable[p]),
            .scan_en  (scan_en),
            .gated_clk(pixel_clock[p])
        );

        logic [15:0] stored;

        always_ff @(posedge pixel_clock[p]) begin
            stored <= updated;
        end

        assign transmittance[p] = stored;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stopped <= 8'd0;
        end else if (write_valid) begin
            stopped[write_pixel] <= updated_stopped;
        end
    end

    // Find the weight of a composited pair
    clock_gate u_weight_gate (
        .clk      (clk),
        .enable   (composite),
        .scan_en  (scan_en),
        .gated_clk(weight_clock)
    );

    always_ff @(posedge weight_clock) begin
        weight <= previous - updated;
    end

    // Read a pixel for the results
    assign result_transmittance = transmittance[{result_bank, result_slot}];

endmodule
