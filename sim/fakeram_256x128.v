// Simulation model of fakeram_256x128

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] words [0:255];

    integer row;

    // A write stores the word; the kit's model ORs it into the old one.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
                for (row = 0; row < 256; row = row + 1)
                    words[row] <= {128{1'bx}};
            end else if (we_in) begin
                words[addr_in] <= wd_in;
            end
            rd_out <= words[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
