// Radius in the disk plane

module tile_radius (
    input  logic               clk,
    input  logic signed [15:0] coordinate_u,
    input  logic signed [15:0] coordinate_v,
    output logic [5:0]         index,
    output logic [7:0]         fraction,
    output logic               in_disk
);

    localparam logic [31:0] THREE_SIGMA_SQUARED = 32'd9 << 24;

    logic signed [31:0] product_u;
    logic signed [31:0] product_v;
    logic [30:0]        square_u;
    logic [30:0]        square_v;
    logic [31:0]        radius_squared;

    // Square both coordinates
    assign product_u = coordinate_u * coordinate_u;
    assign product_v = coordinate_v * coordinate_v;

    always_ff @(posedge clk) begin
        square_u <= product_u[30:0];
        square_v <= product_v[30:0];
    end

    // Sum and test against three sigma
    assign radius_squared = square_u + square_v;

    always_ff @(posedge clk) begin
        index <= radius_squared[27:22];
        fraction <= radius_squared[21:14];
        in_disk <= radius_squared <= THREE_SIGMA_SQUARED;
    end

endmodule
