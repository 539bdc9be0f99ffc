// Reciprocal of the W plane

module tile_recip (
    input  logic               clk,
    input  logic signed [21:0] plane_w,
    output logic [16:0]        reciprocal,
    output logic [4:0]         shift,
    output logic               positive
);

    import rast_tables_pkg::RECIP_SEED;

    logic [20:0]        magnitude;
    logic [4:0]         leading;
    logic [20:0]        normalized;
    logic [14:0]        mantissa_3;
    logic [4:0]         shift_3;
    logic               positive_3;
    logic [15:0]        seed;
    logic [14:0]        mantissa_4;
    logic [14:0]        seed_4;
    logic [4:0]         shift_4;
    logic               positive_4;
    logic [22:0]        product_low;
    logic [8:0]         error_high_5;
    logic               error_exact_5;
    logic [14:0]        seed_5;
    logic [4:0]         shift_5;
    logic               positive_5;
    logic [9:0]         error_complement;
    logic signed [10:0] delta;
    logic signed [27:0] correction_product;
    logic signed [12:0] correction;
    logic [17:0]        refined;

    // Normalize to a 16-bit mantissa
    assign magnitude = plane_w[20:0];

    always_comb begin
        leading = 5'd0;
        for (int i = 1; i < 21; i++) begin
            if (magnitude[i]) begin
                leading = 5'(i);
            end
        end
    end

    assign normalized = magnitude << (5'd20 - leading);

    always_ff @(posedge clk) begin
        mantissa_3 <= normalized[19:5];
        shift_3 <= leading;
        positive_3 <= !plane_w[21] && magnitude != 21'd0;
    end

    // Look up the seed
    // Every seed lies in [2^15, 2^16), so its top bit is left implicit like the mantissa's.
    assign seed = RECIP_SEED[mantissa_3[14:7]];

    always_ff @(posedge clk) begin
        mantissa_4 <= mantissa_3;
        seed_4 <= seed[14:0];
        shift_4 <= shift_3;
        positive_4 <= positive_3;
    end

    // Form the Newton error term
    // Mantissa times seed lies within 2^22 of 2^31 for every table entry, so only its low 23
    // bits are formed and the error is 2^17 plus a small delta.
    assign product_low = {1'b1, mantissa_4} * {1'b1, seed_4};

    always_ff @(posedge clk) begin
        error_high_5 <= product_low[22:14];
        error_exact_5 <= product_low[13:0] == 14'd0;
        seed_5 <= seed_4;
        shift_5 <= shift_4;
        positive_5 <= positive_4;
    end

    // Apply the Newton step
    assign error_complement = ~{error_high_5[8], error_high_5};
    assign delta = 11'($signed(error_complement)) + 11'(error_exact_5);
    assign correction_product = $signed({2'b01, seed_5}) * delta;
    assign correction = 13'(correction_product >>> 15);
    assign refined = {1'b1, seed_5, 2'b00} + 18'($signed(correction));

    // The refined value always lies in [2^17, 2^18), so its top bit is left implicit.
    always_ff @(posedge clk) begin
        reciprocal <= refined[16:0];
        shift <= shift_5;
        positive <= positive_5;
    end

endmodule
