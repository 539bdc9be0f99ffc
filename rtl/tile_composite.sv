// Front-to-back accumulation

module tile_composite (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [15:0] weight,
    input  logic [23:0] color,
    input  logic [23:0] normal,
    input  logic [15:0] depth,
    input  logic        product_live,
    input  logic        read_start,
    input  logic [1:0]  read_slot,
    input  logic        valid,
    input  logic        start,
    input  logic        live,
    input  logic        bank,
    input  logic [1:0]  slot,
    input  logic        result_bank,
    input  logic [1:0]  result_slot,
    output logic [71:0] result_color,
    output logic [71:0] result_normal,
    output logic [31:0] result_depth
);

    logic [23:0] product_color [3];
    logic [23:0] product_normal [3];
    logic [31:0] product_depth;
    logic        product_clock;
    logic [23:0] color_sum [8][3];
    logic [23:0] normal_sum [8][3];
    logic [31:0] depth_sum [8];
    logic [2:0]  pixel;
    logic [1:0]  sum_slot;
    logic [2:0]  sum_pixel;
    logic [23:0] next_color [3];
    logic [23:0] next_normal [3];
    logic [31:0] next_depth;
    logic [7:0]  write_enable;
    logic [7:0]  pixel_clock;
    logic [2:0]  result_pixel;

    // Weigh the record's values of a composited pair
    clock_gate u_product_gate (
        .clk      (clk),
        .enable   (product_live),
        .scan_en  (scan_en),
        .gated_clk(product_clock)
    );

    always_ff @(posedge product_clock) begin
        for (int i = 0; i < 3; i++) begin
            product_color[i] <= weight * color[8 * i +: 8];
            product_normal[i] <= weight * normal[8 * i +: 8];
        end
        product_depth <= weight * depth;
    end

    // Select the sums of the next live pair
    // The slot moves only for a live pair that does not start, so the sum read stays still while
    // pairs that write nothing go by. Only the pixel written last can then change it. The bank is
    // the pair's own and changes only between groups.
    always_ff @(posedge clk) begin
        if (product_live && !read_start) begin
            sum_slot <= read_slot;
        end
    end

    assign sum_pixel = {bank, sum_slot};

    // Add into the pixel, or start it afresh
    // A dead pair that does not start writes nothing, so it adds the held products to keep the adders
    // still; a dead start adds zero to zero.
    assign pixel = {bank, slot};

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            next_color[i] = (start ? 24'd0 : color_sum[sum_pixel][i]) + (start && !live ? 24'd0 : product_color[i]);
            next_normal[i] = (start ? 24'd0 : normal_sum[sum_pixel][i]) + (start && !live ? 24'd0 : product_normal[i]);
        end
        next_depth = (start ? 32'd0 : depth_sum[sum_pixel]) + (start && !live ? 32'd0 : product_depth);
    end

    for (genvar p = 0; p < 8; p++) begin : g_pixel
        assign write_enable[p] = valid && (start || live) && pixel == 3'(p);

        clock_gate u_gate (
            .clk      (clk),
            .enable   (write_enable[p]),
            .scan_en  (scan_en),
            .gated_clk(pixel_clock[p])
        );

        logic [23:0] stored_color [3];
        logic [23:0] stored_normal [3];
        logic [31:0] stored_depth;

        always_ff @(posedge pixel_clock[p]) begin
            stored_color <= next_color;
            stored_normal <= next_normal;
            stored_depth <= next_depth;
        end

        assign color_sum[p] = stored_color;
        assign normal_sum[p] = stored_normal;
        assign depth_sum[p] = stored_depth;
    end

    // Read a pixel for the results
    assign result_pixel = {result_bank, result_slot};

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            result_color[24 * i +: 24] = color_sum[result_pixel][i];
            result_normal[24 * i +: 24] = normal_sum[result_pixel][i];
        end
        result_depth = depth_sum[result_pixel];
    end

endmodule
