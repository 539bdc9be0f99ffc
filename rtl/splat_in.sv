// Splat input

module splat_in (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            splat_in_valid,
    output logic            splat_in_ready,
    input  logic            splat_in_first,
    input  logic            splat_in_last,
    input  logic [255:0]    splat_in_data,
    input  logic            enable,
    input  logic [1:0]      list_release,
    output logic [1:0]      write_enable,
    output logic [7:0]      write_address,
    output logic [255:0]    write_data,
    output logic            list_open,
    output logic            list_accepting,
    output logic [1:0]      list_held,
    output logic [1:0]      list_full,
    output logic [1:0][8:0] list_length,
    output logic [1:0][15:0] list_bin,
    output logic            overflow_toggle
);

    logic       ready_q;
    logic       open_q;
    logic       buffer_q;
    logic [8:0] count_q;
    logic       overflowed_q;
    logic [1:0] held_q;
    logic [1:0] full_q;
    logic [1:0] write_enable_q;
    logic [7:0] write_address_q;
    logic       finish_q;
    logic       finish_buffer_q;

    logic       take;
    logic       header_take;
    logic       record_take;
    logic       close;
    logic       store;
    logic       drop;
    logic       open_next;
    logic       buffer_next;
    logic [1:0] held_next;
    logic       ready_next;
    logic       data_clock;

    // Classify the beat taken at this edge
    assign splat_in_ready = ready_q & rst_n;
    assign take = splat_in_valid & splat_in_ready;
    assign header_take = take & ~open_q & splat_in_first;
    assign record_take = take & open_q;
    assign close = (header_take | record_take) & splat_in_last;
    assign store = record_take & ~count_q[8];
    assign drop = record_take & count_q[8];

    // Look ahead to the next cycle's ready
    assign open_next = open_q ? ~(record_take & splat_in_last) : (header_take & ~splat_in_last);
    assign buffer_next = buffer_q ^ close;
    assign held_next[0] = (held_q[0] | (header_take & ~buffer_q)) & ~list_release[0];
    assign held_next[1] = (held_q[1] | (header_take & buffer_q)) & ~list_release[1];
    assign ready_next = open_next | (~held_next[buffer_next] & enable);

    // Track the open list
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            open_q <= 1'b0;
            buffer_q <= 1'b0;
            count_q <= 9'd0;
            overflowed_q <= 1'b0;
            held_q <= 2'b00;
            finish_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
            open_q <= open_next;
            buffer_q <= buffer_next;
            held_q <= held_next;
            finish_q <= close;
            if (header_take) begin
                count_q <= 9'd0;
                overflowed_q <= 1'b0;
            end else if (store) begin
                count_q <= count_q + 9'd1;
            end else if (drop) begin
                overflowed_q <= 1'b1;
            end
        end
    end

    // Mark a list complete once its last record is written
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full_q <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (list_release[b]) begin
                    full_q[b] <= 1'b0;
                end else if (finish_q && finish_buffer_q == b[0]) begin
                    full_q[b] <= 1'b1;
                end
            end
        end
    end

    // Keep each list's length and bin position
    always_ff @(posedge clk) begin
        finish_buffer_q <= buffer_q;
        for (int b = 0; b < 2; b++) begin
            if (finish_q && finish_buffer_q == b[0]) begin
                list_length[b] <= count_q;
            end
            if (header_take && buffer_q == b[0]) begin
                list_bin[b] <= splat_in_data[15:0];
            end
        end
    end

    // Flip the overflow toggle once per overflowed list
    // The toggle is not reset, so a core reset never shows the APB side a false edge.
    always_ff @(posedge clk) begin
        if (drop && !overflowed_q) begin
            overflow_toggle <= ~overflow_toggle;
        end
    end

    // Write a stored record in the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable_q <= 2'b00;
        end else begin
            write_enable_q[0] <= store & ~buffer_q;
            write_enable_q[1] <= store & buffer_q;
        end
    end

    always_ff @(posedge clk) begin
        write_address_q <= count_q[7:0];
    end

    clock_gate u_data_gate (
        .clk      (clk),
        .enable   (take),
        .scan_en  (scan_en),
        .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
        write_data <= splat_in_data;
    end

    assign write_enable = write_enable_q;
    assign write_address = write_address_q;
    assign list_open = open_q;
    assign list_accepting = ready_q;
    assign list_held = held_q;
    assign list_full = full_q;

endmodule
