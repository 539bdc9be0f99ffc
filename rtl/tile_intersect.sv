// Ray and disk intersection

module tile_intersect (
    input  logic               clk,
    input  logic signed [21:0] plane_u,
    input  logic signed [21:0] plane_v,
    input  logic [16:0]        reciprocal,
    input  logic [4:0]         shift,
    output logic signed [15:0] coordinate_u,
    output logic signed [15:0] coordinate_v
);

    logic signed [10:0] multiplier_high;
    logic signed [8:0]  multiplier_low;
    logic signed [31:0] partial_high_u;
    logic signed [29:0] partial_low_u;
    logic signed [31:0] partial_high_v;
    logic signed [29:0] partial_low_v;
    logic [4:0]         shift_7;
    logic signed [39:0] product_u;
    logic signed [39:0] product_v;
    logic signed [33:0] scaled_u;
    logic signed [33:0] scaled_v;
    logic [4:0]         shift_8;

    // Saturate to 16 bits
    function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
        logic [18:0] high;
        high = value[33:15];
        if (high == 19'd0 || high == '1) begin
            return value[15:0];
        end else if (value[33]) begin
            return 16'sh8000;
        end else begin
            return 16'sh7FFF;
        end
    endfunction

    // Multiply by the reciprocal in two halves
    assign multiplier_high = $signed({2'b01, reciprocal[16:8]});
    assign multiplier_low = $signed({1'b0, reciprocal[7:0]});

    always_ff @(posedge clk) begin
        partial_high_u <= plane_u * multiplier_high;
        partial_low_u <= plane_u * multiplier_low;
        partial_high_v <= plane_v * multiplier_high;
        partial_low_v <= plane_v * multiplier_low;
        shift_7 <= shift;
    end

    // Join the halves and drop the fixed scale
    assign product_u = (40'(partial_high_u) <<< 8) + 40'(partial_low_u);
    assign product_v = (40'(partial_high_v) <<< 8) + 40'(partial_low_v);

    always_ff @(posedge clk) begin
        scaled_u <= 34'(product_u >>> 6);
        scaled_v <= 34'(product_v >>> 6);
        shift_8 <= shift_7;
    end

    // Scale by the W exponent and saturate
    always_ff @(posedge clk) begin
        coordinate_u <= saturate(scaled_u >>> shift_8);
        coordinate_v <= saturate(scaled_v >>> shift_8);
    end

endmodule
