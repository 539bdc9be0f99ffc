// Tile contribution gating checks

module tile_gating_check (
    input  logic        core_clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        issue_valid,
    input  logic        stage_valid [2:19],
    input  logic        stage_live [2:19],
    input  logic        stage_start [2:19],
    input  logic        stage_bank [2:19],
    input  logic [1:0]  stage_slot [2:19],
    input  logic        in_disk,
    input  logic        visible,
    input  logic [18:12] data_open,
    input  logic        current_open,
    input  logic        product_open,
    input  logic        weight_open,
    input  logic        sum_product_open,
    input  logic [15:0] current,
    input  logic        current_stopped,
    input  logic [15:0] held,
    input  logic        held_stopped,
    input  logic [15:0] updated,
    input  logic        updated_stopped,
    input  logic        composite,
    input  logic [15:0] previous,
    input  logic [7:0]  pixel_write,
    input  logic [15:0] transmittance [8],
    input  logic [7:0]  stopped,
    input  logic [7:0]  sum_write,
    input  logic [2:0]  sum_select,
    input  logic [23:0] product_color [3],
    input  logic [23:0] product_normal [3],
    input  logic [31:0] product_depth,
    input  logic [23:0] next_color [3],
    input  logic [23:0] next_normal [3],
    input  logic [31:0] next_depth,
    input  logic [23:0] color_sum [8][3],
    input  logic [23:0] normal_sum [8][3],
    input  logic [31:0] depth_sum [8]
);

    localparam int LAST = 19;
    localparam int PRODUCT = 0;
    localparam int WEIGHT = 1;
    localparam int SUM_PRODUCT = 2;
    localparam int MESSAGES = 5;

    // Assertions by number
    localparam int CHECKS = 9;
    localparam int SHADOW_ALIGNED = 0;
    localparam int START_READS = 1;
    localparam int START_CARRIES = 2;
    localparam int START_WRITES_T = 3;
    localparam int START_PIXEL_T = 4;
    localparam int START_CLEARS_SUMS = 5;
    localparam int START_PIXEL_SUMS = 6;
    localparam int T_OWN_PRODUCTS = 7;
    localparam int SUM_OWN_PRODUCTS = 8;
    localparam int GATE_TESTS = 9;
    string check_names [CHECKS + 1] = '{
        "shadow_matches_valid", "start_reads_full_transmittance", "start_carries_full_transmittance",
        "start_writes_pixel_transmittance", "start_pixel_holds_transmittance", "start_clears_pixel_sums",
        "start_pixel_holds_sums", "t_update_uses_own_products",
        "sum_adds_own_products", "gate_opens_only_on_tests"};

    // Shadow pipeline: pair number at each stage, 0 for no pair
    // Pairs are numbered from 1 in issue order; numbers keep rising across resets, so a register
    // loaded before a reset never matches a pair issued after it.
    int unsigned next_pair;
    int unsigned pair_at [2:LAST];

    // Pair that last loaded each gated group, and whether the values it read were that pair's own
    int unsigned data_owner [12:18];
    bit data_own [12:18];
    int unsigned unit_owner [3];
    bit unit_own [3];
    bit t_own_at_17;
    int unsigned current_owner;

    // Writes of start pairs, judged one edge later
    bit t_due;
    int t_pixel;
    logic [15:0] t_value;
    bit sums_due;
    int sums_pixel;
    logic [23:0] sums_color [3];
    logic [23:0] sums_normal [3];
    logic [31:0] sums_depth;

    // Counts
    longint starts_seen;
    longint dead_starts;
    longint t_updates;
    longint composites;
    longint accumulations;
    longint gated_loads;
    longint held_groups;
    longint failures [CHECKS + 1];
    string where;

    initial begin
        where = $sformatf("%m");
        next_pair = 1;
        for (int t = 2; t <= LAST; t++) pair_at[t] = 0;
        for (int t = 12; t <= 18; t++) begin
            data_owner[t] = 0;
            data_own[t] = 1'b0;
        end
        for (int i = 0; i < 3; i++) begin
            unit_owner[i] = 0;
            unit_own[i] = 1'b0;
        end
        current_owner = 0;
        for (int i = 0; i <= CHECKS; i++) failures[i] = 0;
    end

    // Report a failed assertion, in full for the first few of each kind
    function automatic void report(input int check, input string detail);
        failures[check]++;
        if (failures[check] <= MESSAGES) begin
            $error("gating check %s: %s failed at %0t: %s", where, check_names[check], $time, detail);
        end
    endfunction

    function automatic int pixel_at(input int t);
        return {stage_bank[t], stage_slot[t]};
    endfunction

    // Every check reads the values of the cycle that this edge ends.
    always @(posedge core_clk) begin
        int pixel;
        bit own;

        // Align the shadow with the valid bits
        for (int t = 2; t <= LAST; t++) begin
            shadow_matches_valid: assert ((pair_at[t] != 0) == stage_valid[t])
                else report(SHADOW_ALIGNED, $sformatf("stage %0d valid %0b, shadow pair %0d", t,
                    stage_valid[t], pair_at[t]));
        end

        // Check what a start pair reads at cycle 15
        if (stage_valid[15] && stage_start[15]) begin
            starts_seen++;
            start_reads_full_transmittance: assert (current == 16'd65535 && !current_stopped)
                else report(START_READS, $sformatf("pair %0d pixel %0d read T %0d stopped %0b", pair_at[15],
                    pixel_at(15), current, current_stopped));
        end

        // Check what it carries at cycle 16
        if (stage_valid[16] && stage_start[16]) begin
            start_carries_full_transmittance: assert (held == 16'd65535 && !held_stopped)
                else report(START_CARRIES, $sformatf("pair %0d pixel %0d carries T %0d stopped %0b", pair_at[16],
                    pixel_at(16), held, held_stopped));
        end

        // Check the pixel's write at cycle 17
        // A start pair writes T = 65535 unless it composites, and never a stop, since one pair at the
        // alpha clamp leaves T at 656.
        t_due <= 1'b0;
        if (stage_valid[17]) begin
            pixel = pixel_at(17);
            if (composite) composites++;
            if (stage_start[17]) begin
                start_writes_pixel_transmittance: assert (pixel_write[pixel] && !updated_stopped
                        && previous == 16'd65535 && (composite || updated == 16'd65535))
                    else report(START_WRITES_T, $sformatf("pair %0d pixel %0d write %0b T %0d stopped %0b from %0d, composite %0b",
                        pair_at[17], pixel, pixel_write[pixel], updated, updated_stopped, previous, composite));
                t_due <= 1'b1;
                t_pixel <= pixel;
                t_value <= updated;
            end
        end

        // Check the pixel's T and stop flag after the start's write
        if (t_due) begin
            start_pixel_holds_transmittance: assert (transmittance[t_pixel] == t_value && !stopped[t_pixel])
                else report(START_PIXEL_T, $sformatf("pixel %0d holds T %0d stopped %0b, written %0d", t_pixel,
                    transmittance[t_pixel], stopped[t_pixel], t_value));
        end

        // Check the sums written at cycle 19
        sums_due <= 1'b0;
        if (stage_valid[19]) begin
            pixel = pixel_at(19);
            if (stage_start[19]) begin
                own = sum_write[pixel] && next_depth == (stage_live[19] ? product_depth : 32'd0);
                for (int i = 0; i < 3; i++) begin
                    own &= next_color[i] == (stage_live[19] ? product_color[i] : 24'd0);
                    own &= next_normal[i] == (stage_live[19] ? product_normal[i] : 24'd0);
                end
                start_clears_pixel_sums: assert (own)
                    else report(START_CLEARS_SUMS, $sformatf("pair %0d pixel %0d write %0b live %0b depth sum %0d",
                        pair_at[19], pixel, sum_write[pixel], stage_live[19], next_depth));
                if (!stage_live[19]) dead_starts++;
                sums_due <= 1'b1;
                sums_pixel <= pixel;
                sums_color <= next_color;
                sums_normal <= next_normal;
                sums_depth <= next_depth;
            end
        end

        // Check the pixel's sums after the start's write
        if (sums_due) begin
            start_pixel_holds_sums: assert (color_sum[sums_pixel] == sums_color
                    && normal_sum[sums_pixel] == sums_normal && depth_sum[sums_pixel] == sums_depth)
                else report(START_PIXEL_SUMS, $sformatf("pixel %0d depth sum %0d, written %0d", sums_pixel,
                    depth_sum[sums_pixel], sums_depth));
        end

        // Check that a T update takes its own T products (cycle 16)
        // A live pair of a running pixel takes T and its stop from the products.
        if (stage_valid[16] && stage_live[16] && !held_stopped) begin
            t_updates++;
            t_update_uses_own_products: assert (unit_owner[PRODUCT] == pair_at[16] && unit_own[PRODUCT])
                else report(T_OWN_PRODUCTS, $sformatf("pair %0d takes T products loaded by pair %0d (own inputs %0b)",
                    pair_at[16], unit_owner[PRODUCT], unit_own[PRODUCT]));
        end
        t_own_at_17 <= !(stage_live[16] && !held_stopped)
            || (unit_owner[PRODUCT] == pair_at[16] && unit_own[PRODUCT]);

        // Check that an accumulation adds its own weight products to its own pixel's sums (cycle 19)
        if (stage_valid[19] && stage_live[19]) begin
            accumulations++;
            sum_adds_own_products: assert (unit_owner[SUM_PRODUCT] == pair_at[19] && unit_own[SUM_PRODUCT]
                    && (stage_start[19] || sum_select == pixel_at(19)))
                else report(SUM_OWN_PRODUCTS, $sformatf("pair %0d pixel %0d adds weight products loaded by pair %0d (own inputs %0b) to the sums of pixel %0d",
                    pair_at[19], pixel_at(19), unit_owner[SUM_PRODUCT], unit_own[SUM_PRODUCT], sum_select));
        end

        // Check that each gate opens only under its tests
        // An open gate for a pair that contributes nothing loads registers that nothing reads; it
        // costs power only. A register left closed where a later stage needs it is caught above.
        gate_opens_only_on_tests: assert (scan_en
                || ((!data_open[12] || (stage_live[11] && in_disk))
                && (!data_open[13] || stage_live[12])
                && (!data_open[14] || stage_live[13])
                && (!data_open[15] || stage_live[14])
                && (!data_open[16] || (stage_live[15] && visible))
                && (!data_open[17] || stage_live[16])
                && (!data_open[18] || stage_live[17])
                && (!current_open || stage_start[14] || stage_live[14])
                && (!product_open || (stage_live[15] && visible && !current_stopped))
                && (!weight_open || composite)
                && (!sum_product_open || stage_live[18])))
            else report(GATE_TESTS, $sformatf("data gates %b, T %0b, T products %0b, weight %0b, weight products %0b",
                data_open, current_open, product_open, weight_open, sum_product_open));

        // Follow each gated group's loads
        // Group t first holds its pair's value in cycle t, so it loads from the pair at stage t - 1.
        if (data_open[12] || scan_en) begin
            data_owner[12] <= pair_at[11];
            data_own[12] <= 1'b1;
        end
        for (int t = 13; t <= 18; t++) begin
            if (data_open[t] || scan_en) begin
                data_owner[t] <= pair_at[t - 1];
                data_own[t] <= data_owner[t - 1] == pair_at[t - 1] && data_own[t - 1];
            end
        end
        if (current_open || scan_en) begin
            current_owner <= pair_at[14];
        end
        if (product_open || scan_en) begin
            unit_owner[PRODUCT] <= pair_at[15];
            unit_own[PRODUCT] <= data_owner[15] == pair_at[15] && data_own[15] && current_owner == pair_at[15];
        end
        if (weight_open || scan_en) begin
            unit_owner[WEIGHT] <= pair_at[17];
            unit_own[WEIGHT] <= t_own_at_17;
        end
        if (sum_product_open || scan_en) begin
            unit_owner[SUM_PRODUCT] <= pair_at[18];
            unit_own[SUM_PRODUCT] <= unit_owner[WEIGHT] == pair_at[18] && unit_own[WEIGHT]
                && data_owner[18] == pair_at[18] && data_own[18];
        end

        // Count loads and holds of valid pairs
        for (int t = 12; t <= 18; t++) begin
            if (stage_valid[t - 1]) begin
                if (data_open[t]) gated_loads++;
                else held_groups++;
            end
        end

        // Move the shadow pipeline
        if (!reset_n) begin
            for (int t = 2; t <= LAST; t++) pair_at[t] <= 0;
        end else begin
            pair_at[2] <= issue_valid ? next_pair : 0;
            for (int t = 3; t <= LAST; t++) pair_at[t] <= pair_at[t - 1];
        end
        if (issue_valid) next_pair <= next_pair + 1;
    end

    // Print the counts, and fail a run that checked nothing
    final begin
        longint failed;
        string by_check;

        failed = 0;
        by_check = "";
        for (int i = 0; i <= CHECKS; i++) begin
            failed += failures[i];
            if (failures[i] != 0) by_check = {by_check, $sformatf(" %s %0d", check_names[i], failures[i])};
        end
        $display("gating check %s: starts %0d (dead %0d), T updates %0d, composites %0d, accumulations %0d, gated loads %0d, held groups %0d, failures %0d%s", where,
            starts_seen, dead_starts, t_updates, composites, accumulations, gated_loads, held_groups, failed, by_check);
        if (failed != 0) begin
            $display("GATING CHECK FAIL %s: %0d failed assertions", where, failed);
        end else if (starts_seen == 0 || dead_starts == 0 || t_updates == 0 || accumulations == 0 || held_groups == 0) begin
            $display("GATING CHECK FAIL %s: a count is zero, so the run checked nothing of that kind", where);
        end else begin
            $display("GATING CHECK PASS %s", where);
        end
    end

endmodule

// Bind the checks into every tile
bind rast_tile tile_gating_check u_gating_check (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .stage_valid     (stage_valid),
    .stage_live      (stage_live),
    .stage_start     (stage_start),
    .stage_bank      (stage_bank),
    .stage_slot      (stage_slot),
    .in_disk         (in_disk),
    .visible         (visible),
    .data_open       ({g_data_gate[18].u_gate.enable, g_data_gate[17].u_gate.enable, g_data_gate[16].u_gate.enable,
                       g_data_gate[15].u_gate.enable, g_data_gate[14].u_gate.enable, g_data_gate[13].u_gate.enable,
                       g_data_gate[12].u_gate.enable}),
    .current_open    (u_transmit.u_current_gate.enable),
    .product_open    (u_transmit.u_product_gate.enable),
    .weight_open     (u_transmit.u_weight_gate.enable),
    .sum_product_open(u_composite.u_product_gate.enable),
    .current         (u_transmit.current),
    .current_stopped (u_transmit.current_stopped),
    .held            (u_transmit.held),
    .held_stopped    (u_transmit.held_stopped),
    .updated         (u_transmit.updated),
    .updated_stopped (u_transmit.updated_stopped),
    .composite       (u_transmit.composite),
    .previous        (u_transmit.previous),
    .pixel_write     (u_transmit.write_enable),
    .transmittance   (u_transmit.transmittance),
    .stopped         (stopped),
    .sum_write       (u_composite.write_enable),
    .sum_select      (u_composite.sum_pixel),
    .product_color   (u_composite.product_color),
    .product_normal  (u_composite.product_normal),
    .product_depth   (u_composite.product_depth),
    .next_color      (u_composite.next_color),
    .next_normal     (u_composite.next_normal),
    .next_depth      (u_composite.next_depth),
    .color_sum       (u_composite.color_sum),
    .normal_sum      (u_composite.normal_sum),
    .depth_sum       (u_composite.depth_sum)
);
