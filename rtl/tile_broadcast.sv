// Tile broadcast input

module tile_broadcast (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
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
    output logic [63:0] record_beat0,
    output logic [63:0] record_beat1,
    output logic [63:0] record_beat2,
    output logic [63:0] incoming_data,
    output logic        issue_valid,
    output logic        issue_live,
    output logic        issue_start,
    output logic        issue_end,
    output logic        issue_bank,
    output logic [1:0]  issue_slot,
    output logic [1:0][5:0] bank_quad,
    output logic [1:0]  bank_tag
);

    logic       incoming_valid;
    logic [1:0] incoming_beat;
    logic       incoming_start;
    logic       incoming_end;
    logic       incoming_null;
    logic       incoming_bank;
    logic       incoming_tag;
    logic [5:0] incoming_quad;
    logic       incoming_active;
    logic [1:0] bank_active;
    logic       header;
    logic       record_active;
    logic       record_live;
    logic [2:0] latch_enable;
    logic [2:0] latch_clock;

    // Register the pins
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            incoming_valid <= 1'b0;
        end else begin
            incoming_valid <= rec_valid;
        end
    end

    always_ff @(posedge clk) begin
        incoming_beat <= rec_beat;
        incoming_data <= rec_data;
        incoming_start <= rec_start;
        incoming_end <= rec_end;
        incoming_null <= rec_null;
        incoming_bank <= rec_bank;
        incoming_tag <= rec_tag;
        incoming_quad <= pix_quad;
        incoming_active <= pix_active;
    end

    // Decode beat 0
    assign header = incoming_valid && incoming_beat == 2'd0;
    assign record_active = incoming_start ? incoming_active : bank_active[incoming_bank];
    assign record_live = !incoming_null && record_active;

    // Keep the bank state of a start record
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bank_active <= 2'b00;
            bank_tag <= 2'b00;
        end else if (header && incoming_start) begin
            bank_active[incoming_bank] <= incoming_active;
            bank_tag[incoming_bank] <= incoming_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (header && incoming_start) begin
            bank_quad[incoming_bank] <= incoming_quad;
        end
    end

    // Issue one pair per slot
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            issue_slot <= 2'd0;
        end else if (header) begin
            issue_valid <= 1'b1;
            issue_slot <= 2'd0;
        end else begin
            if (issue_slot == 2'd3) begin
                issue_valid <= 1'b0;
            end
            issue_slot <= issue_slot + 2'd1;
        end
    end

    // An inactive bank can be started again while its last pairs are in flight, so the end flag
    // carries the bank's active bit with it.
    always_ff @(posedge clk) begin
        if (header) begin
            issue_live <= record_live;
            issue_start <= incoming_start;
            issue_end <= incoming_end && record_active;
            issue_bank <= incoming_bank;
        end
    end

    // Latch beats 0 to 2 of live records
    assign latch_enable[0] = header && record_live;
    assign latch_enable[1] = incoming_valid && incoming_beat == 2'd1 && issue_valid && issue_live;
    assign latch_enable[2] = incoming_valid && incoming_beat == 2'd2 && issue_valid && issue_live;

    for (genvar i = 0; i < 3; i++) begin : g_latch_gate
        clock_gate u_gate (
            .clk      (clk),
            .enable   (latch_enable[i]),
            .scan_en  (scan_en),
            .gated_clk(latch_clock[i])
        );
    end

    always_ff @(posedge latch_clock[0]) begin
        record_beat0 <= incoming_data;
    end

    always_ff @(posedge latch_clock[1]) begin
        record_beat1 <= incoming_data;
    end

    always_ff @(posedge latch_clock[2]) begin
        record_beat2 <= incoming_data;
    end

    // Check the beat grid
    property beats_follow;
        @(posedge clk) disable iff (!reset_n)
            incoming_valid && incoming_beat != 2'd3 |=> incoming_valid && incoming_beat == $past(incoming_beat) + 2'd1;
    endproperty

    assert property (beats_follow);

endmodule
