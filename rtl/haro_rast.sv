// Haro-RAST top level

module haro_rast #(
    parameter int NUM_TILES = 8
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         apb_clk,
    input  logic         apb_rst_n,
    input  logic         splat_in_valid,
    output logic         splat_in_ready,
    input  logic         splat_in_first,
    input  logic         splat_in_last,
    input  logic [255:0] splat_in_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic         result_last,
    output logic [127:0] result_data,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    // Tile t sits in column t / 2 and row t mod 2 of the array, so tiles 0 to 3 fill columns 0 and 1 and
    // take the first broadcast stage, and the others take the stage in the channel before column 2.
    localparam int NEAR_TILES = 4;
    localparam int FAR_TILES = NUM_TILES - NEAR_TILES;

    // Core reset copies
    localparam int RESET_SPLAT = 0;
    localparam int RESET_FEED = 1;
    localparam int RESET_COLLECT = 2;
    localparam int RESET_OUTPUT = 3;
    localparam int RESET_CROSSING = 4;
    localparam int RESET_TILE = 5;
    localparam int CORE_RESETS = RESET_TILE + NUM_TILES;

    // Resets and the enable crossing
    logic                   core_reset_n;
    logic [CORE_RESETS-1:0] core_region_reset_n;
    logic                   apb_reset_n;
    logic                   apb_region_reset_n;
    logic                   enable_apb;
    logic                   enable_core;

    // Splat input and list buffers
    logic                   list_open;
    logic                   list_accepting;
    logic [1:0]             list_held;
    logic [1:0]             list_full;
    logic [1:0][8:0]        list_length;
    logic [1:0][15:0]       list_bin;
    logic [1:0]             list_release;
    logic                   overflow_toggle;
    logic [1:0]             list_write_enable;
    logic [7:0]             list_write_address;
    logic [255:0]           list_write_data;
    logic [1:0]             list_read_enable;
    logic [7:0]             list_read_address;
    logic [1:0][255:0]      list_read_data;

    // Scheduler to feeder and collector
    logic [1:0]             grid_phase;
    logic                   slot_valid;
    logic                   slot_null;
    logic                   slot_start;
    logic                   slot_end;
    logic                   slot_bank;
    logic                   slot_tag;
    logic [6:0]             quad_base;
    logic                   group_start;
    logic                   group_bank;
    logic [5:0]             group_base;
    logic                   group_result;
    logic [15:0]            group_bin;
    logic [5:0]             group_results;
    logic [1:0]             bank_free;
    logic [5:0]             core_status;

    // First broadcast stage
    logic                   near_valid;
    logic [1:0]             near_beat;
    logic [63:0]            near_data;
    logic                   near_start;
    logic                   near_end;
    logic                   near_null;
    logic                   near_bank;
    logic                   near_tag;
    logic [NUM_TILES-1:0][5:0] near_quad;
    logic [NUM_TILES-1:0]   near_active;

    // Channel broadcast stage
    logic                   far_valid;
    logic [1:0]             far_beat;
    logic [63:0]            far_data;
    logic                   far_start;
    logic                   far_end;
    logic                   far_null;
    logic                   far_bank;
    logic                   far_tag;
    logic [FAR_TILES-1:0][5:0] far_quad;
    logic [FAR_TILES-1:0]   far_active;
    logic [FAR_TILES-1:0][1:0] far_done_in;
    logic [FAR_TILES-1:0][1:0] far_tag_in;
    logic [FAR_TILES-1:0][1:0] far_done;
    logic [FAR_TILES-1:0][1:0] far_tag_out;

    // Tile ports
    logic [NUM_TILES-1:0][1:0]  tile_done;
    logic [NUM_TILES-1:0][1:0]  tile_tag;
    logic [NUM_TILES-1:0][1:0]  status_done;
    logic [NUM_TILES-1:0][1:0]  status_tag;
    logic [NUM_TILES-1:0]       res_valid;
    logic [NUM_TILES-1:0]       res_ready;
    logic [NUM_TILES-1:0]       res_bank;
    logic [NUM_TILES-1:0][1:0]  res_slot;
    logic [NUM_TILES-1:0][91:0] res_data;
    logic [NUM_TILES-1:0][3:0]  tile_scan_in;
    logic [NUM_TILES-1:0][3:0]  tile_scan_out;

    // Result buffers
    logic [1:0]             result_full;
    logic [1:0]             result_drained;
    logic [1:0]             result_read_enable;
    logic [7:0]             result_read_address;
    logic [1:0][127:0]      result_read_data;
    logic [15:0]            bin_count;

    // Synchronize and distribute the core reset
    reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .reset_pin_n(core_rst_n),
        .reset_n    (core_reset_n)
    );

    reset_pipe #(
        .COPIES(CORE_RESETS)
    ) u_core_reset_pipe (
        .clk        (core_clk),
        .reset_n_in (core_reset_n),
        .reset_n_out(core_region_reset_n)
    );

    // Synchronize and distribute the APB reset
    reset_sync u_apb_reset_sync (
        .clk        (apb_clk),
        .reset_pin_n(apb_rst_n),
        .reset_n    (apb_reset_n)
    );

    reset_pipe #(
        .COPIES(1)
    ) u_apb_reset_pipe (
        .clk        (apb_clk),
        .reset_n_in (apb_reset_n),
        .reset_n_out(apb_region_reset_n)
    );

    // Bring ENABLE into the core
    sync_2ff u_enable_sync (
        .clk(core_clk),
        .d  (enable_apb),
        .q  (enable_core)
    );

    // Take lists
    splat_in u_splat_in (
        .clk            (core_clk),
        .rst_n          (core_region_reset_n[RESET_SPLAT]),
        .scan_en        (scan_en),
        .splat_in_valid (splat_in_valid),
        .splat_in_ready (splat_in_ready),
        .splat_in_first (splat_in_first),
        .splat_in_last  (splat_in_last),
        .splat_in_data  (splat_in_data),
        .enable         (enable_core),
        .list_release   (list_release),
        .write_enable   (list_write_enable),
        .write_address  (list_write_address),
        .write_data     (list_write_data),
        .list_open      (list_open),
        .list_accepting (list_accepting),
        .list_held      (list_held),
        .list_full      (list_full),
        .list_length    (list_length),
        .list_bin       (list_bin),
        .overflow_toggle(overflow_toggle)
    );

    list_buf u_list_buf (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .write_enable (list_write_enable),
        .write_address(list_write_address),
        .write_data   (list_write_data),
        .read_enable  (list_read_enable),
        .read_address (list_read_address),
        .read_data    (list_read_data)
    );

    // Schedule bins and groups
    bin_sched #(
        .NUM_TILES(NUM_TILES)
    ) u_bin_sched (
        .clk           (core_clk),
        .rst_n         (core_region_reset_n[RESET_FEED]),
        .list_full     (list_full),
        .list_held     (list_held),
        .list_open     (list_open),
        .list_accepting(list_accepting),
        .list_length   (list_length),
        .list_bin      (list_bin),
        .list_release  (list_release),
        .read_enable   (list_read_enable),
        .read_address  (list_read_address),
        .grid_phase    (grid_phase),
        .slot_valid    (slot_valid),
        .slot_null     (slot_null),
        .slot_start    (slot_start),
        .slot_end      (slot_end),
        .slot_bank     (slot_bank),
        .slot_tag      (slot_tag),
        .quad_base     (quad_base),
        .tile_done     (status_done),
        .tile_tag      (status_tag),
        .group_start   (group_start),
        .group_bank    (group_bank),
        .group_base    (group_base),
        .group_result  (group_result),
        .group_bin     (group_bin),
        .group_results (group_results),
        .bank_free     (bank_free),
        .result_drained(result_drained),
        .enable        (enable_core),
        .status        (core_status)
    );

    // Broadcast records
    rec_feed #(
        .NUM_TILES(NUM_TILES)
    ) u_rec_feed (
        .clk        (core_clk),
        .rst_n      (core_region_reset_n[RESET_FEED]),
        .scan_en    (scan_en),
        .grid_phase (grid_phase),
        .slot_valid (slot_valid),
        .slot_null  (slot_null),
        .slot_start (slot_start),
        .slot_end   (slot_end),
        .slot_bank  (slot_bank),
        .slot_tag   (slot_tag),
        .quad_base  (quad_base),
        .read_enable(list_read_enable),
        .read_data  (list_read_data),
        .rec_valid  (near_valid),
        .rec_beat   (near_beat),
        .rec_data   (near_data),
        .rec_start  (near_start),
        .rec_end    (near_end),
        .rec_null   (near_null),
        .rec_bank   (near_bank),
        .rec_tag    (near_tag),
        .pix_quad   (near_quad),
        .pix_active (near_active)
    );

    channel_stage #(
        .TILES(FAR_TILES)
    ) u_channel_stage (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .rec_valid_in  (near_valid),
        .rec_beat_in   (near_beat),
        .rec_data_in   (near_data),
        .rec_start_in  (near_start),
        .rec_end_in    (near_end),
        .rec_null_in   (near_null),
        .rec_bank_in   (near_bank),
        .rec_tag_in    (near_tag),
        .pix_quad_in   (near_quad[NUM_TILES-1:NEAR_TILES]),
        .pix_active_in (near_active[NUM_TILES-1:NEAR_TILES]),
        .rec_valid_out (far_valid),
        .rec_beat_out  (far_beat),
        .rec_data_out  (far_data),
        .rec_start_out (far_start),
        .rec_end_out   (far_end),
        .rec_null_out  (far_null),
        .rec_bank_out  (far_bank),
        .rec_tag_out   (far_tag),
        .pix_quad_out  (far_quad),
        .pix_active_out(far_active),
        .grp_done_in   (far_done_in),
        .grp_tag_in    (far_tag_in),
        .grp_done_out  (far_done),
        .grp_tag_out   (far_tag_out)
    );

    // Place the tiles
    for (genvar t = 0; t < NUM_TILES; t++) begin : tile
        logic       rec_valid;
        logic [1:0] rec_beat;
        logic [63:0] rec_data;
        logic       rec_start;
        logic       rec_end;
        logic       rec_null;
        logic       rec_bank;
        logic       rec_tag;
        logic [5:0] pix_quad;
        logic       pix_active;

        if (t < NEAR_TILES) begin : near
            assign rec_valid = near_valid;
            assign rec_beat = near_beat;
            assign rec_data = near_data;
            assign rec_start = near_start;
            assign rec_end = near_end;
            assign rec_null = near_null;
            assign rec_bank = near_bank;
            assign rec_tag = near_tag;
            assign pix_quad = near_quad[t];
            assign pix_active = near_active[t];
            assign status_done[t] = tile_done[t];
            assign status_tag[t] = tile_tag[t];
        end else begin : far
            assign rec_valid = far_valid;
            assign rec_beat = far_beat;
            assign rec_data = far_data;
            assign rec_start = far_start;
            assign rec_end = far_end;
            assign rec_null = far_null;
            assign rec_bank = far_bank;
            assign rec_tag = far_tag;
            assign pix_quad = far_quad[t - NEAR_TILES];
            assign pix_active = far_active[t - NEAR_TILES];
            assign far_done_in[t - NEAR_TILES] = tile_done[t];
            assign far_tag_in[t - NEAR_TILES] = tile_tag[t];
            assign status_done[t] = far_done[t - NEAR_TILES];
            assign status_tag[t] = far_tag_out[t - NEAR_TILES];
        end

        // Thread top chains 2t and 2t+1 through tile chains 0, 1 and 2, 3
        assign tile_scan_in[t][0] = scan_in[2 * t];
        assign tile_scan_in[t][1] = tile_scan_out[t][0];
        assign tile_scan_in[t][2] = scan_in[2 * t + 1];
        assign tile_scan_in[t][3] = tile_scan_out[t][2];
        assign scan_out[2 * t] = tile_scan_out[t][1];
        assign scan_out[2 * t + 1] = tile_scan_out[t][3];

        rast_tile u_tile (
            .core_clk  (core_clk),
            .rst_n     (core_region_reset_n[RESET_TILE + t]),
            .rec_valid (rec_valid),
            .rec_beat  (rec_beat),
            .rec_data  (rec_data),
            .rec_start (rec_start),
            .rec_end   (rec_end),
            .rec_null  (rec_null),
            .rec_bank  (rec_bank),
            .rec_tag   (rec_tag),
            .pix_quad  (pix_quad),
            .pix_active(pix_active),
            .grp_done  (tile_done[t]),
            .grp_tag   (tile_tag[t]),
            .res_valid (res_valid[t]),
            .res_ready (res_ready[t]),
            .res_bank  (res_bank[t]),
            .res_slot  (res_slot[t]),
            .res_data  (res_data[t]),
            .scan_en   (scan_en),
            .scan_in   (tile_scan_in[t]),
            .scan_out  (tile_scan_out[t])
        );
    end

    // Pass the chains that have no tile, and the APB chain, straight through
    // The layout flow stitches the top's own flops into these chains.
    for (genvar c = 2 * NUM_TILES; c < 17; c++) begin : chain
        assign scan_out[c] = scan_in[c];
    end

    // Collect and send results
    res_collect #(
        .NUM_TILES(NUM_TILES)
    ) u_res_collect (
        .clk           (core_clk),
        .rst_n         (core_region_reset_n[RESET_COLLECT]),
        .scan_en       (scan_en),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_bank      (res_bank),
        .res_slot      (res_slot),
        .res_data      (res_data),
        .group_start   (group_start),
        .group_bank    (group_bank),
        .group_base    (group_base),
        .group_result  (group_result),
        .group_bin     (group_bin),
        .group_results (group_results),
        .bank_free     (bank_free),
        .result_full   (result_full),
        .result_drained(result_drained),
        .read_enable   (result_read_enable),
        .read_address  (result_read_address),
        .read_data     (result_read_data)
    );

    res_out u_res_out (
        .clk           (core_clk),
        .rst_n         (core_region_reset_n[RESET_OUTPUT]),
        .scan_en       (scan_en),
        .result_full   (result_full),
        .read_enable   (result_read_enable),
        .read_address  (result_read_address),
        .read_data     (result_read_data),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_last   (result_last),
        .result_data   (result_data),
        .result_drained(result_drained),
        .bin_count     (bin_count)
    );

    // Serve the registers
    apb_regs #(
        .NUM_TILES(NUM_TILES)
    ) u_apb_regs (
        .apb_clk             (apb_clk),
        .rst_n               (apb_region_reset_n),
        .scan_en             (scan_en),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .core_reset_n        (core_region_reset_n[RESET_CROSSING]),
        .core_status         (core_status),
        .core_bin_count      (bin_count),
        .core_overflow_toggle(overflow_toggle),
        .enable              (enable_apb)
    );

endmodule
