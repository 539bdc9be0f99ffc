// Result output

module res_out (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [1:0]        result_full,
    output logic [1:0]        read_enable,
    output logic [7:0]        read_address,
    input  logic [1:0][127:0] read_data,
    output logic              result_valid,
    input  logic              result_ready,
    output logic              result_last,
    output logic [127:0]      result_data,
    output logic [1:0]        result_drained,
    output logic [15:0]       bin_count
);

    // Reads
    logic         buffer_q;
    logic [7:0]   address_q;
    logic         reads_done_q;
    logic [1:0]   pending_q;
    logic         arriving_q;
    logic         arriving_buffer_q;
    logic         arriving_last_q;

    // Output register and the queue behind it
    logic         out_valid_q;
    logic         out_last_q;
    logic [127:0] out_data_q;
    logic [1:0]   queued_q;
    logic         head_last_q;
    logic [127:0] head_data_q;
    logic         tail_last_q;
    logic [127:0] tail_data_q;

    // Bin count
    logic [1:0]   drained_q;
    logic [15:0]  count_q;
    logic [15:0]  gray_q;

    logic         sent;
    logic         sent_last;
    logic         issue;
    logic [127:0] arriving_data;
    logic         out_free;
    logic         from_queue;
    logic         out_load;
    logic         head_load;
    logic         tail_load;
    logic         queue_in;
    logic         queue_out;
    logic [1:0]   queued_next;
    logic         out_clock;
    logic         head_clock;
    logic         tail_clock;

    // Complete a beat at the port
    assign result_valid = out_valid_q & rst_n;
    assign sent = result_valid & result_ready;
    assign sent_last = sent & out_last_q;

    // Read ahead while fewer than three beats are outstanding
    // The read does not wait for result_ready, so the queue holds the beats that a stall leaves in flight.
    assign issue = result_full[buffer_q] & ~reads_done_q & (pending_q != 2'd3);
    assign read_enable[0] = issue & ~buffer_q;
    assign read_enable[1] = issue & buffer_q;
    assign read_address = address_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_q <= 1'b0;
            address_q <= 8'd0;
            reads_done_q <= 1'b0;
            pending_q <= 2'd0;
            arriving_q <= 1'b0;
        end else begin
            pending_q <= pending_q + 2'(issue) - 2'(sent);
            arriving_q <= issue;
            if (issue) begin
                address_q <= address_q + 8'd1;
            end
            if (sent_last) begin
                buffer_q <= ~buffer_q;
                reads_done_q <= 1'b0;
            end else if (issue && address_q == 8'd255) begin
                reads_done_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        arriving_buffer_q <= buffer_q;
        arriving_last_q <= address_q == 8'd255;
    end

    // Move beats toward the port
    // Read data is valid only in the cycle after the read, so an arriving beat that finds the output
    // register taken enters the queue.
    assign arriving_data = read_data[arriving_buffer_q];
    assign out_free = ~out_valid_q | sent;
    assign from_queue = queued_q != 2'd0;
    assign out_load = out_free & (from_queue | arriving_q);
    assign head_load = out_free ? queued_q != 2'd0 : queued_q == 2'd0 & arriving_q;
    assign tail_load = arriving_q & (out_free ? queued_q == 2'd2 : queued_q == 2'd1);
    assign queue_in = arriving_q & (~out_free | from_queue);
    assign queue_out = out_free & from_queue;
    assign queued_next = queued_q + {1'b0, queue_in} - {1'b0, queue_out};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_last_q <= 1'b0;
            queued_q <= 2'd0;
        end else begin
            queued_q <= queued_next;
            if (out_free) begin
                out_valid_q <= from_queue | arriving_q;
            end
            if (out_load) begin
                out_last_q <= from_queue ? head_last_q : arriving_last_q;
            end
        end
    end

    clock_gate u_out_gate (
        .clk      (clk),
        .enable   (out_load),
        .scan_en  (scan_en),
        .gated_clk(out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_data_q <= from_queue ? head_data_q : arriving_data;
    end

    clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_load),
        .scan_en  (scan_en),
        .gated_clk(head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_data_q <= (queued_q == 2'd2) ? tail_data_q : arriving_data;
        head_last_q <= (queued_q == 2'd2) ? tail_last_q : arriving_last_q;
    end

    clock_gate u_tail_gate (
        .clk      (clk),
        .enable   (tail_load),
        .scan_en  (scan_en),
        .gated_clk(tail_clock)
    );

    always_ff @(posedge tail_clock) begin
        tail_data_q <= arriving_data;
        tail_last_q <= arriving_last_q;
    end

    // Free the buffer after its last beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drained_q <= 2'b00;
        end else begin
            drained_q[0] <= sent_last & ~buffer_q;
            drained_q[1] <= sent_last & buffer_q;
        end
    end

    // Count bins sent
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 16'd0;
        end else if (|drained_q) begin
            count_q <= count_q + 16'd1;
        end
    end

    // Present the count in Gray code for the APB side
    always_ff @(posedge clk) begin
        gray_q <= count_q ^ (count_q >> 1);
    end

    assign result_last = out_last_q;
    assign result_data = out_data_q;
    assign result_drained = drained_q;
    assign bin_count = gray_q;

endmodule
