// Record delay line

module tile_delay (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        issue_valid,
    input  logic        issue_live,
    input  logic [1:0]  issue_slot,
    input  logic [63:0] record_beat0,
    input  logic [63:0] record_beat1,
    input  logic [63:0] record_beat2,
    input  logic [63:0] incoming_data,
    output logic [47:0] tap_depth,
    output logic [7:0]  tap_exponent,
    output logic [7:0]  tap_opacity,
    output logic [23:0] tap_color,
    output logic [23:0] tap_normal
);

    logic [7:0]  line1_exponent;
    logic [7:0]  line1_opacity;
    logic [23:0] line1_color;
    logic [23:0] line1_normal;
    logic [47:0] line1_depth;
    logic [7:0]  line2_exponent;
    logic [7:0]  line2_opacity;
    logic [23:0] line2_color;
    logic [23:0] line2_normal;
    logic [47:0] line2_depth;
    logic [7:0]  line3_opacity;
    logic [23:0] line3_color;
    logic [23:0] line3_normal;
    logic [23:0] line4_color;
    logic [23:0] line4_normal;
    logic [1:0]  phase;
    logic [4:1]  line_valid;
    logic [6:0]  step_enable;
    logic [6:0]  step_clock;

    // Follow the broadcast grid
    // Phase 3 is the cycle in which beat 3 of an issuing record is in the input register.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase <= 2'd0;
        end else if (issue_valid) begin
            phase <= issue_slot + 2'd2;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // Track records in the line
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            line_valid <= 4'b0000;
        end else if (phase == 2'd3) begin
            line_valid <= {line_valid[3:1], issue_valid && issue_slot == 2'd2 && issue_live};
        end
    end

    // Step the line once per grid slot
    assign step_enable[0] = issue_valid && issue_slot == 2'd2 && issue_live;
    assign step_enable[1] = phase == 2'd3 && line_valid[1];
    assign step_enable[2] = phase == 2'd3 && line_valid[2];
    assign step_enable[3] = phase == 2'd3 && line_valid[3];

    // Load the taps at their own phases
    assign step_enable[4] = phase == 2'd0 && line_valid[2];
    assign step_enable[5] = phase == 2'd0 && line_valid[3];
    assign step_enable[6] = phase == 2'd1 && line_valid[4];

    for (genvar i = 0; i < 7; i++) begin : g_step_gate
        clock_gate u_gate (
            .clk      (clk),
            .enable   (step_enable[i]),
            .scan_en  (scan_en),
            .gated_clk(step_clock[i])
        );
    end

    // Collect the late fields of all four beats
    always_ff @(posedge step_clock[0]) begin
        line1_exponent <= record_beat0[55:48];
        line1_opacity <= record_beat0[63:56];
        line1_color <= {record_beat2[55:48], record_beat1[63:56], record_beat1[55:48]};
        line1_normal <= {incoming_data[63:56], incoming_data[55:48], record_beat2[63:56]};
        line1_depth <= incoming_data[47:0];
    end

    always_ff @(posedge step_clock[1]) begin
        line2_exponent <= line1_exponent;
        line2_opacity <= line1_opacity;
        line2_color <= line1_color;
        line2_normal <= line1_normal;
        line2_depth <= line1_depth;
    end

    always_ff @(posedge step_clock[2]) begin
        line3_opacity <= line2_opacity;
        line3_color <= line2_color;
        line3_normal <= line2_normal;
    end

    always_ff @(posedge step_clock[3]) begin
        line4_color <= line3_color;
        line4_normal <= line3_normal;
    end

    // Hold the depth plane and exponent for cycles 9 to 12
    always_ff @(posedge step_clock[4]) begin
        tap_depth <= line2_depth;
        tap_exponent <= line2_exponent;
    end

    // Hold opacity for cycles 13 to 16
    always_ff @(posedge step_clock[5]) begin
        tap_opacity <= line3_opacity;
    end

    // Hold colors and normal for cycles 18 to 21
    always_ff @(posedge step_clock[6]) begin
        tap_color <= line4_color;
        tap_normal <= line4_normal;
    end

    // Check the grid: a record off the grid may only come while the line is empty
    property records_on_grid;
        @(posedge clk) disable iff (!reset_n)
            issue_valid && phase != issue_slot + 2'd1 |-> line_valid == 4'b0000;
    endproperty

    assert property (records_on_grid);

endmodule
