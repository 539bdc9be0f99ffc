// Plane evaluation at a pixel centre

module tile_plane (
    input  logic               clk,
    input  logic [47:0]        coefficients,
    input  logic [4:0]         x_term,
    input  logic [4:0]         y_term,
    output logic signed [21:0] value
);

    logic signed [15:0] slope_x;
    logic signed [15:0] slope_y;
    logic signed [15:0] offset;
    logic signed [21:0] sum;

    assign slope_x = coefficients[15:0];
    assign slope_y = coefficients[31:16];
    assign offset = coefficients[47:32];

    // Evaluate twice the plane at (x + 0.5, y + 0.5)
    assign sum = slope_x * $signed({1'b0, x_term}) + slope_y * $signed({1'b0, y_term}) + (22'(offset) <<< 1);

    always_ff @(posedge clk) begin
        value <= sum;
    end

endmodule
