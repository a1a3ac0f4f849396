// ============================================================================
// tb_coding.sv : rate loop, coder and packer against the model
// ============================================================================

module tb_coding;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic mem_clear = 1'b1;

    always #5 clk = ~clk;

    // ========================================================================
    // Frame inputs and unit handshakes
    // ========================================================================

    logic [8:0]  nbytes = '0;
    logic [1:0]  tns_active = '0;
    logic        channel = 1'b0;
    logic        slot = 1'b0;
    logic [15:0] sns_vq = '0;
    logic        ltpf_active = 1'b0;
    logic [8:0]  pitch_index = '0;
    logic [79:0] tns_coef = '0;

    logic        rate_start = 1'b0;
    logic        packer_start = 1'b0;
    logic        side_start = 1'b0;
    logic        rate_busy;
    logic        rate_done;
    logic        coder_start;
    logic        coder_busy;
    logic        coder_done;
    logic        packer_busy;
    logic        packer_done;
    logic [8:0]  packer_bytes;

    logic [7:0]  global_gain;
    logic [7:0]  lastnz;
    logic        lsb_mode;
    logic [2:0]  noise_level;
    logic        fwd_valid;
    logic [7:0]  fwd_byte;
    logic        bwd_valid;
    logic [4:0]  bwd_count;
    logic [15:0] bwd_bits;

    // gated clocks, as in the top
    logic rate_gate;
    logic coder_gate;
    logic packer_gate;
    logic rate_clk;
    logic coder_clk;
    logic packer_clk;

    always_latch begin
        if (!clk) begin
            rate_gate = rate_start | rate_busy;
            coder_gate = coder_start | coder_busy;
            packer_gate = packer_start | side_start | packer_busy;
        end
    end

    assign rate_clk = clk & rate_gate;
    assign coder_clk = clk & coder_gate;
    assign packer_clk = clk & packer_gate;

    // ========================================================================
    // Memories, shared with the loader
    // ========================================================================

    logic         load_we = 1'b0;
    logic [3:0]   load_sel = '0;
    logic [8:0]   load_addr = '0;
    logic [63:0]  load_data = '0;
    logic         check_en = 1'b0;
    logic [7:0]   check_addr = '0;

    logic [3:0]   rate_bank_en;
    logic [3:0]   rate_bank_we;
    logic [31:0]  rate_bank_addr;
    logic [191:0] rate_bank_wdata;
    logic [7:0]   rate_bank_wmask;
    logic         rate_bits_en;
    logic [8:0]   rate_bits_addr;
    logic         rate_qspec_en;
    logic         rate_qspec_we;
    logic [7:0]   rate_qspec_addr;
    logic [31:0]  rate_qspec_wdata;
    logic         coder_ctx_en;
    logic [8:0]   coder_ctx_addr;
    logic         coder_freq_en;
    logic [8:0]   coder_freq_addr;
    logic         coder_bits_en;
    logic [8:0]   coder_bits_addr;
    logic         coder_qspec_en;
    logic [7:0]   coder_qspec_addr;
    logic         packer_qspec_en;
    logic [7:0]   packer_qspec_addr;
    logic         fb_en;
    logic [7:0]   fb_addr;
    logic [31:0]  fb_wdata;

    logic [191:0] spec_rdata;
    logic [63:0]  ctx_rdata;
    logic [63:0]  freq_rdata;
    logic [63:0]  bits_rdata;
    logic [31:0]  qspec_rdata;

    logic         load_ctx;
    logic         load_freq;
    logic         load_bits;
    logic         load_qspec;
    logic [3:0]   load_bank;

    assign load_ctx = load_we & (load_sel == 4'd0);
    assign load_freq = load_we & (load_sel == 4'd1);
    assign load_bits = load_we & (load_sel == 4'd2);
    assign load_qspec = load_we & (load_sel == 4'd3);

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            load_bank[bank] = load_we & (load_sel == 4'(4 + bank));
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_1p #(.WORDS(256), .BITS(48), .MASKS(2)) u_spec_ram (
            .clk(clk), .mem_clear(mem_clear),
            .en(rate_bank_en[bank] | load_bank[bank]),
            .we((rate_bank_en[bank] & rate_bank_we[bank]) | load_bank[bank]),
            .addr(({8{rate_bank_en[bank]}} & rate_bank_addr[8*bank +: 8]) | ({8{load_bank[bank]}} & load_addr[7:0])),
            .wdata(({48{rate_bank_en[bank]}} & rate_bank_wdata[48*bank +: 48]) | ({48{load_bank[bank]}} & load_data[47:0])),
            .wmask(({2{rate_bank_en[bank]}} & rate_bank_wmask[2*bank +: 2]) | {2{load_bank[bank]}}),
            .rdata(spec_rdata[48*bank +: 48])
        );
    end

    sram_1p #(.WORDS(512), .BITS(64)) u_ctx_ram (
        .clk(clk), .mem_clear(mem_clear),
        .en(coder_ctx_en | load_ctx), .we(load_ctx),
        .addr(({9{coder_ctx_en}} & coder_ctx_addr) | ({9{load_ctx}} & load_addr)),
        .wdata(load_data), .wmask(1'b1), .rdata(ctx_rdata)
    );

    sram_1p #(.WORDS(512), .BITS(64)) u_freq_ram (
        .clk(clk), .mem_clear(mem_clear),
        .en(coder_freq_en | load_freq), .we(load_freq),
        .addr(({9{coder_freq_en}} & coder_freq_addr) | ({9{load_freq}} & load_addr)),
        .wdata(load_data), .wmask(1'b1), .rdata(freq_rdata)
    );

    sram_1p #(.WORDS(512), .BITS(64)) u_bits_ram (
        .clk(clk), .mem_clear(mem_clear),
        .en(rate_bits_en | coder_bits_en | load_bits), .we(load_bits),
        .addr(({9{rate_bits_en}} & rate_bits_addr) | ({9{coder_bits_en}} & coder_bits_addr)
              | ({9{load_bits}} & load_addr)),
        .wdata(load_data), .wmask(1'b1), .rdata(bits_rdata)
    );

    sram_1p #(.WORDS(256), .BITS(32)) u_qspec_ram (
        .clk(clk), .mem_clear(mem_clear),
        .en(rate_qspec_en | coder_qspec_en | packer_qspec_en | load_qspec | check_en),
        .we((rate_qspec_en & rate_qspec_we) | load_qspec),
        .addr(({8{rate_qspec_en}} & rate_qspec_addr) | ({8{coder_qspec_en}} & coder_qspec_addr)
              | ({8{packer_qspec_en}} & packer_qspec_addr) | ({8{load_qspec}} & load_addr[7:0])
              | ({8{check_en}} & check_addr)),
        .wdata(({32{rate_qspec_en}} & rate_qspec_wdata) | ({32{load_qspec}} & load_data[31:0])),
        .wmask(1'b1), .rdata(qspec_rdata)
    );

    // frame buffer port A of the channel
    logic [31:0] frame_buffer [256];
    int          frame_writes [256];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 256; index++) begin
                frame_writes[index] <= 0;
            end
        end else if (fb_en) begin
            frame_buffer[fb_addr] <= fb_wdata;
            frame_writes[fb_addr] <= frame_writes[fb_addr] + 1;
        end
    end

    // sharing: a unit drives a port only while it owns it
    int share_errors = 0;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (32'(rate_qspec_en) + 32'(coder_qspec_en) + 32'(packer_qspec_en) > 1) begin
                share_errors <= share_errors + 1;
            end
            if (rate_bits_en & coder_bits_en) begin
                share_errors <= share_errors + 1;
            end
            if (!rate_qspec_en && (rate_qspec_addr != '0 || rate_qspec_we || rate_qspec_wdata != '0)) begin
                share_errors <= share_errors + 1;
            end
            if (!coder_ctx_en && coder_ctx_addr != '0) begin
                share_errors <= share_errors + 1;
            end
            if (!coder_freq_en && coder_freq_addr != '0) begin
                share_errors <= share_errors + 1;
            end
            if (!packer_qspec_en && packer_qspec_addr != '0) begin
                share_errors <= share_errors + 1;
            end
            if (!fb_en && (fb_addr != '0 || fb_wdata != '0)) begin
                share_errors <= share_errors + 1;
            end
        end
    end

    // ========================================================================
    // Units
    // ========================================================================

    rate_loop u_rate_loop (
        .clk(rate_clk),
        .rst_n(rst_n),
        .start(rate_start),
        .channel(channel),
        .busy(rate_busy),
        .done(rate_done),
        .nbytes(nbytes),
        .tns_active(tns_active),
        .bank_en(rate_bank_en),
        .bank_we(rate_bank_we),
        .bank_addr(rate_bank_addr),
        .bank_wdata(rate_bank_wdata),
        .bank_wmask(rate_bank_wmask),
        .bank_rdata(spec_rdata),
        .bits_en(rate_bits_en),
        .bits_addr(rate_bits_addr),
        .bits_rdata(bits_rdata),
        .qspec_en(rate_qspec_en),
        .qspec_we(rate_qspec_we),
        .qspec_addr(rate_qspec_addr),
        .qspec_wdata(rate_qspec_wdata),
        .qspec_rdata(qspec_rdata),
        .coder_start(coder_start),
        .global_gain(global_gain),
        .lastnz(lastnz),
        .lsb_mode(lsb_mode),
        .noise_level(noise_level)
    );

    arith_coder u_arith_coder (
        .clk(coder_clk),
        .rst_n(rst_n),
        .start(coder_start),
        .busy(coder_busy),
        .done(coder_done),
        .nbytes(nbytes),
        .tns_active(tns_active),
        .lastnz(lastnz),
        .lsb_mode(lsb_mode),
        .ctx_en(coder_ctx_en),
        .ctx_addr(coder_ctx_addr),
        .ctx_rdata(ctx_rdata),
        .freq_en(coder_freq_en),
        .freq_addr(coder_freq_addr),
        .freq_rdata(freq_rdata),
        .bits_en(coder_bits_en),
        .bits_addr(coder_bits_addr),
        .bits_rdata(bits_rdata),
        .qspec_en(coder_qspec_en),
        .qspec_addr(coder_qspec_addr),
        .qspec_rdata(qspec_rdata),
        .fwd_valid(fwd_valid),
        .fwd_byte(fwd_byte),
        .bwd_valid(bwd_valid),
        .bwd_count(bwd_count),
        .bwd_bits(bwd_bits)
    );

    bit_packer u_bit_packer (
        .clk(packer_clk),
        .rst_n(rst_n),
        .start(packer_start),
        .side_start(side_start),
        .channel(channel),
        .slot(slot),
        .nbytes(nbytes),
        .busy(packer_busy),
        .done(packer_done),
        .frame_bytes(packer_bytes),
        .coder_done(coder_done),
        .fwd_valid(fwd_valid),
        .fwd_byte(fwd_byte),
        .bwd_valid(bwd_valid),
        .bwd_count(bwd_count),
        .bwd_bits(bwd_bits),
        .qspec_en(packer_qspec_en),
        .qspec_addr(packer_qspec_addr),
        .qspec_rdata(qspec_rdata),
        .sns_vq(sns_vq),
        .tns_active(tns_active),
        .tns_coef(tns_coef),
        .ltpf_active(ltpf_active),
        .pitch_index(pitch_index),
        .global_gain(global_gain),
        .lastnz(lastnz),
        .lsb_mode(lsb_mode),
        .noise_level(noise_level),
        .fb_en(fb_en),
        .fb_addr(fb_addr),
        .fb_wdata(fb_wdata)
    );

    // ========================================================================
    // Stimulus and checks
    // ========================================================================

    int          file;
    int          errors = 0;
    string       path;
    string       kind;
    int          address;
    int          bank_index;
    longint      word;
    longint      coef_high;
    longint      coef_low;
    int          value;
    int          side_gain;
    int          side_lastnz;
    int          side_lsb;
    int          side_noise;
    int          side_forward;
    int          frame_first = 256;
    int          frame_last = -1;
    int          side_delay = 0;
    logic [31:0] expected_frame [256];
    logic [31:0] expected_qspec [256];
    int          cycle = 0;
    int          coder_end = -1;
    int          rate_end = -1;
    int          forward_bytes = 0;
    int          side_cycle = 0;
    int          packer_end = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (fwd_valid) begin
            forward_bytes <= forward_bytes + 1;
        end
    end

    task automatic load(input logic [3:0] target, input int where, input logic [63:0] data);
        @(negedge clk);
        load_we = 1'b1;
        load_sel = target;
        load_addr = 9'(where);
        load_data = data;
        @(negedge clk);
        load_we = 1'b0;
    endtask

    initial begin
        int start_cycle;
        int scan;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL no +vectors");
            $finish;
        end
        void'($value$plusargs("side_delay=%d", side_delay));
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        repeat (4) @(posedge clk);
        mem_clear = 1'b0;
        rst_n = 1'b1;

        forever begin
            scan = $fscanf(file, "%s", kind);
            if (scan != 1) begin
                $display("FAIL vector file ends early");
                $finish;
            end
            if (kind == "end") begin
                break;
            end else if (kind == "param") begin
                scan = $fscanf(file, "%d %d %d %d %h %d %h %h %h", nbytes, tns_active, channel, slot, sns_vq,
                               ltpf_active, pitch_index, coef_high, coef_low);
                tns_coef = {coef_high[39:0], coef_low[39:0]};
            end else if (kind == "ctx" || kind == "freq" || kind == "bits") begin
                scan = $fscanf(file, "%d %h", address, word);
                load(kind == "ctx" ? 4'd0 : kind == "freq" ? 4'd1 : 4'd2, address, word);
            end else if (kind == "bank") begin
                scan = $fscanf(file, "%d %d %h", bank_index, address, word);
                load(4'(4 + bank_index), address, word);
            end else if (kind == "qspec") begin
                scan = $fscanf(file, "%d %h", address, word);
                expected_qspec[address] = word[31:0];
                load(4'd3, address, 64'd0);
            end else if (kind == "side") begin
                scan = $fscanf(file, "%d %d %d %d %d", side_gain, side_lastnz, side_lsb, side_noise, side_forward);
            end else if (kind == "frame") begin
                scan = $fscanf(file, "%d %h", address, word);
                expected_frame[address] = word[31:0];
                if (address < frame_first) begin
                    frame_first = address;
                end
                if (address > frame_last) begin
                    frame_last = address;
                end
            end
        end
        $fclose(file);

        // one channel frame, with frame control's pulses
        @(negedge clk);
        rate_start = 1'b1;
        packer_start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        rate_start = 1'b0;
        packer_start = 1'b0;
        fork
            begin
                @(posedge clk iff rate_done);
                rate_end = cycle - start_cycle;
            end
            begin
                @(posedge clk iff coder_done);
                coder_end = cycle - start_cycle;
            end
        join
        repeat (side_delay) @(negedge clk);
        @(negedge clk);
        side_start = 1'b1;
        side_cycle = cycle;
        @(negedge clk);
        side_start = 1'b0;
        fork
            begin
                @(posedge clk iff packer_done);
                packer_end = cycle - side_cycle;
            end
            begin
                repeat (20000) @(posedge clk);
                $display("FAIL packer does not finish");
                $finish;
            end
        join_any
        disable fork;
        repeat (4) @(posedge clk);

        // results
        if (global_gain != 8'(side_gain) || lastnz != 8'(side_lastnz) || lsb_mode != 1'(side_lsb)
            || noise_level != 3'(side_noise)) begin
            $display("FAIL side gain %0d lastnz %0d lsb %0d noise %0d, expected %0d %0d %0d %0d",
                     global_gain, lastnz, lsb_mode, noise_level, side_gain, side_lastnz, side_lsb, side_noise);
            errors++;
        end
        if (forward_bytes != side_forward) begin
            $display("FAIL forward bytes %0d, expected %0d", forward_bytes, side_forward);
            errors++;
        end
        if (packer_bytes != nbytes) begin
            $display("FAIL frame_bytes %0d", packer_bytes);
            errors++;
        end
        for (int index = 0; index < 256; index++) begin
            if (index >= frame_first && index <= frame_last) begin
                if (frame_writes[index] != 1) begin
                    $display("FAIL frame word %0d written %0d times", index, frame_writes[index]);
                    errors++;
                end else if (frame_buffer[index] !== expected_frame[index]) begin
                    $display("FAIL frame word %0d %08h, expected %08h", index, frame_buffer[index],
                             expected_frame[index]);
                    errors++;
                end
            end else if (frame_writes[index] != 0) begin
                $display("FAIL word %0d outside the frame written", index);
                errors++;
            end
        end
        for (int index = 0; index < 256; index++) begin
            @(negedge clk);
            check_en = 1'b1;
            check_addr = 8'(index);
            @(negedge clk);
            check_en = 1'b0;
            check_addr = '0;
            repeat (3) @(negedge clk);
            if (qspec_rdata !== expected_qspec[index]) begin
                if (errors < 20) begin
                    $display("FAIL qspec word %0d %08h, expected %08h", index, qspec_rdata, expected_qspec[index]);
                end
                errors++;
            end
        end
        if (share_errors != 0) begin
            $display("FAIL %0d cycles with a shared port driven while not owned", share_errors);
            errors++;
        end

        $display("coding %s nbytes %0d: rate_done %0d cycles, coder_done %0d cycles, packer done %0d after side_start, forward %0d bytes",
                 path, nbytes, rate_end, coder_end, packer_end, forward_bytes);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
