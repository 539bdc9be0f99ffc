// Reset fan-out register

module reset_pipe #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              reset_n_in,
    output logic [COPIES-1:0] reset_n_out
);

    // Each copy is its own flop, placed at the region it drives, so synthesis must keep them apart.
    always_ff @(posedge clk) begin
        reset_n_out <= {COPIES{reset_n_in}};
    end

endmodule
