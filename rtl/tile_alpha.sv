// Alpha from opacity

module tile_alpha (
    input  logic        raw_clk,
    input  logic        complement_clk,
    input  logic [15:0] gauss,
    input  logic [7:0]  opacity,
    output logic [15:0] complement,
    output logic        visible
);

    localparam logic [15:0] ALPHA_MAX = 16'd64880;
    localparam logic [15:0] ALPHA_MIN = 16'd258;

    logic [23:0] product;
    logic [15:0] raw;
    logic [15:0] alpha;

    // Scale the Gaussian by opacity
    assign product = gauss * opacity;

    always_ff @(posedge raw_clk) begin
        raw <= product[23:8];
    end

    // Clamp and test
    assign alpha = raw > ALPHA_MAX ? ALPHA_MAX : raw;

    // The complement 1 - alpha lets the transmittance loop skip a subtraction.
    always_ff @(posedge complement_clk) begin
        complement <= 16'd0 - alpha;
        visible <= alpha >= ALPHA_MIN;
    end

endmodule
