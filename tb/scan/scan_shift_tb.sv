// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int WINDOW = 256;
    localparam int LEAST_MATCH = 64;

    logic clock = 1'b0;
    wire  apb_clock;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Every other input is left open, so that a flop that does not shift shows X.
    `SCAN_TOP dut (
        .core_clk (clock),
`ifdef SCAN_APB_CLOCK
        .apb_clk  (apb_clock),
`endif
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift clocks at 100 MHz
    // apb_clk rises 2.5 ns after core_clk, so that a chain that passes from a core_clk flop to an
    // apb_clk flop loses a cycle and fails.
    always #5 clock = ~clock;
    assign #2.5 apb_clock = clock;

    int lengths [CHAINS];
    bit inversions [CHAINS];
    logic [CHAINS-1:0] sent [];
    logic [CHAINS-1:0] seen [];
    bit [31:0] states [CHAINS];
    int cycles;
    int failures;

    // Read the chain table
    task automatic read_chains();
        string path;
        int file;
        int chain;
        int length;
        int inversion;
        bit found [CHAINS];
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "SCAN FAIL: no +chains=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "SCAN FAIL: cannot read %s", path);
        end
        while ($fscanf(file, "%d %d %d", chain, length, inversion) == 3) begin
            if (chain < 0 || chain >= CHAINS) begin
                $fatal(1, "SCAN FAIL: chain %0d in %s is outside 0 to %0d", chain, path, CHAINS - 1);
            end
            lengths[chain] = length;
            inversions[chain] = inversion[0];
            found[chain] = 1'b1;
        end
        $fclose(file);
        for (int c = 0; c < CHAINS; c++) begin
            if (!found[c]) begin
                $fatal(1, "SCAN FAIL: chain %0d is missing from %s", c, path);
            end
        end
    endtask

    // Step each chain's pattern source
    // A 32-bit xorshift per chain, with a seed of its own, so that chains carry different patterns.
    function automatic bit next_bit(int chain);
        bit [31:0] state = states[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        states[chain] = state;
        return state[0];
    endfunction

    // Name a polarity
    function automatic string polarity(bit inverted);
        string name;
        if (inverted) begin
            name = "inverted";
        end else begin
            name = "as sent";
        end
        return name;
    endfunction

    // Find which input, delay and polarity an output carries
    function automatic string diagnose(int chain);
        for (int delay = 0; delay <= cycles - LEAST_MATCH; delay++) begin
            for (int source = 0; source < CHAINS; source++) begin
                for (int inverted = 0; inverted < 2; inverted++) begin
                    bit fits;
                    fits = 1'b1;
                    for (int k = delay; k < cycles && fits; k++) begin
                        fits = seen[k][chain] === (sent[k - delay][source] ^ inverted[0]);
                    end
                    if (fits) begin
                        return $sformatf("it carries scan_in[%0d] after %0d shifts, %s", source, delay,
                                         polarity(inverted[0]));
                    end
                end
            end
        end
        return $sformatf("it carries no scan input at any delay up to %0d shifts", cycles - LEAST_MATCH);
    endfunction

    initial begin
        int longest;
        int wrong;
        int unknown;
        int first;
        logic expected;
        string verdict;
        read_chains();
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            longest = lengths[c] > longest ? lengths[c] : longest;
            states[c] = 32'h9e37_79b9 * (c + 1);
        end
        cycles = longest + WINDOW;
        sent = new[cycles];
        seen = new[cycles];
        $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at 100 MHz", CHAINS, longest,
                 cycles);

        // Shift the patterns in and record every output
        // Inputs change at the falling edge; an output is read 1 ns later, so a chain of N flops
        // shows the bit sent N cycles before.
        for (int k = 0; k < cycles; k++) begin
            @(negedge clock);
            for (int c = 0; c < CHAINS; c++) begin
                sent[k][c] = next_bit(c);
            end
            scan_in = sent[k];
            #1;
            seen[k] = scan_out;
            if (k > 0 && k % 1000 == 0) begin
                $display("scan shift: %0d cycles shifted", k);
            end
        end

        // Compare each output with its input, delayed by the chain's length
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            wrong = 0;
            unknown = 0;
            first = -1;
            for (int k = lengths[c]; k < cycles; k++) begin
                expected = sent[k - lengths[c]][c] ^ inversions[c];
                if (seen[k][c] !== expected) begin
                    wrong++;
                    unknown += $isunknown(seen[k][c]);
                    first = first < 0 ? k : first;
                end
            end
            if (wrong == 0) begin
                $display("scan shift: chain %0d PASS: %0d bits arrived after %0d shifts, %s", c,
                         cycles - lengths[c], lengths[c], polarity(inversions[c]));
            end else begin
                failures++;
                verdict = $sformatf("%0d of %0d bits wrong (%0d unknown), first at cycle %0d", wrong,
                                    cycles - lengths[c], unknown, first);
                $display("scan shift: chain %0d FAIL: %s; expected scan_in[%0d] after %0d shifts, %s; %s", c,
                         verdict, c, lengths[c], polarity(inversions[c]), diagnose(c));
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
