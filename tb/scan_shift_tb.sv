// ============================================================================
// scan_shift_tb.sv : shift a pattern through every chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real PERIOD = 40.0;
    localparam int  CHAINS = 8;
    localparam int  LINK_CHAIN = 7;
    localparam int  WALK = 64;
    localparam int  RANDOM = 256;
    localparam int  PATTERN = WALK + RANDOM;

    // ========================================================================
    // Design in shift mode
    // ========================================================================

    logic        clk_core = 1'b0;
    logic        clk_link = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire  [3:0]  m_axis_tkeep;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;

    lc3e dut (
        .clk_core(clk_core),
        .core_rst_n(1'b1),
        .clk_link(clk_link),
        .link_rst_n(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .s_axis_tdata(32'd0),
        .s_axis_tuser(1'b0),
        .s_axis_tlast(1'b0),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(1'b0)
    );

    // ========================================================================
    // Chain lengths and patterns
    // ========================================================================

    int length [CHAINS];
    bit pattern [CHAINS][PATTERN];
    int errors = 0;

    // Each chain gets its own pattern, so that two chains swapped at their
    // ends do not pass. A walking one leads, then a 16-bit LFSR sequence.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [15:0] lfsr;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("chain %0d: no length given (+length%0d=N)", chain, chain);
                errors++;
                length[chain] = 0;
            end
            lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
            for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
                if (bit_index < WALK) begin
                    pattern[chain][bit_index] = (bit_index == 2 * chain + 1);
                end else begin
                    pattern[chain][bit_index] = lfsr[0];
                    lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
                end
            end
        end
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // Data changes with both clocks low and is read back a quarter period
    // later, so the bit read before edge k left scan_in before edge k - L.
    task automatic shift(string name, bit core, bit link, int first, int last);
        int cycles;
        int bad [CHAINS];
        cycles = 0;
        for (int chain = first; chain <= last; chain++) begin
            cycles = (length[chain] + PATTERN > cycles) ? length[chain] + PATTERN : cycles;
            bad[chain] = 0;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = first; chain <= last; chain++) begin
                scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
            end
            #(PERIOD / 4.0);
            for (int chain = first; chain <= last; chain++) begin
                int back;
                back = cycle - length[chain];
                if (back >= 0 && back < PATTERN && scan_out[chain] !== pattern[chain][back]) begin
                    if (bad[chain] == 0) begin
                        $display("%s: chain %0d gives %b at cycle %0d, expected %b", name, chain,
                                 scan_out[chain], cycle, pattern[chain][back]);
                    end
                    bad[chain]++;
                end
            end
            #(PERIOD / 4.0);
            clk_core = core;
            clk_link = link;
            #(PERIOD / 2.0);
            clk_core = 1'b0;
            clk_link = 1'b0;
        end

        for (int chain = first; chain <= last; chain++) begin
            $display("%s: chain %0d, %0d flops, %0d of %0d bits wrong", name, chain, length[chain],
                     bad[chain], PATTERN);
            errors += bad[chain];
        end
    endtask

    // Both clocks together first, then each clock alone, so that a flop on
    // the wrong clock stops its chain in one of the later passes.
    initial begin
        #1;
        shift("both clocks", 1'b1, 1'b1, 0, CHAINS - 1);
        shift("clk_core alone", 1'b1, 1'b0, 0, LINK_CHAIN - 1);
        shift("clk_link alone", 1'b0, 1'b1, LINK_CHAIN, LINK_CHAIN);
        if (errors == 0) begin
            $display("SCAN PASS: %0d chains shifted", CHAINS);
        end else begin
            $display("SCAN FAIL: %0d findings", errors);
            $error("scan chains");
        end
        $finish;
    end

endmodule
