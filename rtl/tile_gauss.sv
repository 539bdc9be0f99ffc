// Gaussian from table and interpolation

module tile_gauss (
    input  logic        segment_clk,
    input  logic        gauss_clk,
    input  logic [5:0]  index,
    input  logic [7:0]  fraction,
    output logic [15:0] gauss
);

    import rast_tables_pkg::EXP_VALUE;
    import rast_tables_pkg::EXP_SLOPE;

    logic [15:0] value;
    logic [12:0] slope;
    logic [7:0]  fraction_12;
    logic [20:0] step;

    // Look up the segment
    always_ff @(posedge segment_clk) begin
        value <= EXP_VALUE[index];
        slope <= EXP_SLOPE[index];
        fraction_12 <= fraction;
    end

    // Interpolate down the segment
    assign step = slope * fraction_12;

    always_ff @(posedge gauss_clk) begin
        gauss <= value - 16'(step[20:8]);
    end

endmodule
