// Test of the fakeram7_256x256 model

module fakeram7_256x256_tb;

    logic         clk;
    logic         ce_in;
    logic         we_in;
    logic [7:0]   addr_in;
    logic [255:0] wd_in;
    logic [255:0] rd_out;

    fakeram7_256x256 u_ram (
        .rd_out (rd_out),
        .addr_in(addr_in),
        .we_in  (we_in),
        .wd_in  (wd_in),
        .clk    (clk),
        .ce_in  (ce_in)
    );

    // Words that the array must hold
    logic [255:0] expected_words [0:255];

    // Output of the last access, and of the one before
    logic [255:0] last_read;
    logic [255:0] previous_read;

    int accesses;
    int serial;

    // Stop at the first fault, so that its message names the cause
    task automatic fail(input string reason);
        $display("MODEL FAIL: %s", reason);
        $fatal(1, "fakeram7_256x256 model test failed");
    endtask

    // Give one clock edge, with the inputs set while the clock is low
    task automatic edge_with(input logic enable, input logic write, input logic [7:0] address,
                             input logic [255:0] data);
        ce_in = enable;
        we_in = write;
        addr_in = address;
        wd_in = data;
        #4;
        clk = 1'b1;
        #1;
    endtask

    task automatic clock_low();
        #4;
        clk = 1'b0;
        #1;
    endtask

    // Make a word that carries its address and a serial number
    function automatic logic [255:0] make_word(input logic [7:0] address);
        logic [255:0] word;
        serial++;
        for (int part = 0; part < 8; part++)
            word[part*32 +: 32] = $urandom;
        word[255:248] = address;
        word[247:232] = serial[15:0];
        return word;
    endfunction

    // Make a new word for an address with its data bits set only where the old word's are clear
    // A model that merges the new word into the old one then reads back the old word's bits.
    function automatic logic [255:0] make_disjoint_word(input logic [7:0] address);
        logic [255:0] word;
        word = make_word(address);
        word[231:0] = word[231:0] & ~expected_words[address][231:0];
        return word;
    endfunction

    // Check the output of an access against the word that it must read
    task automatic check_access(input logic [7:0] address, input logic [255:0] expected);
        logic [7:0] written_at;
        previous_read = last_read;
        last_read = expected;
        accesses++;
        if (rd_out === expected)
            return;
        written_at = rd_out[255:248];
        if (rd_out === previous_read && previous_read !== expected)
            fail($sformatf("read data one cycle late: access %0d at address %0d gave the previous access's word",
                           accesses, address));
        if (^rd_out !== 1'bx && rd_out[247:232] != 16'd0 && written_at != address)
            fail($sformatf("a write to address %0d also changed address %0d", written_at, address));
        fail($sformatf("address %0d read %h, expected %h", address, rd_out, expected));
    endtask

    // Read a word and check it
    task automatic read_word(input logic [7:0] address);
        edge_with(1'b1, 1'b0, address, make_word(8'hff));
        check_access(address, expected_words[address]);
        clock_low();
    endtask

    // Write a word, which must return the old one
    task automatic write_word(input logic [7:0] address, input logic [255:0] word);
        edge_with(1'b1, 1'b1, address, word);
        check_access(address, expected_words[address]);
        expected_words[address] = word;
        clock_low();
    endtask

    // Give an edge without an access, after which rd_out must still show the last access
    task automatic idle_edge(input logic write, input logic [7:0] address, input logic [255:0] data);
        edge_with(1'b0, write, address, data);
        if (rd_out !== last_read)
            fail($sformatf("read data changed without a read: edge with ce_in low, address %0d, we_in %b",
                           address, write));
        clock_low();
    endtask

    // Check that every word is unknown after an unknown access
    task automatic check_all_unknown(input string cause);
        for (int address = 0; address < 256; address++) begin
            edge_with(1'b1, 1'b0, address[7:0], '0);
            if (rd_out !== {256{1'bx}})
                fail($sformatf("address %0d kept known bits after %s", address, cause));
            clock_low();
        end
        for (int address = 0; address < 256; address++)
            expected_words[address] = {256{1'bx}};
        last_read = {256{1'bx}};
    endtask

    logic [7:0] order [0:255];

    initial begin
        clk = 1'b0;
        ce_in = 1'b0;
        we_in = 1'b0;
        addr_in = '0;
        wd_in = '0;
        accesses = 0;
        serial = 0;
        last_read = {256{1'bx}};
        previous_read = {256{1'bx}};
        for (int address = 0; address < 256; address++)
            expected_words[address] = {256{1'bx}};
        void'($urandom(7));
        #10;

        // Read back to back after two writes
        $display("fakeram7_256x256_tb: read latency");
        write_word(8'd17, make_word(8'd17));
        write_word(8'd34, make_word(8'd34));
        read_word(8'd17);
        read_word(8'd34);
        read_word(8'd17);
        write_word(8'd34, make_word(8'd34));
        read_word(8'd34);

        // Hold the read data on edges without an access and with the clock stopped
        $display("fakeram7_256x256_tb: read data held between accesses");
        read_word(8'd17);
        idle_edge(1'b0, 8'd34, make_word(8'd34));
        idle_edge(1'b1, 8'd34, make_word(8'd34));
        idle_edge(1'b1, 8'd17, make_word(8'd17));
        idle_edge(1'bx, 8'bxxxx_xxxx, {256{1'bx}});
        ce_in = 1'b0;
        we_in = 1'b1;
        addr_in = 8'd34;
        wd_in = make_word(8'd34);
        #20;
        if (rd_out !== last_read)
            fail("read data changed without a read: clock stopped");
        write_word(8'd34, make_word(8'd34));
        idle_edge(1'b0, 8'd17, '0);
        read_word(8'd17);

        // Fill every word in a shuffled order, then read them all
        $display("fakeram7_256x256_tb: every address written and read");
        for (int address = 0; address < 256; address++)
            order[address] = address[7:0];
        order.shuffle();
        for (int index = 0; index < 256; index++)
            write_word(order[index], make_word(order[index]));
        order.shuffle();
        for (int index = 0; index < 256; index++)
            read_word(order[index]);

        // Replace words with new ones, mixed with reads and idle edges
        $display("fakeram7_256x256_tb: words replaced");
        for (int step = 0; step < 2000; step++) begin
            logic [7:0] address;
            address = $urandom_range(255);
            case ($urandom_range(3))
                0: write_word(address, make_word(address));
                1: write_word(address, make_disjoint_word(address));
                2: read_word(address);
                default: idle_edge($urandom_range(1), address, make_word(address));
            endcase
        end
        for (int address = 0; address < 256; address++)
            read_word(address[7:0]);

        // Make the array unknown by an unknown address, write enable or enable
        $display("fakeram7_256x256_tb: unknown inputs");
        edge_with(1'b1, 1'b0, 8'b0101_x010, '0);
        clock_low();
        check_all_unknown("a read at an unknown address");
        write_word(8'd5, make_word(8'd5));
        read_word(8'd5);
        edge_with(1'b1, 1'bx, 8'd9, make_word(8'd9));
        clock_low();
        check_all_unknown("an unknown write enable");
        write_word(8'd5, make_word(8'd5));
        edge_with(1'bx, 1'b0, 8'd9, '0);
        clock_low();
        check_all_unknown("an unknown enable");
        write_word(8'd200, make_word(8'd200));
        read_word(8'd200);

        $display("MODEL PASS: %0d accesses checked", accesses);
        $finish;
    end

endmodule
