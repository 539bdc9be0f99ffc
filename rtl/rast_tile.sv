// Pixel tile

module rast_tile (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        rec_valid,
    input  logic [1:0]  rec_beat,
    input  logic [63:0] rec_data,
    input  logic        rec_start,
    input  logic        rec_end,
    input  logic        rec_null,
    input  logic        rec_bank,
    input  logic        rec_tag,
    input  logic [5:0]  pix_quad,
    input  logic        pix_active,
    output logic [1:0]  grp_done,
    output logic [1:0]  grp_tag,
    output logic        res_valid,
    input  logic        res_ready,
    output logic        res_bank,
    output logic [1:0]  res_slot,
    output logic [91:0] res_data,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // Stages are counted in cycles after beat 0 enters the input register, for slot 0.
    localparam int LAST = 19;

    logic               reset_n;
    logic [63:0]        record_beat0;
    logic [63:0]        record_beat1;
    logic [63:0]        record_beat2;
    logic [63:0]        incoming_data;
    logic               issue_valid;
    logic               issue_live;
    logic               issue_start;
    logic               issue_end;
    logic               issue_bank;
    logic [1:0]         issue_slot;
    logic [1:0][5:0]    bank_quad;
    logic [1:0]         bank_tag;
    logic               stage_valid [2:LAST];
    logic               stage_live [2:LAST];
    logic               stage_start [2:LAST];
    logic               stage_end [2:LAST];
    logic               stage_bank [2:LAST];
    logic [1:0]         stage_slot [2:LAST];
    logic               stage_pass [2:LAST];
    logic               data_enable [12:18];
    logic               data_clock [12:18];
    logic [5:0]         quad_w;
    logic [5:0]         quad_u;
    logic [5:0]         quad_v;
    logic signed [21:0] plane_w;
    logic signed [21:0] plane_u;
    logic signed [21:0] plane_v;
    logic signed [21:0] held_u [4:6];
    logic signed [21:0] held_v [5:6];
    logic [16:0]        reciprocal;
    logic [4:0]         shift;
    logic               positive;
    logic signed [15:0] coordinate_u;
    logic signed [15:0] coordinate_v;
    logic [5:0]         radius_index;
    logic [7:0]         radius_fraction;
    logic               in_disk;
    logic [15:0]        gauss;
    logic [15:0]        complement;
    logic               visible;
    logic [47:0]        tap_depth;
    logic [7:0]         tap_exponent;
    logic [7:0]         tap_opacity;
    logic [23:0]        tap_color;
    logic [23:0]        tap_normal;
    logic [15:0]        depth;
    logic [15:0]        held_depth [12:18];
    logic               composite;
    logic [15:0]        weight;
    logic [7:0]         stopped;
    logic [1:0]         committed_tag;
    logic               push;
    logic               read_bank;
    logic [1:0]         read_slot;
    logic [71:0]        result_color;
    logic [71:0]        result_normal;
    logic [31:0]        result_depth;
    logic [15:0]        result_transmittance;

    // Sample the reset at the pin
    always_ff @(posedge core_clk) begin
        reset_n <= rst_n;
    end

    // The layout flow stitches the scan chains.
    assign scan_out = 4'd0;

    tile_broadcast u_broadcast (
        .clk          (core_clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .rec_valid    (rec_valid),
        .rec_beat     (rec_beat),
        .rec_data     (rec_data),
        .rec_start    (rec_start),
        .rec_end      (rec_end),
        .rec_null     (rec_null),
        .rec_bank     (rec_bank),
        .rec_tag      (rec_tag),
        .pix_quad     (pix_quad),
        .pix_active   (pix_active),
        .record_beat0 (record_beat0),
        .record_beat1 (record_beat1),
        .record_beat2 (record_beat2),
        .incoming_data(incoming_data),
        .issue_valid  (issue_valid),
        .issue_live   (issue_live),
        .issue_start  (issue_start),
        .issue_end    (issue_end),
        .issue_bank   (issue_bank),
        .issue_slot   (issue_slot),
        .bank_quad    (bank_quad),
        .bank_tag     (bank_tag)
    );

    // Carry pair control down the pipeline
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            for (int t = 2; t <= LAST; t++) begin
                stage_valid[t] <= 1'b0;
            end
        end else begin
            stage_valid[2] <= issue_valid;
            for (int t = 3; t <= LAST; t++) begin
                stage_valid[t] <= stage_valid[t - 1];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        stage_live[2] <= issue_live;
        stage_start[2] <= issue_start;
        stage_end[2] <= issue_end;
        stage_bank[2] <= issue_bank;
        stage_slot[2] <= issue_slot;
        for (int t = 3; t <= LAST; t++) begin
            stage_start[t] <= stage_start[t - 1];
            stage_end[t] <= stage_end[t - 1];
            stage_bank[t] <= stage_bank[t - 1];
            stage_slot[t] <= stage_slot[t - 1];
        end
        for (int t = 3; t <= LAST; t++) begin
            stage_live[t] <= stage_live[t - 1] && stage_pass[t - 1];
        end
    end

    // Drop pairs that contribute nothing
    always_comb begin
        for (int t = 2; t <= LAST; t++) begin
            stage_pass[t] = 1'b1;
        end
        stage_pass[6] = positive;
        stage_pass[11] = in_disk;
        stage_pass[15] = visible;
        stage_pass[17] = composite;
    end

    // Load the data registers of live pairs only
    // Each enable is the AND of registers of the stage before, never a compare, so that it meets the
    // gate's setup. The stop flag is left out here, because the Gaussian and opacity stages of a
    // reused bank's first two pairs run before the start pair has cleared it.
    always_comb begin
        for (int t = 12; t <= 18; t++) begin
            data_enable[t] = stage_live[t - 1];
        end
        data_enable[12] = stage_live[11] && in_disk;
        data_enable[16] = stage_live[15] && visible;
    end

    for (genvar t = 12; t <= 18; t++) begin : g_data_gate
        clock_gate u_gate (
            .clk      (core_clk),
            .enable   (data_enable[t]),
            .scan_en  (scan_en),
            .gated_clk(data_clock[t])
        );
    end

    // Evaluate the planes at the slot's pixel
    assign quad_w = bank_quad[issue_bank];
    assign quad_u = bank_quad[stage_bank[2]];
    assign quad_v = bank_quad[stage_bank[3]];

    tile_plane u_plane_w (
        .clk         (core_clk),
        .coefficients(record_beat0[47:0]),
        .x_term      ({quad_w[2:0], issue_slot[0], 1'b1}),
        .y_term      ({quad_w[5:3], issue_slot[1], 1'b1}),
        .value       (plane_w)
    );

    tile_plane u_plane_u (
        .clk         (core_clk),
        .coefficients(record_beat1[47:0]),
        .x_term      ({quad_u[2:0], stage_slot[2][0], 1'b1}),
        .y_term      ({quad_u[5:3], stage_slot[2][1], 1'b1}),
        .value       (plane_u)
    );

    tile_plane u_plane_v (
        .clk         (core_clk),
        .coefficients(record_beat2[47:0]),
        .x_term      ({quad_v[2:0], stage_slot[3][0], 1'b1}),
        .y_term      ({quad_v[5:3], stage_slot[3][1], 1'b1}),
        .value       (plane_v)
    );

    // Hold U and V until the reciprocal is ready
    always_ff @(posedge core_clk) begin
        held_u[4] <= plane_u;
        held_u[5] <= held_u[4];
        held_u[6] <= held_u[5];
        held_v[5] <= plane_v;
        held_v[6] <= held_v[5];
    end

    tile_recip u_recip (
        .clk       (core_clk),
        .plane_w   (plane_w),
        .reciprocal(reciprocal),
        .shift     (shift),
        .positive  (positive)
    );

    tile_intersect u_intersect (
        .clk         (core_clk),
        .plane_u     (held_u[6]),
        .plane_v     (held_v[6]),
        .reciprocal  (reciprocal),
        .shift       (shift),
        .coordinate_u(coordinate_u),
        .coordinate_v(coordinate_v)
    );

    tile_radius u_radius (
        .clk         (core_clk),
        .coordinate_u(coordinate_u),
        .coordinate_v(coordinate_v),
        .index       (radius_index),
        .fraction    (radius_fraction),
        .in_disk      (in_disk)
    );

    tile_gauss u_gauss (
        .segment_clk(data_clock[12]),
        .gauss_clk  (data_clock[13]),
        .index   (radius_index),
        .fraction(radius_fraction),
        .gauss   (gauss)
    );

    tile_alpha u_alpha (
        .raw_clk       (data_clock[14]),
        .complement_clk(data_clock[15]),
        .gauss     (gauss),
        .opacity   (tap_opacity),
        .complement(complement),
        .visible   (visible)
    );

    tile_delay u_delay (
        .clk          (core_clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .issue_valid  (issue_valid),
        .issue_live   (issue_live),
        .issue_slot   (issue_slot),
        .record_beat0 (record_beat0),
        .record_beat1 (record_beat1),
        .record_beat2 (record_beat2),
        .incoming_data(incoming_data),
        .tap_depth    (tap_depth),
        .tap_exponent (tap_exponent),
        .tap_opacity  (tap_opacity),
        .tap_color    (tap_color),
        .tap_normal   (tap_normal)
    );

    tile_depth u_depth (
        .clk         (core_clk),
        .depth_clk   (data_clock[12]),
        .coefficients(tap_depth),
        .exponent    (tap_exponent),
        .coordinate_u(coordinate_u),
        .coordinate_v(coordinate_v),
        .depth       (depth)
    );

    // Hold depth until the weight is ready
    assign held_depth[12] = depth;

    for (genvar t = 13; t <= 18; t++) begin : g_depth_hold
        logic [15:0] stored;

        always_ff @(posedge data_clock[t]) begin
            stored <= held_depth[t - 1];
        end

        assign held_depth[t] = stored;
    end

    tile_transmit u_transmit (
        .clk                 (core_clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .read_bank           (stage_bank[14]),
        .read_slot           (stage_slot[14]),
        .read_start          (stage_start[14]),
        .read_live           (stage_live[14]),
        .complement          (complement),
        .product_live        (data_enable[16]),
        .live                (stage_live[16]),
        .write_valid         (stage_valid[17]),
        .write_start         (stage_start[17]),
        .write_bank          (stage_bank[17]),
        .write_slot          (stage_slot[17]),
        .result_bank         (read_bank),
        .result_slot         (read_slot),
        .composite           (composite),
        .weight              (weight),
        .stopped             (stopped),
        .result_transmittance(result_transmittance)
    );

    tile_composite u_composite (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .weight       (weight),
        .color        (tap_color),
        .normal       (tap_normal),
        .depth        (held_depth[18]),
        .product_live (stage_live[18]),
        .read_start   (stage_start[18]),
        .read_slot    (stage_slot[18]),
        .valid        (stage_valid[19]),
        .start        (stage_start[19]),
        .live         (stage_live[19]),
        .bank         (stage_bank[19]),
        .slot         (stage_slot[19]),
        .result_bank  (read_bank),
        .result_slot  (read_slot),
        .result_color (result_color),
        .result_normal(result_normal),
        .result_depth (result_depth)
    );

    // Queue a bank once its end record has passed slot 3
    assign push = stage_valid[LAST] && stage_end[LAST] && stage_slot[LAST] == 2'd3;

    tile_result u_result (
        .clk          (core_clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .push         (push),
        .push_bank    (stage_bank[LAST]),
        .color        (result_color),
        .normal       (result_normal),
        .depth        (result_depth),
        .transmittance(result_transmittance),
        .res_ready    (res_ready),
        .read_bank    (read_bank),
        .read_slot    (read_slot),
        .res_valid    (res_valid),
        .res_bank     (res_bank),
        .res_slot     (res_slot),
        .res_data     (res_data)
    );

    // Take the new tag once all four slots are reset
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            committed_tag <= 2'b00;
        end else if (stage_valid[LAST] && stage_start[LAST] && stage_slot[LAST] == 2'd3) begin
            committed_tag[stage_bank[LAST]] <= bank_tag[stage_bank[LAST]];
        end
    end

    // Report group status
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            grp_done <= 2'b00;
            grp_tag <= 2'b00;
        end else begin
            grp_done[0] <= &stopped[3:0];
            grp_done[1] <= &stopped[7:4];
            grp_tag <= committed_tag;
        end
    end

endmodule
