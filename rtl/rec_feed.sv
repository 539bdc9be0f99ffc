// Record feeder

module rec_feed #(
    parameter int NUM_TILES = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic [1:0]                grid_phase,
    input  logic                      slot_valid,
    input  logic                      slot_null,
    input  logic                      slot_start,
    input  logic                      slot_end,
    input  logic                      slot_bank,
    input  logic                      slot_tag,
    input  logic [6:0]                quad_base,
    input  logic [1:0]                read_enable,
    input  logic [1:0][255:0]         read_data,
    output logic                      rec_valid,
    output logic [1:0]                rec_beat,
    output logic [63:0]               rec_data,
    output logic                      rec_start,
    output logic                      rec_end,
    output logic                      rec_null,
    output logic                      rec_bank,
    output logic                      rec_tag,
    output logic [NUM_TILES-1:0][5:0] pix_quad,
    output logic [NUM_TILES-1:0]      pix_active
);

    logic         capture_q;
    logic         capture_buffer_q;
    logic         capture_clock;
    logic [255:0] record_q;
    logic [1:0]   beat;
    logic         first_beat;
    logic         previous_valid_q;
    logic         slot_live_q;
    logic         beat_live;
    logic         beat_clock;

    // Capture the record in the cycle after its read
    always_ff @(posedge clk) begin
        capture_q <= |read_enable;
        capture_buffer_q <= read_enable[1];
    end

    clock_gate u_capture_gate (
        .clk      (clk),
        .enable   (capture_q),
        .scan_en  (scan_en),
        .gated_clk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        record_q <= read_data[capture_buffer_q];
    end

    // Send beat 0 three cycles after the slot is decided
    assign beat = grid_phase + 2'd2;
    assign first_beat = beat == 2'd0;

    // Drive the first broadcast stage
    // rec_valid keeps its value over the four beats of a slot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            slot_live_q <= 1'b0;
        end else if (first_beat) begin
            rec_valid <= slot_valid;
            slot_live_q <= slot_valid & ~slot_null;
        end
    end

    // Hold the record's wires across the array in slots without a record
    assign beat_live = first_beat ? slot_valid & ~slot_null : slot_live_q;

    clock_gate u_beat_gate (
        .clk      (clk),
        .enable   (beat_live),
        .scan_en  (scan_en),
        .gated_clk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        rec_data <= record_q[64 * beat +: 64];
    end

    always_ff @(posedge clk) begin
        rec_beat <= beat;
        rec_start <= first_beat & slot_start;
        rec_end <= first_beat & slot_end;
        rec_null <= first_beat & slot_null;
        rec_bank <= first_beat & slot_bank;
        rec_tag <= first_beat & slot_tag;
    end

    // Check that each slot keeps the grid
    always_ff @(posedge clk) begin
        previous_valid_q <= rec_valid;
        if (rst_n && rec_beat != 2'd0) begin
            slot_whole: assert (rec_valid == previous_valid_q);
            flags_on_first_beat: assert (!(rec_start || rec_end || rec_null));
        end
    end

    // Give each tile its quad of the running group
    for (genvar t = 0; t < NUM_TILES; t++) begin : tile
        logic [6:0] quad;

        assign quad = quad_base + 7'(t);

        always_ff @(posedge clk) begin
            pix_quad[t] <= quad[5:0];
            pix_active[t] <= ~quad[6];
        end
    end

endmodule
