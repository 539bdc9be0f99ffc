// Bin scheduler

module bin_sched #(
    parameter int NUM_TILES = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic [1:0]                list_full,
    input  logic [1:0]                list_held,
    input  logic                      list_open,
    input  logic                      list_accepting,
    input  logic [1:0][8:0]           list_length,
    input  logic [1:0][15:0]          list_bin,
    output logic [1:0]                list_release,
    output logic [1:0]                read_enable,
    output logic [7:0]                read_address,
    output logic [1:0]                grid_phase,
    output logic                      slot_valid,
    output logic                      slot_null,
    output logic                      slot_start,
    output logic                      slot_end,
    output logic                      slot_bank,
    output logic                      slot_tag,
    output logic [6:0]                quad_base,
    input  logic [NUM_TILES-1:0][1:0] tile_done,
    input  logic [NUM_TILES-1:0][1:0] tile_tag,
    output logic                      group_start,
    output logic                      group_bank,
    output logic [5:0]                group_base,
    output logic                      group_result,
    output logic [15:0]               group_bin,
    output logic [5:0]                group_results,
    input  logic [1:0]                bank_free,
    input  logic [1:0]                result_drained,
    input  logic                      enable,
    output logic [5:0]                status
);

    localparam int QUADS = 64;

    // Grid
    logic [1:0]  phase_q;
    logic        decide_q;

    // Running bin
    logic        bin_active_q;
    logic        bin_list_q;
    logic        bin_result_q;
    logic [7:0]  last_index_q;
    logic        empty_q;
    logic        single_q;
    logic [15:0] bin_xy_q;
    logic        next_list_q;
    logic        next_result_q;
    logic [1:0]  result_busy_q;

    // Running group
    logic        group_open_q;
    logic        group_last_q;
    logic [6:0]  base_q;
    logic [6:0]  next_base_q;
    logic [7:0]  index_q;
    logic        bank_q;
    logic        next_bank_q;
    logic [1:0]  bank_busy_q;
    logic [1:0]  tag_q;
    logic [NUM_TILES-1:0] active_q;

    // Group status
    logic [NUM_TILES-1:0][1:0] done_q;
    logic [NUM_TILES-1:0][1:0] done_tag_q;
    logic [NUM_TILES-1:0]      tile_finished;
    logic                      group_done_q;

    // Planned start
    logic        plan_bin_q;
    logic        plan_group_q;
    logic        plan_empty_q;
    logic        plan_end_q;
    logic [6:0]  plan_base_q;
    logic [6:0]  plan_next_base_q;
    logic        plan_last_group_q;
    logic [5:0]  plan_results_q;
    logic        plan_list_q;
    logic        plan_result_q;
    logic [15:0] plan_bin_xy_q;
    logic        plan_last_record_q;
    logic [8:0]  next_length;
    logic [6:0]  base;
    logic [6:0]  next_base;
    logic [6:0]  remaining;

    // Slot outputs
    logic        slot_valid_q;
    logic        slot_null_q;
    logic        slot_start_q;
    logic        slot_end_q;
    logic        slot_bank_q;
    logic        slot_tag_q;
    logic [1:0]  read_enable_q;
    logic [7:0]  read_address_q;
    logic [1:0]  release_q;
    logic        group_start_q;
    logic        group_bank_q;
    logic [5:0]  group_base_q;
    logic        group_result_q;
    logic [15:0] group_bin_q;
    logic [5:0]  group_results_q;
    logic [5:0]  status_q;

    // Decision
    logic        starting;
    logic        sending;
    logic        closing_early;
    logic        group_closing;
    logic        closing_last_group;
    logic        bin_finishing;
    logic        finish_list;
    logic        idle;
    logic        just_started_q;

    // Step the grid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= 2'd0;
            decide_q <= 1'b0;
        end else begin
            phase_q <= phase_q + 2'd1;
            decide_q <= phase_q == 2'd2;
        end
    end

    // Plan the next start
    // Between two decisions the terms only move toward a start (a list completes, a bank or a result
    // buffer is freed), so a plan one cycle old is safe and at worst delays a start by one slot.
    assign next_length = list_length[next_list_q];
    assign base = bin_active_q ? next_base_q : 7'd0;
    assign next_base = base + 7'(NUM_TILES);
    assign remaining = 7'(QUADS) - base;

    always_ff @(posedge clk) begin
        plan_bin_q <= ~bin_active_q & list_full[next_list_q] & ~result_busy_q[next_result_q]
                      & ~bank_busy_q[next_bank_q];
        plan_group_q <= bin_active_q & ~group_open_q & ~bank_busy_q[next_bank_q];
        plan_empty_q <= bin_active_q ? empty_q : next_length == 9'd0;
        plan_end_q <= bin_active_q ? empty_q | single_q : next_length <= 9'd1;
        plan_base_q <= base;
        plan_next_base_q <= next_base;
        plan_last_group_q <= next_base >= 7'(QUADS);
        plan_results_q <= (remaining < 7'(NUM_TILES)) ? {remaining[3:0], 2'b00} : 6'(4 * NUM_TILES);
        plan_list_q <= bin_active_q ? bin_list_q : next_list_q;
        plan_result_q <= bin_active_q ? bin_result_q : next_result_q;
        plan_bin_xy_q <= bin_active_q ? bin_xy_q : list_bin[next_list_q];
        plan_last_record_q <= index_q == last_index_q;
    end

    // Decide the slot
    assign starting = decide_q & (plan_bin_q | plan_group_q);
    assign sending = decide_q & group_open_q & ~group_done_q;
    assign closing_early = decide_q & group_open_q & group_done_q;

    // Close groups and bins
    assign group_closing = closing_early | (sending & plan_last_record_q) | (starting & plan_end_q);
    assign closing_last_group = starting ? plan_last_group_q : group_last_q;
    assign bin_finishing = group_closing & closing_last_group;
    assign finish_list = starting ? plan_list_q : bin_list_q;

    // Run bins and groups
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin_active_q <= 1'b0;
            next_list_q <= 1'b0;
            next_result_q <= 1'b0;
            group_open_q <= 1'b0;
            next_bank_q <= 1'b0;
            tag_q <= 2'b00;
        end else begin
            if (starting) begin
                next_bank_q <= ~next_bank_q;
                tag_q[next_bank_q] <= ~tag_q[next_bank_q];
                group_open_q <= ~plan_end_q;
            end else if (group_closing) begin
                group_open_q <= 1'b0;
            end
            if (starting && plan_bin_q) begin
                next_list_q <= ~next_list_q;
                next_result_q <= ~next_result_q;
            end
            if (bin_finishing) begin
                bin_active_q <= 1'b0;
            end else if (starting) begin
                bin_active_q <= 1'b1;
            end
        end
    end

    // Hold bank and result buffer credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_busy_q <= 2'b00;
            result_busy_q <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (starting && next_bank_q == b[0]) begin
                    bank_busy_q[b] <= 1'b1;
                end else if (bank_free[b]) begin
                    bank_busy_q[b] <= 1'b0;
                end
                if (starting && plan_bin_q && next_result_q == b[0]) begin
                    result_busy_q[b] <= 1'b1;
                end else if (result_drained[b]) begin
                    result_busy_q[b] <= 1'b0;
                end
            end
        end
    end

    // Keep the running bin and group
    always_ff @(posedge clk) begin
        if (starting && plan_bin_q) begin
            bin_list_q <= next_list_q;
            bin_result_q <= next_result_q;
            last_index_q <= 8'(next_length - 9'd1);
            empty_q <= next_length == 9'd0;
            single_q <= next_length == 9'd1;
            bin_xy_q <= list_bin[next_list_q];
        end
        if (starting) begin
            base_q <= plan_base_q;
            next_base_q <= plan_next_base_q;
            group_last_q <= plan_last_group_q;
            bank_q <= next_bank_q;
            index_q <= 8'd1;
            for (int t = 0; t < NUM_TILES; t++) begin
                active_q[t] <= plan_base_q + 7'(t) < 7'(QUADS);
            end
        end else if (sending) begin
            index_q <= index_q + 8'd1;
        end
    end

    // Register the slot for the feeder
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_enable_q <= 2'b00;
            release_q <= 2'b00;
            group_start_q <= 1'b0;
            slot_valid_q <= 1'b0;
        end else begin
            read_enable_q[0] <= (starting & ~plan_empty_q & ~plan_list_q) | (sending & ~bin_list_q);
            read_enable_q[1] <= (starting & ~plan_empty_q & plan_list_q) | (sending & bin_list_q);
            release_q[0] <= bin_finishing & ~finish_list;
            release_q[1] <= bin_finishing & finish_list;
            group_start_q <= starting;
            if (decide_q) begin
                slot_valid_q <= starting | group_open_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide_q) begin
            slot_null_q <= starting ? plan_empty_q : closing_early;
            slot_start_q <= starting;
            slot_end_q <= group_closing;
            slot_bank_q <= starting ? next_bank_q : bank_q;
            slot_tag_q <= starting ? ~tag_q[next_bank_q] : tag_q[bank_q];
            read_address_q <= starting ? 8'd0 : index_q;
        end
        if (starting) begin
            group_bank_q <= next_bank_q;
            group_base_q <= plan_base_q[5:0];
            group_result_q <= plan_result_q;
            group_bin_q <= plan_bin_xy_q;
            group_results_q <= plan_results_q;
        end
    end

    // Check the group for early termination
    // Inactive tiles are left out, and only status with the tag of the bank's latest start counts.
    always_ff @(posedge clk) begin
        done_q <= tile_done;
        done_tag_q <= tile_tag;
        group_done_q <= &tile_finished;
    end

    for (genvar t = 0; t < NUM_TILES; t++) begin : finished
        assign tile_finished[t] = ~active_q[t] | (done_q[t][bank_q] & (done_tag_q[t][bank_q] == tag_q[bank_q]));
    end

    // Check that no group ends early in the slot after its start
    // Done with the new tag needs the start record to pass a tile and the status to return, which takes
    // longer than one slot, so such an end means stale status (the design review's DR-1).
    always_ff @(posedge clk) begin
        if (decide_q) begin
            just_started_q <= starting;
        end
        if (rst_n && closing_early) begin
            early_end_after_start: assert (!just_started_q);
        end
    end

    // Report the state for STATUS
    // A header can still be taken in the cycle after ENABLE falls, so STOPPED also waits for ready to fall.
    assign idle = ~list_open & ~|list_held & ~bin_active_q & ~|bank_busy_q & ~|result_busy_q;

    always_ff @(posedge clk) begin
        status_q <= {result_busy_q, list_held, ~enable & idle & ~list_accepting, idle};
    end

    assign grid_phase = phase_q;
    assign read_enable = read_enable_q;
    assign read_address = read_address_q;
    assign list_release = release_q;
    assign slot_valid = slot_valid_q;
    assign slot_null = slot_null_q;
    assign slot_start = slot_start_q;
    assign slot_end = slot_end_q;
    assign slot_bank = slot_bank_q;
    assign slot_tag = slot_tag_q;
    assign quad_base = base_q;
    assign group_start = group_start_q;
    assign group_bank = group_bank_q;
    assign group_base = group_base_q;
    assign group_result = group_result_q;
    assign group_bin = group_bin_q;
    assign group_results = group_results_q;
    assign status = status_q;

endmodule
