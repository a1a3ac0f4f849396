// ============================================================================
// tb_mdct.sv : MDCT with lanes and memories against the model
// ============================================================================

module tb_mdct;

    parameter int LANES = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic mem_clear = 1'b1;

    always #5 clk = ~clk;

    // ========================================================================
    // Gated clocks, as in the top
    // ========================================================================

    logic start = 1'b0;
    logic busy;
    logic done;
    logic lane_busy;
    logic mdct_gate;
    logic lane_gate;
    logic mdct_clk;
    logic lane_clk;

    logic [LANES-1:0]    lane_valid;
    logic [2*LANES-1:0]  lane_pre;
    logic [2*LANES-1:0]  lane_acc;
    logic [LANES-1:0]    lane_last;
    logic [6*LANES-1:0]  lane_shift;
    logic [12*LANES-1:0] lane_tag;
    logic [24*LANES-1:0] lane_a;
    logic [24*LANES-1:0] lane_b;
    logic [16*LANES-1:0] lane_coef;
    logic [LANES-1:0]    res_valid;
    logic [12*LANES-1:0] res_tag;
    logic [24*LANES-1:0] res_data;
    logic [48*LANES-1:0] res_acc;

    always_latch begin
        if (!clk) begin
            mdct_gate = start | busy;
            lane_gate = lane_busy | (|lane_valid);
        end
    end

    assign mdct_clk = clk & mdct_gate;
    assign lane_clk = clk & lane_gate;

    // ========================================================================
    // Memories, shared with the loader
    // ========================================================================

    logic [8:0]   pcm_base;
    logic         mdct_pcm_en;
    logic [8:0]   mdct_pcm_addr;
    logic         mdct_win_en;
    logic [8:0]   mdct_win_addr;
    logic [3:0]   mdct_bank_en;
    logic [3:0]   mdct_bank_we;
    logic [31:0]  mdct_bank_addr;
    logic [191:0] mdct_bank_wdata;
    logic [7:0]   mdct_bank_wmask;

    logic         load_pcm_en = 1'b0;
    logic         load_win_en = 1'b0;
    logic [3:0]   load_bank_en = '0;
    logic         load_we = 1'b0;
    logic [8:0]   load_addr = '0;
    logic [63:0]  load_data = '0;

    logic [31:0]  pcm_rdata;
    logic [63:0]  win_rdata;
    logic [191:0] bank_rdata;

    sram_1p #(.WORDS(512), .BITS(32), .MASKS(2)) u_pcm_ram (
        .clk(clk), .mem_clear(mem_clear),
        .en(mdct_pcm_en | load_pcm_en), .we(load_we & load_pcm_en),
        .addr(mdct_pcm_en ? mdct_pcm_addr : load_addr), .wdata(load_data[31:0]),
        .wmask(2'b11), .rdata(pcm_rdata)
    );

    sram_1p #(.WORDS(512), .BITS(64)) u_win_ram (
        .clk(clk), .mem_clear(mem_clear),
        .en(mdct_win_en | load_win_en), .we(load_we & load_win_en),
        .addr(mdct_win_en ? mdct_win_addr : load_addr), .wdata(load_data),
        .wmask(1'b1), .rdata(win_rdata)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_1p #(.WORDS(256), .BITS(48), .MASKS(2)) u_spec_ram (
            .clk(clk), .mem_clear(mem_clear),
            .en(mdct_bank_en[bank] | load_bank_en[bank]),
            .we(mdct_bank_en[bank] ? mdct_bank_we[bank] : load_we),
            .addr(mdct_bank_en[bank] ? mdct_bank_addr[8*bank +: 8] : load_addr[7:0]),
            .wdata(mdct_bank_en[bank] ? mdct_bank_wdata[48*bank +: 48] : load_data[47:0]),
            .wmask(mdct_bank_en[bank] ? mdct_bank_wmask[2*bank +: 2] : 2'b11),
            .rdata(bank_rdata[48*bank +: 48])
        );
    end

    // ========================================================================
    // Units
    // ========================================================================

    mdct #(.LANES(LANES)) dut (
        .clk(mdct_clk),
        .rst_n(rst_n),
        .start(start),
        .channel(1'b1),
        .busy(busy),
        .done(done),
        .pcm_base(pcm_base),
        .pcm_en(mdct_pcm_en),
        .pcm_addr(mdct_pcm_addr),
        .pcm_rdata(pcm_rdata),
        .win_en(mdct_win_en),
        .win_addr(mdct_win_addr),
        .win_rdata(win_rdata),
        .bank_en(mdct_bank_en),
        .bank_we(mdct_bank_we),
        .bank_addr(mdct_bank_addr),
        .bank_wdata(mdct_bank_wdata),
        .bank_wmask(mdct_bank_wmask),
        .bank_rdata(bank_rdata),
        .lane_valid(lane_valid),
        .lane_pre(lane_pre),
        .lane_acc(lane_acc),
        .lane_last(lane_last),
        .lane_shift(lane_shift),
        .lane_tag(lane_tag),
        .lane_a(lane_a),
        .lane_b(lane_b),
        .lane_coef(lane_coef),
        .res_valid(res_valid),
        .res_tag(res_tag),
        .res_data(res_data),
        .res_acc(res_acc)
    );

    lane_array #(.LANES(LANES)) u_lanes (
        .clk(lane_clk),
        .rst_n(rst_n),
        .lane_valid(lane_valid),
        .lane_pre(lane_pre),
        .lane_acc(lane_acc),
        .lane_last(lane_last),
        .lane_shift(lane_shift),
        .lane_tag(lane_tag),
        .lane_a(lane_a),
        .lane_b(lane_b),
        .lane_coef(lane_coef),
        .busy(lane_busy),
        .res_valid(res_valid),
        .res_tag(res_tag),
        .res_data(res_data),
        .res_acc(res_acc)
    );

    // ========================================================================
    // Test
    // ========================================================================

    logic [31:0] pcm_image [512];
    logic [63:0] win_image [512];
    logic [23:0] expect_image [480];
    logic [47:0] bank_words [4][60];

    int errors = 0;
    int corrupt_at = -1;
    int base_file;
    int base_value;
    int cycles;
    int window_cycles;
    string prefix;

    task automatic load_word(input logic pcm, input logic win, input logic [3:0] banks,
                             input logic [8:0] address, input logic [63:0] value);
        load_pcm_en = pcm;
        load_win_en = win;
        load_bank_en = banks;
        load_we = 1'b1;
        load_addr = address;
        load_data = value;
        @(posedge clk);
        #1;
        load_pcm_en = 1'b0;
        load_win_en = 1'b0;
        load_bank_en = '0;
        load_we = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("prefix=%s", prefix)) begin
            $fatal(1, "no +prefix= given");
        end
        if (!$value$plusargs("corrupt=%d", corrupt_at)) begin
            corrupt_at = -1;
        end
        $readmemh({prefix, "_pcm.hex"}, pcm_image);
        $readmemh({prefix, "_win.hex"}, win_image);
        $readmemh({prefix, "_expect.hex"}, expect_image);
        base_file = $fopen({prefix, "_base.txt"}, "r");
        if (base_file == 0 || $fscanf(base_file, "%d", base_value) != 1) begin
            $fatal(1, "cannot read %s_base.txt", prefix);
        end
        pcm_base = 9'(base_value);

        repeat (2) @(posedge clk);
        #1;
        mem_clear = 1'b0;
        rst_n = 1'b1;

        // tables and history, and a spectrum area full of stale words
        for (int address = 0; address < 512; address++) begin
            load_word(1'b0, 1'b1, 4'b0000, 9'(address), win_image[address]);
        end
        for (int address = 0; address < 512; address++) begin
            load_word(1'b1, 1'b0, 4'b0000, 9'(address), {32'd0, pcm_image[address]});
        end
        for (int address = 0; address < 256; address++) begin
            load_word(1'b0, 1'b0, 4'b1111, 9'(address), {16'd0, 48'(address * 48271 + 12345)});
        end
        repeat (4) @(posedge clk);
        #1;

        // run
        start = 1'b1;
        @(posedge clk);
        #1;
        start = 1'b0;
        cycles = 1;
        window_cycles = 0;
        while (!done) begin
            if (window_cycles == 0 && dut.pass != 3'd0) begin
                window_cycles = cycles;
            end
            @(posedge clk);
            #1;
            cycles++;
            if (cycles > 20000) begin
                $fatal(1, "no done after %0d cycles", cycles);
            end
        end
        @(posedge clk);
        #1;
        repeat (4) @(posedge clk);
        #1;
        if (busy !== 1'b0 || lane_busy !== 1'b0 || mdct_bank_en !== 4'd0 || mdct_pcm_en !== 1'b0
            || mdct_win_en !== 1'b0 || lane_valid !== '0 || res_valid !== '0) begin
            errors++;
            $display("FAIL requests or busy left high after done");
        end

        // read back the canonical layout
        for (int address = 0; address < 60; address++) begin
            load_bank_en = 4'b1111;
            load_we = 1'b0;
            load_addr = 9'(address);
            @(posedge clk);
            #1;
            load_bank_en = '0;
            repeat (3) @(posedge clk);
            #1;
            for (int bank = 0; bank < 4; bank++) begin
                bank_words[bank][address] = bank_rdata[48*bank +: 48];
            end
        end
        for (int k = 0; k < 480; k++) begin
            logic [23:0] got;
            logic [23:0] want;
            got = bank_words[(k >> 1) & 3][k >> 3][24*(k & 1) +: 24];
            want = expect_image[k];
            if (k == corrupt_at) begin
                want = want ^ 24'd1;
            end
            if (got !== want) begin
                errors++;
                if (errors <= 10) begin
                    $display("FAIL X[%0d] = %0d, model %0d", k, $signed(got), $signed(want));
                end
            end
        end
        $display("mdct LANES=%0d %s: windowing %0d cycles, pre-twiddle to post-twiddle %0d cycles",
                 LANES, prefix, window_cycles, cycles - window_cycles);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
