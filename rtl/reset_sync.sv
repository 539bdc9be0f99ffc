// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    output logic reset_n
);

    logic stage1;
    logic stage2;

    // The pin is sampled by plain flops, because no scan flop of the kit has an asynchronous reset.
    always_ff @(posedge clk) begin
        stage1 <= reset_pin_n;
        stage2 <= stage1;
        reset_n <= stage2;
    end

endmodule
