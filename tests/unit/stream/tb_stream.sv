// ============================================================================
// tb_stream.sv : stream input, hand-off and output unit harness
// ============================================================================

module tb_stream;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int DESC_BITS = 42;
    localparam int CORE_HALF = 4340;
    localparam int LINK_HALF = 15625;
    localparam int CORE_RESET_CYCLES = 29;
    localparam int LINK_RESET_CYCLES = 8;
    localparam int MAX_BEATS = 65536;

    // ========================================================================
    // Options
    // ========================================================================

    string case_dir;
    string prefix_dir;
    bit    core_reset_between;
    string bad;
    int    sweep_runs;
    int    late_runs;
    int    errors;
    int    checked_beats;
    int    reset_count;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "";
        end
        if (!$value$plusargs("prefix=%s", prefix_dir)) begin
            prefix_dir = "";
        end
        core_reset_between = $test$plusargs("core_reset_between");
        if (!$value$plusargs("bad=%s", bad)) begin
            bad = "";
        end
        if (!$value$plusargs("sweep=%d", sweep_runs)) begin
            sweep_runs = 0;
        end
        if (!$value$plusargs("late_start=%d", late_runs)) begin
            late_runs = 0;
        end
        errors = 0;
        checked_beats = 0;
        reset_count = 0;
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic core_pin_n = 1'b0;
    logic link_pin_n = 1'b0;
    logic core_mem_clear;
    logic core_rst_n;
    logic link_mem_clear;
    logic link_rst_n;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(LINK_HALF) clk_link = ~clk_link;

    reset_sync u_core_reset (
        .clk(clk_core), .rst_n_in(core_pin_n), .test_mode(1'b0),
        .mem_clear(core_mem_clear), .rst_n(core_rst_n)
    );
    reset_sync u_link_reset (
        .clk(clk_link), .rst_n_in(link_pin_n), .test_mode(1'b0),
        .mem_clear(link_mem_clear), .rst_n(link_rst_n)
    );

    // ========================================================================
    // Units under test
    // ========================================================================

    logic [31:0] s_tdata;
    logic        s_tuser;
    logic        s_tlast;
    logic        s_tvalid;
    logic        s_tready;
    logic [31:0] m_tdata;
    logic [3:0]  m_tkeep;
    logic        m_tuser;
    logic        m_tlast;
    logic        m_tvalid;
    logic        m_tready;

    logic        pcm_en;
    logic [8:0]  pcm_addr;
    logic        pcm_half;
    logic [15:0] pcm_data0;
    logic [15:0] pcm_data1;
    logic        pcm_ready;
    logic        tbl_en;
    logic [1:0]  tbl_sel;
    logic [8:0]  tbl_addr;
    logic [63:0] tbl_wdata;
    logic        stat_en;
    logic [7:0]  stat_addr;
    logic [31:0] stat_wdata;
    logic        stat_ready;
    logic        si_push;
    logic [DESC_BITS-1:0] si_desc;
    logic        si_ready;
    logic        handoff_ready;
    logic        frame_valid;
    logic [8:0]  frame_base;
    logic [8:0]  frame_budget0;
    logic [8:0]  frame_budget1;
    logic        frame_taken;
    logic        frame_release;
    logic        frame_dropped;
    logic        frame_flushed;
    logic        encoder_idle;
    logic        commit_start;
    logic        commit_done;
    logic [95:0] perf_counts;

    logic        fc_push;
    logic [DESC_BITS-1:0] fc_desc;
    logic        fc_ready;
    logic [3:0]  slot_busy;
    logic        so_valid;
    logic [DESC_BITS-1:0] so_desc;
    logic        so_pop;
    logic [1:0]  fbb_en;
    logic [15:0] fbb_addr;
    logic [63:0] fbb_rdata;

    logic        packer_en;
    logic        packer_channel;
    logic [7:0]  packer_addr;
    logic [31:0] packer_data;
    logic [1:0]  fba_en;
    logic [15:0] fba_addr;
    logic [63:0] fba_wdata;

    stream_in #(.DESC_BITS(DESC_BITS)) u_stream_in (
        .clk(clk_core), .test_mode(1'b0), .rst_n(core_rst_n),
        .s_axis_tdata(s_tdata), .s_axis_tuser(s_tuser), .s_axis_tlast(s_tlast),
        .s_axis_tvalid(s_tvalid), .s_axis_tready(s_tready),
        .pcm_en(pcm_en), .pcm_addr(pcm_addr), .pcm_half(pcm_half),
        .pcm_data0(pcm_data0), .pcm_data1(pcm_data1), .pcm_ready(pcm_ready),
        .tbl_en(tbl_en), .tbl_sel(tbl_sel), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata),
        .stat_en(stat_en), .stat_addr(stat_addr), .stat_wdata(stat_wdata), .stat_ready(stat_ready),
        .desc_push(si_push), .desc(si_desc), .desc_ready(si_ready), .handoff_ready(handoff_ready),
        .frame_valid(frame_valid), .frame_base(frame_base),
        .frame_budget0(frame_budget0), .frame_budget1(frame_budget1),
        .frame_taken(frame_taken), .frame_release(frame_release), .frame_dropped(frame_dropped),
        .frame_flushed(frame_flushed), .encoder_idle(encoder_idle),
        .commit_start(commit_start), .commit_done(commit_done), .perf_counts(perf_counts)
    );

    frame_handoff #(.DESC_BITS(DESC_BITS)) u_handoff (
        .clk_core(clk_core), .test_mode(1'b0), .core_rst_n(core_rst_n), .clk_link(clk_link), .link_rst_n(link_rst_n),
        .fc_push(fc_push), .fc_desc(fc_desc), .fc_ready(fc_ready),
        .si_push(si_push), .si_desc(si_desc), .si_ready(si_ready),
        .handoff_ready(handoff_ready), .slot_busy(slot_busy),
        .desc_valid(so_valid), .desc(so_desc), .desc_pop(so_pop)
    );

    stream_out #(.DESC_BITS(DESC_BITS)) u_stream_out (
        .clk(clk_link), .rst_n(link_rst_n),
        .desc_valid(so_valid), .desc(so_desc), .desc_pop(so_pop),
        .fb_en(fbb_en), .fb_addr(fbb_addr), .fb_rdata(fbb_rdata),
        .m_axis_tdata(m_tdata), .m_axis_tkeep(m_tkeep), .m_axis_tuser(m_tuser),
        .m_axis_tlast(m_tlast), .m_axis_tvalid(m_tvalid), .m_axis_tready(m_tready)
    );

    // port A sharing as in the top
    assign stat_ready = ~(packer_en & ~packer_channel);
    assign fba_en[0] = (packer_en & ~packer_channel) | (stat_en & stat_ready);
    assign fba_en[1] = packer_en & packer_channel;
    assign fba_addr[7:0] = (packer_en & ~packer_channel) ? packer_addr : stat_addr;
    assign fba_addr[15:8] = packer_addr;
    assign fba_wdata[31:0] = (packer_en & ~packer_channel) ? packer_data : stat_wdata;
    assign fba_wdata[63:32] = packer_data;

    sram_2p u_fbuf_ram0 (
        .clk_a(clk_core), .test_mode(1'b0), .mem_clear_a(core_mem_clear),
        .a_en(fba_en[0]), .a_addr(fba_addr[7:0]), .a_wdata(fba_wdata[31:0]),
        .clk_b(clk_link), .mem_clear_b(link_mem_clear),
        .b_en(fbb_en[0]), .b_addr(fbb_addr[7:0]), .b_rdata(fbb_rdata[31:0])
    );
    sram_2p u_fbuf_ram1 (
        .clk_a(clk_core), .test_mode(1'b0), .mem_clear_a(core_mem_clear),
        .a_en(fba_en[1]), .a_addr(fba_addr[15:8]), .a_wdata(fba_wdata[63:32]),
        .clk_b(clk_link), .mem_clear_b(link_mem_clear),
        .b_en(fbb_en[1]), .b_addr(fbb_addr[15:8]), .b_rdata(fbb_rdata[63:32])
    );

    // ========================================================================
    // Stimulus: case files or the reset sweep
    // ========================================================================

    logic [35:0] in_beats [MAX_BEATS];
    logic [39:0] out_beats [MAX_BEATS];
    int          in_count;
    int          out_count;
    int          prefix_in;
    int          prefix_out;
    int          sequence_offset [3];

    // expected frame packets per channel, as index of their header beat
    int frame_heads [2][$];

    function automatic logic [31:0] pattern(input int tag, input int word);
        logic [31:0] value;
        value = 32'h9E3779B9 * (tag + 1) ^ (32'h85EBCA6B * (word + 7));
        return value ^ (value >> 13);
    endfunction

    // The prefix (boot) is sent first, and the case's sequence numbers are
    // moved on by the packets that the prefix sent.
    task automatic load_files(input string folder);
        int first;
        $readmemh({folder, "/stream_in.hex"}, in_beats, in_count);
        $readmemh({folder, "/stream_out.hex"}, out_beats, out_count);
        while (in_beats[in_count] != 36'hF00000000) begin
            in_count++;
        end
        first = out_count;
        while (out_beats[out_count] != 40'hFF00000000) begin
            if (out_count == first || out_beats[out_count - 1][36]) begin
                int kind;
                kind = out_beats[out_count][37] ? 2 : int'(out_beats[out_count][30]);
                out_beats[out_count][29:25] = out_beats[out_count][29:25] + 5'(sequence_offset[kind]);
                if (!out_beats[out_count][37]) begin
                    frame_heads[out_beats[out_count][30]].push_back(out_count);
                end
            end
            out_count++;
        end
    endtask

    function automatic void count_sequences();
        for (int index = 0; index < out_count; index++) begin
            if (index == 0 || out_beats[index - 1][36]) begin
                sequence_offset[out_beats[index][37] ? 2 : int'(out_beats[index][30])]++;
            end
        end
    endfunction

    initial begin
        in_count = 0;
        out_count = 0;
        sequence_offset[0] = 0;
        sequence_offset[1] = 0;
        sequence_offset[2] = 0;
        if (case_dir != "") begin
            if (prefix_dir != "") begin
                load_files(prefix_dir);
                count_sequences();
            end
            prefix_in = in_count;
            prefix_out = out_count;
            load_files(case_dir);
            if (bad == "extra") begin
                out_count = out_count - 5;
            end
            if (bad == "truncate") begin
                in_count = in_count - 200;
            end
            $display("case %s: %0d input beats, %0d output beats", case_dir, in_count, out_count);
        end
    end

    // ========================================================================
    // Host: input driver
    // ========================================================================

    int  host_epoch;
    int  ready_percent;
    bit  host_abort;

    task automatic send(input logic user, input logic last, input logic [31:0] data);
        s_tvalid = 1'b1;
        s_tuser = user;
        s_tlast = last;
        s_tdata = data;
        forever begin
            bit taken;
            taken = (s_tready === 1'b1);
            @(negedge clk_core);
            if (taken || host_abort) begin
                break;
            end
        end
        s_tvalid = 1'b0;
        while (($urandom % 100) < 20 && !host_abort) begin
            @(negedge clk_core);
        end
    endtask

    function automatic logic [31:0] header(input int op, input int target, input int address, input int count);
        return {op[3:0], 2'b00, target[1:0], 3'b000, address[8:0], 1'b0, count[10:0]};
    endfunction

    task automatic send_frame(input int number);
        for (int beat = 0; beat < 480 && !host_abort; beat++) begin
            send(1'b0, beat == 479, {16'(number * 31 + beat * 7), 16'(number * 17 - beat)});
        end
    endtask

    // ========================================================================
    // Frame control stand-in
    // ========================================================================

    logic [8:0] pending_base [$];
    logic [8:0] pending_budget0 [$];
    logic [8:0] pending_budget1 [$];
    bit         fc_busy;
    int         frame_tag;
    int         case_frames [2];
    bit         fc_ignore_slots;
    bit         channel_flushed;

    assign encoder_idle = ~fc_busy & (pending_base.size() == 0);

    always @(posedge clk_core) begin
        if (core_rst_n && frame_valid) begin
            pending_base.push_back(frame_base);
            pending_budget0.push_back(frame_budget0);
            pending_budget1.push_back(frame_budget1);
        end
    end

    task automatic fc_clear();
        fc_push = 1'b0;
        packer_en = 1'b0;
        frame_taken = 1'b0;
        frame_release = 1'b0;
        frame_dropped = 1'b0;
        frame_flushed = 1'b0;
        channel_flushed = 1'b0;
        commit_done = 1'b0;
        fc_busy = 1'b0;
        pending_base.delete();
        pending_budget0.delete();
        pending_budget1.delete();
    endtask

    // codes one channel frame: waits, writes its slot and pushes it
    task automatic code_channel(input int channel, input int slot, input int nbytes);
        int words;
        int head;
        int tag;
        words = (nbytes + 3) / 4;
        repeat (50 + $urandom % 400) @(negedge clk_core);
        tag = frame_tag;
        frame_tag++;
        if (case_dir != "") begin
            head = frame_heads[channel][case_frames[channel]];
            case_frames[channel]++;
            if (out_beats[head][24:16] != 9'(nbytes + (bad == "budget" ? 1 : 0))) begin
                fail($sformatf("channel %0d frame budget %0d, the case expects %0d",
                               channel, nbytes, out_beats[head][24:16]));
            end
        end
        for (int word = 0; word < words; word++) begin
            packer_en = 1'b1;
            packer_channel = channel[0];
            packer_addr = 8'(100 * slot + word);
            if (case_dir != "") begin
                packer_data = out_beats[head + 1 + word][31:0];
            end else begin
                packer_data = pattern(tag, word) + ((bad == "data" && word == 2) ? 32'd1 : 32'd0);
            end
            @(negedge clk_core);
            packer_en = 1'b0;
            while (($urandom % 100) < 10) begin
                @(negedge clk_core);
            end
        end
        fc_push = 1'b1;
        fc_desc = {1'b0, channel[0], 8'(100 * slot), 7'(words + (bad == "tlast" ? 1 : 0)), 9'(nbytes), 16'(tag)};
        forever begin
            bit taken;
            bit flushed;
            taken = fc_ready;
            flushed = ~handoff_ready;
            @(negedge clk_core);
            if (taken) begin
                break;
            end
            if (flushed) begin
                channel_flushed = 1'b1;
                break;
            end
        end
        fc_push = 1'b0;
        if (bad == "duplicate" && (tag % 8) == 3) begin
            fc_push = 1'b1;
            forever begin
                bit taken;
                taken = fc_ready;
                @(negedge clk_core);
                if (taken) begin
                    break;
                end
            end
            fc_push = 1'b0;
        end
    endtask

    task automatic fc_main();
        logic [8:0] budget0;
        logic [8:0] budget1;
        int slot0;
        int slot1;
        forever begin
            @(negedge clk_core);
            if (commit_start) begin
                fc_busy = 1'b1;
                repeat (512) @(negedge clk_core);
                commit_done = 1'b1;
                @(negedge clk_core);
                commit_done = 1'b0;
                fc_busy = 1'b0;
            end else if (pending_base.size() != 0) begin
                fc_busy = 1'b1;
                void'(pending_base.pop_front());
                budget0 = pending_budget0.pop_front();
                budget1 = pending_budget1.pop_front();
                slot0 = slot_busy[0] ? 1 : 0;
                slot1 = slot_busy[2] ? 1 : 0;
                if (fc_ignore_slots) begin
                    slot0 = 1 - slot0;
                    slot1 = 1 - slot1;
                end
                if (fc_ignore_slots || ((~slot_busy[0] | ~slot_busy[1]) & (~slot_busy[2] | ~slot_busy[3])
                                        & handoff_ready)) begin
                    frame_taken = 1'b1;
                    @(negedge clk_core);
                    frame_taken = 1'b0;
                    channel_flushed = 1'b0;
                    code_channel(0, slot0, budget0);
                    code_channel(1, slot1, budget1);
                    frame_release = 1'b1;
                    frame_flushed = channel_flushed;
                end else begin
                    if ($test$plusargs("verbose")) begin
                        $display("%0t ps: frame dropped, slot_busy %b, handoff_ready %b",
                                 $time, slot_busy, handoff_ready);
                    end
                    frame_dropped = 1'b1;
                    frame_release = 1'b1;
                end
                @(negedge clk_core);
                frame_release = 1'b0;
                frame_dropped = 1'b0;
                frame_flushed = 1'b0;
                fc_busy = 1'b0;
            end
        end
    endtask

    initial begin
        fc_clear();
        frame_tag = 0;
        case_frames[0] = 0;
        case_frames[1] = 0;
        fc_ignore_slots = (bad == "slots");
        perf_counts = {16'd11, 16'd22, 16'd33, 16'd44, 16'd55, 16'd66};
        forever begin
            wait (core_rst_n === 1'b1);
            fork
                fc_main();
                @(negedge core_rst_n);
            join_any
            disable fork;
            fc_clear();
        end
    end

    always @(negedge clk_core) begin
        if ($test$plusargs("verbose") && u_stream_in.pop && u_stream_in.state == 3'd2
            && (u_stream_in.head_last || u_stream_in.head_user || u_stream_in.sample == 9'd479)) begin
            $display("%0t ps: PCM beat %0d user %0d last %0d", $time, u_stream_in.sample,
                     u_stream_in.head_user, u_stream_in.head_last);
        end
    end

    always @(posedge clk_core) begin
        if ($test$plusargs("verbose") && u_stream_in.pop && u_stream_in.state != 3'd2) begin
            $display("%0t ps: state %0d pop user %0d last %0d data %08h remaining %0d", $time,
                     u_stream_in.state, u_stream_in.head_user, u_stream_in.head_last,
                     u_stream_in.head_data, u_stream_in.remaining);
        end
    end

    always @(posedge clk_core) begin
        if (core_rst_n && u_stream_in.pin_beat && u_stream_in.buffer_count == 3'd4 && !u_stream_in.pop) begin
            fail("input buffer overflow");
        end
    end

    // table writes, kept for a comparison with the model's image
    logic [63:0] table_memory [4][512];

    initial begin
        for (int target = 0; target < 4; target++) begin
            for (int address = 0; address < 512; address++) begin
                table_memory[target][address] = 64'd0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (core_rst_n && tbl_en) begin
            table_memory[tbl_sel][tbl_addr] = tbl_wdata;
        end
    end

    task automatic dump_tables();
        string path;
        int file;
        if ($value$plusargs("tables=%s", path)) begin
            file = $fopen(path, "w");
            for (int target = 0; target < 4; target++) begin
                for (int address = 0; address < 512; address++) begin
                    $fwrite(file, "%016h\n", table_memory[target][address]);
                end
            end
            $fclose(file);
        end
    endtask

    // ========================================================================
    // Encoder reads of the PCM history
    // ========================================================================

    always @(posedge clk_core) begin
        pcm_ready <= ($urandom % 100) >= 25;
    end

    // ========================================================================
    // Checks: PCM placement
    // ========================================================================

    logic [15:0] pcm_memory [2][1024];
    logic [31:0] sent_words [$];
    logic [31:0] run_words [480];
    int          run_length;
    int          valid_count;

    always @(posedge clk_core) begin
        if (core_rst_n && pcm_en && pcm_ready) begin
            pcm_memory[0][{pcm_addr, pcm_half}] = pcm_data0;
            pcm_memory[1][{pcm_addr, pcm_half}] = pcm_data1;
        end
        if (!core_rst_n || commit_done) begin
            sent_words.delete();
            valid_count = 0;
        end
        if (s_tvalid && s_tready) begin
            if (s_tuser) begin
                run_length = -100000;
            end else begin
                if (run_length >= 0 && run_length < 480) begin
                    run_words[run_length] = s_tdata;
                end
                run_length++;
            end
            if (s_tlast) begin
                if (run_length == 480 && bad != "record") begin
                    for (int sample = 0; sample < 480; sample++) begin
                        sent_words.push_back(run_words[sample]);
                    end
                end
                run_length = 0;
            end
        end
        if (core_rst_n && frame_valid) begin
            if (sent_words.size() < 480) begin
                fail("frame_valid without a complete frame on the input");
            end else begin
                logic [31:0] words [480];
                for (int sample = 0; sample < 480; sample++) begin
                    words[sample] = sent_words.pop_front();
                end
                if (bad == "pcm") begin
                    words[100] = ~words[100];
                end
                if (frame_base != 9'(240 * (valid_count + (bad == "base" ? 1 : 0)))) begin
                    fail($sformatf("frame %0d base %0d", valid_count, frame_base));
                end
                for (int sample = 0; sample < 480; sample++) begin
                    if ({pcm_memory[1][10'(2 * frame_base + sample)], pcm_memory[0][10'(2 * frame_base + sample)]}
                        != words[sample]) begin
                        fail($sformatf("frame %0d sample %0d in the PCM history", valid_count, sample));
                        break;
                    end
                end
            end
            valid_count++;
        end
    end

    // ========================================================================
    // Checks: ports in reset, AXI stability, port A against port B
    // ========================================================================

    logic [31:0] held_data;
    logic        held_valid;

    always @(posedge clk_core) begin
        if (!core_rst_n && s_tready) begin
            fail("s_axis_tready high while the core logic is in reset");
        end
    end

    // Frame slots are tracked from the push to the pop of their packet,
    // and forgotten when the hand-off reports empty after a reset.
    int  slot_tag [4] = '{-1, -1, -1, -1};
    logic handoff_ready_before;

    always @(posedge clk_core) begin
        if (fc_push && fc_ready) begin
            slot_tag[{fc_desc[DESC_BITS-2], fc_desc[DESC_BITS-3 -: 8] >= 8'd100}] = int'(fc_desc[15:0]);
        end
        if (handoff_ready && !handoff_ready_before) begin
            slot_tag = '{-1, -1, -1, -1};
        end
        handoff_ready_before <= handoff_ready;
        if (packer_en && slot_tag[{packer_channel, packer_addr >= 8'd100}] != -1) begin
            fail($sformatf("port A writes buffer %0d word %0d, whose slot is queued or being sent",
                           packer_channel, packer_addr));
        end
    end

    always @(posedge clk_link) begin
        if (link_rst_n && so_valid && so_pop && !so_desc[DESC_BITS-1]) begin
            if (slot_tag[{so_desc[DESC_BITS-2], so_desc[DESC_BITS-3 -: 8] >= 8'd100}] == int'(so_desc[15:0])) begin
                slot_tag[{so_desc[DESC_BITS-2], so_desc[DESC_BITS-3 -: 8] >= 8'd100}] = -1;
            end
        end
    end

    always @(posedge clk_link) begin
        if (!link_rst_n && m_tvalid) begin
            fail("m_axis_tvalid high while the link logic is in reset");
        end
        if (link_rst_n && held_valid && !(m_tvalid && !(bad == "valid" && ($urandom % 4) == 0))) begin
            fail("m_axis_tvalid fell before the beat was taken");
        end
        if (link_rst_n && held_valid && m_tdata != held_data) begin
            fail("m_axis_tdata changed before the beat was taken");
        end
        held_valid <= link_rst_n && m_tvalid && !m_tready;
        held_data <= m_tdata;
        if (bad == "stable" && m_tvalid && !m_tready && ($urandom % 4) == 0) begin
            held_data <= ~m_tdata;
        end
    end

    // ========================================================================
    // Checks: output against the case, or packet rules in the sweep
    // ========================================================================

    int  out_index;
    int  packet_beat;
    int  packet_words;
    bit  packet_stats;
    bit  packet_status;
    int  last_tag;
    int  packet_tag;
    time tag_pushed [int];
    time core_reset_at;
    bit  tag_seen [int];

    always @(posedge clk_core) begin
        if (fc_push && fc_ready && !(bad == "unqueued" && fc_desc[15:0] >= 16'd2)) begin
            tag_pushed[int'(fc_desc[15:0])] = $time;
        end
    end

    always @(negedge core_rst_n) begin
        core_reset_at = $time;
    end

    // A packet queued before a core reset may start only until the link
    // side sees the flush request, two to three link edges after it.
    always @(posedge clk_link) begin
        if (link_rst_n && u_stream_out.start && !so_desc[DESC_BITS-1]) begin
            if (tag_pushed.exists(int'(so_desc[15:0])) && tag_pushed[int'(so_desc[15:0])] < core_reset_at
                && $time > core_reset_at + 4 * 2 * LINK_HALF) begin
                fail($sformatf("frame packet %0d, queued before a core reset, started after the flush",
                               so_desc[15:0]));
            end
        end
    end

    // A packet queued before a core reset shows its first beat at most six
    // link cycles after the reset acts, three for the flush request to arrive
    // and three from the start. The monitor sees the beat one edge later.
    time entry_pushed [4];
    time start_queued;
    bit  packet_shown;
    int  late_packets;

    always @(posedge clk_core) begin
        if (core_rst_n && u_handoff.push) begin
            entry_pushed[u_handoff.write_bin[1:0]] = $time;
        end
    end

    // bad input: the flush request reaches the link side late
    always @(negedge core_rst_n) begin
        if (bad == "late") begin
            force u_handoff.core_request_seen = 1'b0;
            repeat (6) @(posedge clk_link);
            release u_handoff.core_request_seen;
        end
    end

    always @(posedge clk_link) begin
        if (!link_rst_n) begin
            packet_shown = 1'b0;
        end else begin
            if (u_stream_out.start) begin
                start_queued = entry_pushed[u_handoff.read_bin[1:0]];
            end
            if (m_tvalid && !packet_shown) begin
                packet_shown = 1'b1;
                if (start_queued < core_reset_at) begin
                    late_packets++;
                    if ($time > core_reset_at + 7 * 2 * LINK_HALF) begin
                        fail($sformatf("packet queued before a core reset shows its first beat %0d ps after it",
                                       $time - core_reset_at));
                    end
                end
            end
            if (m_tvalid && m_tready && m_tlast) begin
                packet_shown = 1'b0;
            end
        end
    end

    always @(posedge clk_link) begin
        if (!link_rst_n) begin
            packet_beat = 0;
        end else if (m_tvalid && m_tready) begin
            if (case_dir != "") begin
                check_case_beat();
            end else begin
                check_sweep_beat();
            end
            packet_beat = m_tlast ? 0 : packet_beat + 1;
            checked_beats++;
        end
    end

    // packet timing with m_axis_tready held at 1
    int  span_first;
    int  link_cycle;
    int  longest_gap;
    int  previous_beat;

    always @(posedge clk_link) begin
        link_cycle++;
        if (link_rst_n && m_tvalid && m_tready) begin
            if (packet_beat == 0) begin
                span_first = link_cycle;
            end else if (link_cycle - previous_beat > longest_gap) begin
                longest_gap = link_cycle - previous_beat;
            end
            previous_beat = link_cycle;
            if (m_tlast && $test$plusargs("timing")) begin
                $display("packet of %0d beats in %0d link cycles", packet_beat + 1, link_cycle - span_first + 1);
            end
        end
    end

    task automatic check_case_beat();
        logic [39:0] want;
        logic [31:0] mask;
        if (out_index >= out_count) begin
            fail("more output beats than the case expects");
            return;
        end
        want = out_beats[out_index];
        if (bad == "compare" && out_index == out_count / 2) begin
            want[0] = ~want[0];
        end
        mask = 32'hFFFFFFFF;
        if (packet_beat == 0) begin
            packet_stats = m_tuser && (m_tdata[15:12] == 4'd3) && (m_tdata[7:0] == 8'd0);
            if (!m_tuser) begin
                mask = 32'hFFFF0000;
            end
        end else if (packet_stats && packet_beat >= 5) begin
            mask = 32'd0;
        end
        if ({m_tuser, m_tlast, m_tkeep} != want[37:32] || ((m_tdata ^ want[31:0]) & mask) != 0) begin
            fail($sformatf("output beat %0d is %0d%0d %h %08h, expected %010h",
                           out_index, m_tuser, m_tlast, m_tkeep, m_tdata, want));
        end
        out_index++;
    endtask

    task automatic check_sweep_beat();
        if (packet_beat == 0) begin
            packet_status = m_tdata[31];
            packet_words = (int'(m_tdata[24:16]) + 3) / 4;
            packet_tag = int'(m_tdata[15:0]);
            if ((m_tuser ^ (bad == "tuser")) != m_tdata[31]) begin
                fail("TUSER differs from the packet type");
            end
            if (!packet_status) begin
                if (!tag_pushed.exists(packet_tag)) begin
                    fail($sformatf("frame packet %0d was never queued", packet_tag));
                end
                if (tag_seen.exists(packet_tag) || packet_tag <= last_tag) begin
                    fail($sformatf("frame packet %0d sent again or out of order", packet_tag));
                end
                tag_seen[packet_tag] = 1'b1;
                last_tag = packet_tag;
            end
        end else begin
            if ((m_tuser ^ (bad == "tuser")) != packet_status) begin
                fail("TUSER changed inside a packet");
            end
            if (!packet_status && m_tdata != (pattern(packet_tag, packet_beat - 1) & {{8{m_tkeep[3]}},
                {8{m_tkeep[2]}}, {8{m_tkeep[1]}}, {8{m_tkeep[0]}}})) begin
                fail($sformatf("frame packet %0d word %0d is %08h", packet_tag, packet_beat - 1, m_tdata));
            end
        end
        if (m_tlast != (packet_beat == packet_words)) begin
            fail($sformatf("TLAST at beat %0d of a %0d-word packet", packet_beat, packet_words));
        end
    endtask

    // ========================================================================
    // Link side sink
    // ========================================================================

    int link_stall;

    always @(negedge clk_link) begin
        if (link_stall > 0) begin
            m_tready = 1'b0;
            link_stall = link_stall - 1;
        end else begin
            m_tready = ($urandom % 100) < ready_percent;
            if (($urandom % 500) == 0) begin
                link_stall = 20 + $urandom % 200;
            end
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    time last_reset_at;

    task automatic core_reset(input int cycles);
        last_reset_at = $time;
        host_abort = 1'b1;
        core_pin_n = 1'b0;
        if (bad == "reset") begin
            force s_tready = 1'b1;
        end
        repeat (cycles) @(posedge clk_core);
        #(1000 + $urandom % 3000);
        release s_tready;
        core_pin_n = 1'b1;
        reset_count++;
    endtask

    task automatic link_reset(input int cycles);
        last_reset_at = $time;
        link_pin_n = 1'b0;
        if (bad == "linkreset") begin
            force m_tvalid = 1'b1;
        end
        repeat (cycles) @(posedge clk_link);
        release m_tvalid;
        #(1000 + $urandom % 20000);
        link_pin_n = 1'b1;
        reset_count++;
    endtask

    // core and link resets together, overlapping by a random offset
    task automatic both_reset();
        fork
            core_reset(CORE_RESET_CYCLES);
            begin
                #($urandom % 20000);
                link_reset(LINK_RESET_CYCLES);
            end
        join
    endtask

    // ========================================================================
    // Sweep host: boot, frames and statistics, interrupted by resets
    // ========================================================================

    task automatic host_epoch_run();
        int number;
        host_abort = 1'b0;
        send(1'b0, 1'b1, 32'd0);
        send(1'b1, 1'b0, header(1, 0, 0, 1));
        send(1'b1, 1'b1, 32'(20 + $urandom % 381));
        send(1'b1, 1'b0, header(1, 1, 0, 1));
        send(1'b1, 1'b1, 32'(20 + $urandom % 381));
        send(1'b1, 1'b1, header(2, 0, 0, 0));
        number = 0;
        while (!host_abort) begin
            send_frame(number);
            number++;
            if (($urandom % 4) == 0) begin
                send(1'b1, 1'b1, header(3, 0, 0, 0));
            end
        end
    endtask

    // a reset placed by event: a push, a pop, or a beat of a packet
    task automatic wait_event(input int kind, input int offset);
        fork
            wait_event_body(kind, offset);
            #(2_000_000_000);
        join_any
        disable fork;
    endtask

    task automatic wait_event_body(input int kind, input int offset);
        case (kind)
            0: begin
                @(posedge clk_core iff (fc_push && fc_ready));
                repeat (offset) @(posedge clk_core);
            end
            1: begin
                @(posedge clk_link iff so_pop);
                repeat (offset) @(posedge clk_link);
            end
            default: begin
                @(posedge clk_link iff (m_tvalid && m_tready && !m_tlast));
                repeat (offset) @(posedge clk_link iff (m_tvalid && m_tready));
            end
        endcase
    endtask

    task automatic sweep();
        if (bad == "flush") begin
            wait (handoff_ready === 1'b1);
            force u_handoff.core_request_seen = 1'b0;
        end
        for (int run = 0; run < sweep_runs; run++) begin
            int kind;
            int which;
            int offset;
            kind = run % 3;
            which = (run / 3) % 3;
            offset = (run / 9) % 24;
            fork
                host_epoch_run();
                begin
                    wait_event(kind, offset);
                    case (which)
                        0: core_reset(CORE_RESET_CYCLES);
                        1: link_reset(LINK_RESET_CYCLES);
                        default: both_reset();
                    endcase
                    host_abort = 1'b1;
                end
            join
            @(negedge clk_core);
            s_tvalid = 1'b0;
            repeat (4 + $urandom % 20) @(negedge clk_core);
        end
    endtask

    // ========================================================================
    // Directed host: core resets during a status hand-off
    // ========================================================================

    // Each run places the core reset one core cycle later after a budget
    // request, so that some resets meet the link side starting its status.
    task automatic late_start();
        for (int run = 0; run < late_runs; run++) begin
            host_abort = 1'b0;
            // one-beat PCM packet ends the discard
            send(1'b0, 1'b1, 32'd0);
            send(1'b1, 1'b0, header(1, run % 2, 0, 1));
            send(1'b1, 1'b1, 32'(100 + run % 300));
            repeat (run % 32) @(negedge clk_core);
            core_reset(CORE_RESET_CYCLES);
            wait (handoff_ready === 1'b1);
            repeat (30 + run % 5) @(negedge clk_link);
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        s_tvalid = 1'b0;
        s_tuser = 1'b0;
        s_tlast = 1'b0;
        s_tdata = 32'd0;
        m_tready = 1'b0;
        link_stall = 0;
        held_valid = 1'b0;
        out_index = 0;
        link_cycle = 0;
        longest_gap = 0;
        previous_beat = 0;
        packet_beat = 0;
        last_tag = -1;
        core_reset_at = 0;
        start_queued = 0;
        packet_shown = 1'b0;
        late_packets = 0;
        run_length = 0;
        valid_count = 0;
        host_abort = 1'b0;
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 70;
        end
        if (bad == "hold") begin
            ready_percent = 0;
        end
        #1;
        fork
            core_reset(CORE_RESET_CYCLES);
            link_reset(LINK_RESET_CYCLES);
        join
        repeat (10) @(negedge clk_core);
        if (bad == "overflow") begin
            force s_tready = 1'b1;
        end

        if (case_dir != "") begin
            host_abort = 1'b0;
            for (int index = 0; index < in_count; index++) begin
                if (index == prefix_in && core_reset_between) begin
                    wait (out_index >= prefix_out);
                    core_reset(CORE_RESET_CYCLES);
                    host_abort = 1'b0;
                    repeat (10) @(negedge clk_core);
                end
                send(in_beats[index][33], in_beats[index][32], in_beats[index][31:0]);
            end
            fork
                wait (out_index >= out_count);
                #(200_000_000);
            join_any
            disable fork;
            repeat (200) @(posedge clk_link);
            if (out_index != out_count) begin
                fail($sformatf("%0d of %0d output beats arrived", out_index, out_count));
            end
            if (case_frames[0] != frame_heads[0].size() || case_frames[1] != frame_heads[1].size()) begin
                fail("not every expected frame was coded");
            end
            dump_tables();
        end else if (late_runs != 0) begin
            late_start();
            repeat (200) @(posedge clk_link);
            if (late_packets == 0) begin
                fail("no packet queued before a core reset was sent after it");
            end
            $display("late start: %0d core resets, %0d packets queued before one and sent after it",
                     late_runs, late_packets);
        end else begin
            if (sweep_runs == 0) begin
                fail("no case and no sweep given");
            end
            sweep();
            host_abort = 1'b0;
            fork
                host_epoch_run();
                begin
                    repeat (40000) @(negedge clk_core);
                    host_abort = 1'b1;
                end
            join
            repeat (3000) @(posedge clk_link);
            if (tag_seen.num() == 0) begin
                fail("no frame packet arrived");
            end
            foreach (tag_pushed[tag]) begin
                if (tag_pushed[tag] > last_reset_at + 64'd2_000_000 && !tag_seen.exists(tag)) begin
                    fail($sformatf("frame packet %0d, queued after the last reset, never sent", tag));
                end
            end
            $display("sweep: %0d runs, %0d resets, %0d frames queued, %0d sent",
                     sweep_runs, reset_count, tag_pushed.num(), tag_seen.num());
        end

        $display("%0d output beats checked, longest gap inside a packet %0d link cycles",
                 checked_beats, longest_gap);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
