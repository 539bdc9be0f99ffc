// Simulation model of fakeram7_256x256

module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [255:0] wd_in;
    input              clk;
    input              ce_in;

    reg [255:0] words [0:255];

    integer row;

    // Access on an edge with ce_in
    // An edge without ce_in keeps rd_out, as a stopped clock does, so read data never change
    // without an access. An unknown enable, address or write enable may have written any word.
    always @(posedge clk) begin
        if (^ce_in === 1'bx) begin
            for (row = 0; row < 256; row = row + 1)
                words[row] <= {256{1'bx}};
            rd_out <= {256{1'bx}};
        end else if (ce_in) begin
            if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
                for (row = 0; row < 256; row = row + 1)
                    words[row] <= {256{1'bx}};
            end else if (we_in) begin
                words[addr_in] <= wd_in;
            end
            rd_out <= words[addr_in];
        end
    end

endmodule
