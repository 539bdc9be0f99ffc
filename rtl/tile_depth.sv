// Depth of the disk at the intersection

module tile_depth (
    input  logic               clk,
    input  logic               depth_clk,
    input  logic [47:0]        coefficients,
    input  logic [7:0]         exponent,
    input  logic signed [15:0] coordinate_u,
    input  logic signed [15:0] coordinate_v,
    output logic [15:0]        depth
);

    logic signed [15:0] slope_u;
    logic signed [15:0] slope_v;
    logic signed [15:0] offset;
    logic signed [7:0]  scale;
    logic [5:0]         right_shift;
    logic signed [31:0] product_u;
    logic signed [31:0] product_v;
    logic signed [15:0] offset_10;
    logic [5:0]         right_shift_10;
    logic signed [32:0] fixed;
    logic [5:0]         right_shift_11;
    logic [5:0]         length;
    logic [47:0]        widened;
    logic [47:0]        shifted;

    assign slope_u = coefficients[15:0];
    assign slope_v = coefficients[31:16];
    assign offset = coefficients[47:32];
    assign scale = exponent;

    // Turn the exponent into one right shift of the value times 2^16
    always_comb begin
        if (scale >= 8'sd28) begin
            right_shift = 6'd0;
        end else if (scale <= -8'sd28) begin
            right_shift = 6'd56;
        end else begin
            right_shift = 6'(8'sd28 - scale);
        end
    end

    // Multiply the depth slopes
    always_ff @(posedge clk) begin
        product_u <= slope_u * coordinate_u;
        product_v <= slope_v * coordinate_v;
        offset_10 <= offset;
        right_shift_10 <= right_shift;
    end

    // Sum the depth plane
    always_ff @(posedge clk) begin
        fixed <= (33'(offset_10) <<< 12) + 33'(product_u) + 33'(product_v);
        right_shift_11 <= right_shift_10;
    end

    // Find the bit length of a positive value
    always_comb begin
        length = 6'd0;
        for (int i = 0; i < 32; i++) begin
            if (fixed[i]) begin
                length = 6'(i + 1);
            end
        end
    end

    // Shift and clamp to 16 bits
    assign widened = {fixed[31:0], 16'd0};
    assign shifted = widened >> right_shift_11;

    always_ff @(posedge depth_clk) begin
        if (fixed[32]) begin
            depth <= 16'd0;
        end else if (length > right_shift_11) begin
            depth <= 16'hFFFF;
        end else begin
            depth <= shifted[15:0];
        end
    end

endmodule
