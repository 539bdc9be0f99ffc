// Result queue and output

module tile_result (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic        push_bank,
    input  logic [71:0] color,
    input  logic [71:0] normal,
    input  logic [31:0] depth,
    input  logic [15:0] transmittance,
    input  logic        res_ready,
    output logic        read_bank,
    output logic [1:0]  read_slot,
    output logic        res_valid,
    output logic        res_bank,
    output logic [1:0]  res_slot,
    output logic [91:0] res_data
);

    logic [1:0]  queue_valid;
    logic [1:0]  queue_bank;
    logic        take;
    logic        advance;
    logic        pop;
    logic [1:0]  next_valid;
    logic [1:0]  next_bank;
    logic [91:0] rounded;
    logic        data_clock;

    // Round half to even
    function automatic logic [9:0] round_component(input logic [23:0] value);
        logic increment;
        increment = value[13] && (value[12:0] != 13'd0 || value[14]);
        return value[23:14] + 10'(increment);
    endfunction

    function automatic logic [15:0] round_depth(input logic [31:0] value);
        logic increment;
        increment = value[15] && (value[14:0] != 15'd0 || value[16]);
        return value[31:16] + 16'(increment);
    endfunction

    // Offer the head of the queue, one slot per beat
    assign take = !res_valid || res_ready;
    assign advance = take && queue_valid[0];
    assign pop = advance && read_slot == 2'd3;
    assign read_bank = queue_bank[0];

    // Queue the banks in the order their groups ended
    always_comb begin
        next_valid = queue_valid;
        next_bank = queue_bank;
        if (pop) begin
            next_valid = {1'b0, queue_valid[1]};
            next_bank = {queue_bank[1], queue_bank[1]};
        end
        if (push) begin
            if (!next_valid[0]) begin
                next_valid[0] = 1'b1;
                next_bank[0] = push_bank;
            end else begin
                next_valid[1] = 1'b1;
                next_bank[1] = push_bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_valid <= 2'b00;
            queue_bank <= 2'b00;
            read_slot <= 2'd0;
        end else begin
            queue_valid <= next_valid;
            queue_bank <= next_bank;
            if (advance) begin
                read_slot <= read_slot + 2'd1;
            end
        end
    end

    // Round the selected pixel
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            rounded[10 * i +: 10] = round_component(color[24 * i +: 24]);
            rounded[30 + 10 * i +: 10] = round_component(normal[24 * i +: 24]);
        end
        rounded[75:60] = round_depth(depth);
        rounded[91:76] = transmittance;
    end

    // Hold the beat until it is taken
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            res_valid <= 1'b0;
            res_bank <= 1'b0;
            res_slot <= 2'd0;
        end else if (take) begin
            res_valid <= queue_valid[0];
            res_bank <= queue_bank[0];
            res_slot <= read_slot;
        end
    end

    // Gate the data register so that res_ready drives one enable pin, not 92 multiplexers.
    clock_gate u_gate (
        .clk      (clk),
        .enable   (advance),
        .scan_en  (scan_en),
        .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
        res_data <= rounded;
    end

    // Check that each bank has at most one group waiting
    property queue_space;
        @(posedge clk) disable iff (!reset_n)
            push |-> !queue_valid[1] || pop;
    endproperty

    assert property (queue_space);

endmodule
