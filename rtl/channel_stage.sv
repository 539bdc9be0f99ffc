// Broadcast stage in the array channel

module channel_stage #(
    parameter int TILES = 4
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  rec_valid_in,
    input  logic [1:0]            rec_beat_in,
    input  logic [63:0]           rec_data_in,
    input  logic                  rec_start_in,
    input  logic                  rec_end_in,
    input  logic                  rec_null_in,
    input  logic                  rec_bank_in,
    input  logic                  rec_tag_in,
    input  logic [TILES-1:0][5:0] pix_quad_in,
    input  logic [TILES-1:0]      pix_active_in,
    output logic                  rec_valid_out,
    output logic [1:0]            rec_beat_out,
    output logic [63:0]           rec_data_out,
    output logic                  rec_start_out,
    output logic                  rec_end_out,
    output logic                  rec_null_out,
    output logic                  rec_bank_out,
    output logic                  rec_tag_out,
    output logic [TILES-1:0][5:0] pix_quad_out,
    output logic [TILES-1:0]      pix_active_out,
    input  logic [TILES-1:0][1:0] grp_done_in,
    input  logic [TILES-1:0][1:0] grp_tag_in,
    output logic [TILES-1:0][1:0] grp_done_out,
    output logic [TILES-1:0][1:0] grp_tag_out
);

    logic data_clock;

    // Forward the broadcast to the eastern columns
    // rec_valid_out follows a reset register one cycle behind, so it needs no reset of its own.
    always_ff @(posedge clk) begin
        rec_valid_out <= rec_valid_in;
        rec_beat_out <= rec_beat_in;
        rec_start_out <= rec_start_in;
        rec_end_out <= rec_end_in;
        rec_null_out <= rec_null_in;
        rec_bank_out <= rec_bank_in;
        rec_tag_out <= rec_tag_in;
        pix_quad_out <= pix_quad_in;
        pix_active_out <= pix_active_in;
    end

    // Hold the record's wires to the eastern columns between valid beats
    clock_gate u_data_gate (
        .clk      (clk),
        .enable   (rec_valid_in),
        .scan_en  (scan_en),
        .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
        rec_data_out <= rec_data_in;
    end

    // Return the eastern tiles' group status
    always_ff @(posedge clk) begin
        grp_done_out <= grp_done_in;
        grp_tag_out <= grp_tag_in;
    end

endmodule
