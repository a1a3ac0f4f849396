// ============================================================================
// lc3e_tb.sv : self-checking top-level testbench
// ============================================================================

module lc3e_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real LINK_PERIOD    = 31.25;
    localparam real RESET_MIN_NS   = 250.0;
    localparam int  LINK_RESET_MIN = 8;
    localparam int  CORE_RESET_MIN = 29;
    localparam int  RESET_LAG      = 4;
    localparam int  RELEASE_LAG    = 5;
    localparam int  IN_DEPTH       = 32768;
    localparam int  OUT_DEPTH      = 8192;
    localparam int  MAX_ERRORS     = 10;

    // stage budgets and the channel frame limit, in clk_core cycles
    localparam int MDCT_BUDGET = 3520;
    localparam int SNS_BUDGET  = 1000;
    localparam int TNS_BUDGET  = 2200;
    localparam int LTPF_BUDGET = 3800;
    localparam int RATE_BUDGET = 3800;
    localparam int FRAME_LIMIT = 12000;

    // entry states of the expected list
    localparam int REQUIRED = 0;
    localparam int OPTIONAL = 1;
    localparam int MATCHED  = 2;
    localparam int LOST     = 3;

    // status word 1
    localparam int DISCARD_FLAG_BIT = 17;

    // configuration operations
    localparam logic [3:0] OP_LOAD   = 4'd0;
    localparam logic [3:0] OP_BUDGET = 4'd1;
    localparam logic [3:0] OP_COMMIT = 4'd2;
    localparam logic [3:0] OP_STATS  = 4'd3;

    // tready patterns
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;

    // ========================================================================
    // Clocks, resets and the design
    // ========================================================================

    // Gate-level runs fill uninitialised bench variables at random, so what
    // acts before the main process starts gets its value here.
    real core_period = 8.680;
    real watchdog_us;
    string test_name;
    int seed;

    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;
    logic clocks_on = 1'b0;

    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [3:0]  m_axis_tkeep;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic [7:0]  scan_out;

    // The link clock starts at a random phase so that the crossings are
    // exercised at a different alignment in every run.
    real link_phase;

    initial begin : core_clock
        wait (clocks_on);
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin : link_clock
        wait (clocks_on);
        #(link_phase);
        forever begin
            #(LINK_PERIOD / 2.0);
            clk_link = ~clk_link;
        end
    end

    lc3e dut (
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .clk_link(clk_link),
        .link_rst_n(link_rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready)
    );

    axis_checks u_m_axis_checks (
        .clk(clk_link),
        .rst_n(link_rst_n),
        .tdata(m_axis_tdata),
        .tkeep(m_axis_tkeep),
        .tuser(m_axis_tuser),
        .tlast(m_axis_tlast),
        .tvalid(m_axis_tvalid),
        .tready(m_axis_tready)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    int          ready_mode;
    int          ready_percent;
    int          ready_long_low;
    logic [39:0] obs_beats [$];
    bit          port_busy;
    int          sequence_count [3];
    int          link_low_edges;
    int          link_high_edges;
    bit          power_on_done;
    bit          counts_loose;
    bit          link_marking;
    int          purge_limit;
    real         purge_time;
    int          frame_cycles_max;
    real         latency_max;
    int          latency_frames;
    int          stage_cycles [6];
    bit          stage_seen;
    int          packets_seen;
    bit          record_figures;
    int          last_frame_cycles;
    bit          last_frame_known;
    int          reset_boundary;
    int          stats_checked;

    int          ch1_started;
    real         ch0_start_time;
    real         last_frame_time;
    int          core_low_edges;
    int          core_high_edges;

    // ========================================================================
    // Failures
    // ========================================================================

    int error_count;

    function automatic void fail(string message);
        error_count++;
        $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
        if (error_count >= MAX_ERRORS) begin
            $display("BENCH FAIL: stopped after %0d errors", error_count);
            $finish;
        end
    endfunction

    bit verbose;

    function automatic void trace(string message);
        if (verbose) begin
            $display("[%12.3f ns] %s", $realtime, message);
        end
    endfunction

    function automatic void note(string message);
        $display("[%12.3f ns] %s", $realtime, message);
    endfunction

    // ========================================================================
    // Host packets and expected packets
    // ========================================================================

    // host beats are {2'b0, tuser, tlast, tdata}
    logic [35:0] host_beats [$];
    int          pkt_first [$];
    int          pkt_length [$];
    int          pkt_case [$];
    real         pkt_done_time [$];
    int          pkt_entry_first [$];
    int          pkt_entry_count [$];
    bit          pkt_frame_idle [$];
    int          pkt_pause [$];

    // expected beats are {2'b0, tuser, tlast, tkeep, tdata}
    logic [39:0] exp_beats [$];
    int          exp_first [$];
    int          exp_length [$];
    int          exp_state [$];
    int          exp_source [$];
    int          exp_case [$];
    int          exp_next;

    string       case_names [$];

    logic [35:0] file_in [0:IN_DEPTH-1];
    logic [39:0] file_out [0:OUT_DEPTH-1];

    function automatic int add_packet(int case_index);
        pkt_first.push_back(host_beats.size());
        pkt_length.push_back(0);
        pkt_case.push_back(case_index);
        pkt_done_time.push_back(-1.0);
        pkt_entry_first.push_back(-1);
        pkt_entry_count.push_back(0);
        pkt_frame_idle.push_back(1'b0);
        pkt_pause.push_back(0);
        return pkt_first.size() - 1;
    endfunction

    function automatic void add_beat(int packet, logic tuser, logic tlast, logic [31:0] data);
        host_beats.push_back({2'b00, tuser, tlast, data});
        pkt_length[packet] = pkt_length[packet] + 1;
    endfunction

    // An entry goes to the end of the list, or before entry insert_at when
    // a bench packet is placed inside a case.
    int insert_at;

    function automatic int add_entry(int case_index, int source);
        if (insert_at >= 0) begin
            exp_first.insert(insert_at, exp_beats.size());
            exp_length.insert(insert_at, 0);
            exp_state.insert(insert_at, REQUIRED);
            exp_source.insert(insert_at, source);
            exp_case.insert(insert_at, case_index);
            for (int packet = 0; packet < pkt_entry_first.size(); packet++) begin
                if (pkt_entry_first[packet] >= insert_at) begin
                    pkt_entry_first[packet] = pkt_entry_first[packet] + 1;
                end
            end
            pkt_entry_first[source] = insert_at;
            pkt_entry_count[source] = 1;
            return insert_at;
        end
        exp_first.push_back(exp_beats.size());
        exp_length.push_back(0);
        exp_state.push_back(REQUIRED);
        exp_source.push_back(source);
        exp_case.push_back(case_index);
        if (source >= 0) begin
            if (pkt_entry_first[source] < 0) begin
                pkt_entry_first[source] = exp_first.size() - 1;
            end
            pkt_entry_count[source] = pkt_entry_count[source] + 1;
        end
        return exp_first.size() - 1;
    endfunction

    // The release 2.0 function has no discard flag, so bit 17 of status
    // word 1 must be 0 there whatever the case file gives.
    function automatic void add_expected_beat(int entry, logic [39:0] beat);
`ifdef LC3E_NO_DISCARD_FLAG
        if (exp_length[entry] == 2 && exp_beats[exp_first[entry]][37]) begin
            beat[DISCARD_FLAG_BIT] = 1'b0;
        end
`endif
        exp_beats.push_back(beat);
        exp_length[entry] = exp_length[entry] + 1;
    endfunction

    function automatic void set_last_beat(int entry);
        exp_beats[exp_first[entry] + exp_length[entry] - 1][36] = 1'b1;
    endfunction

    function automatic bit is_pcm(int packet);
        return host_beats[pkt_first[packet]][33] == 1'b0;
    endfunction

    function automatic bit is_frame(int packet);
        return is_pcm(packet) && pkt_length[packet] == 480 && host_beats[pkt_first[packet] + 479][32];
    endfunction

    // Each case file pair becomes host packets and expected entries. A frame
    // packet is tied to its PCM frame and a status packet to its
    // configuration packet when the counts agree, which holds for every case
    // without malformed input.
    int case_first_packet;
    int case_packet_count;

    task automatic load_case(input string name);
        string in_path;
        string out_path;
        int descriptor;
        int case_index;
        int beat_count;
        int packet;
        int frames;
        int configs;
        int frame_packets;
        int status_packets;
        int config_list [$];
        int frame_list [$];
        int entry;
        int source;
        bit tied;

        in_path = {"tests/cases/", name, "/stream_in.hex"};
        out_path = {"tests/cases/", name, "/stream_out.hex"};
        case_index = case_names.size();
        case_names.push_back(name);

        descriptor = $fopen(in_path, "r");
        if (descriptor == 0) begin
            fail({"cannot read ", in_path});
            $finish;
            return;
        end
        $fclose(descriptor);
        descriptor = $fopen(out_path, "r");
        if (descriptor == 0) begin
            fail({"cannot read ", out_path});
            $finish;
            return;
        end
        $fclose(descriptor);

        // Input beats up to the end mark. The fill value is no valid line,
        // so a file without its end mark is caught.
        for (int index = 0; index < IN_DEPTH; index++) begin
            file_in[index] = 36'hC_0000_0000;
        end
        $readmemh(in_path, file_in);
        case_first_packet = pkt_first.size();
        packet = -1;
        beat_count = 0;
        while (beat_count < IN_DEPTH && file_in[beat_count][35:32] != 4'hF) begin
            if (file_in[beat_count][35:34] != 2'b00) begin
                fail($sformatf("%s line %0d: no end mark or a bad control digit", in_path, beat_count + 1));
                $finish;
                return;
            end
            if (packet < 0) begin
                packet = add_packet(case_index);
            end
            add_beat(packet, file_in[beat_count][33], file_in[beat_count][32], file_in[beat_count][31:0]);
            if (file_in[beat_count][32]) begin
                packet = -1;
            end
            beat_count++;
        end
        if (beat_count == IN_DEPTH || file_in[beat_count] !== 36'hF_0000_0000) begin
            fail({in_path, " has no end mark"});
            $finish;
            return;
        end
        if (packet >= 0) begin
            fail({in_path, " ends inside a packet"});
            $finish;
            return;
        end
        case_packet_count = pkt_first.size() - case_first_packet;

        for (int index = case_first_packet; index < pkt_first.size(); index++) begin
            if (is_frame(index)) begin
                frame_list.push_back(index);
            end else if (!is_pcm(index)) begin
                config_list.push_back(index);
            end
        end
        frames = frame_list.size();
        configs = config_list.size();

        // expected packets up to the end mark
        for (int index = 0; index < OUT_DEPTH; index++) begin
            file_out[index] = 40'hC0_0000_0000;
        end
        $readmemh(out_path, file_out);
        frame_packets = 0;
        status_packets = 0;
        beat_count = 0;
        while (beat_count < OUT_DEPTH && file_out[beat_count][39:32] != 8'hFF) begin
            if (file_out[beat_count][39:38] != 2'b00) begin
                fail($sformatf("%s line %0d: no end mark or a bad control digit", out_path, beat_count + 1));
                $finish;
                return;
            end
            if (beat_count == 0 || file_out[beat_count - 1][36]) begin
                if (file_out[beat_count][37]) begin
                    status_packets++;
                end else begin
                    frame_packets++;
                end
            end
            beat_count++;
        end
        if (beat_count == OUT_DEPTH || file_out[beat_count] !== 40'hFF_0000_0000) begin
            fail({out_path, " has no end mark"});
            $finish;
            return;
        end
        tied = (frame_packets == 2 * frames) && (status_packets == configs);

        beat_count = 0;
        frame_packets = 0;
        status_packets = 0;
        entry = -1;
        while (file_out[beat_count][39:32] != 8'hFF) begin
            if (entry < 0) begin
                source = -1;
                if (tied && file_out[beat_count][37]) begin
                    source = config_list[status_packets];
                end else if (tied) begin
                    source = frame_list[frame_packets / 2];
                end
                if (file_out[beat_count][37]) begin
                    status_packets++;
                end else begin
                    frame_packets++;
                end
                entry = add_entry(case_index, source);
            end
            add_expected_beat(entry, file_out[beat_count]);
            if (file_out[beat_count][36]) begin
                entry = -1;
            end
            beat_count++;
        end
        if (entry >= 0) begin
            fail({out_path, " ends inside a packet"});
            $finish;
            return;
        end
        note($sformatf("case %s: %0d input packets (%0d frames, %0d configuration), %0d frame and %0d status packets expected",
                       name, case_packet_count, frames, configs, frame_packets, status_packets));
        if (!tied) begin
            note($sformatf("case %s: packets are not tied to the input", name));
        end
    endtask

    // ========================================================================
    // Status prediction
    // ========================================================================

    // What the bench knows of the block's state, for the packets that it
    // builds itself. Case files carry their own expected status packets.
    bit       state_committed;
    int       state_budget [2];
    int       state_dropped;
    int       state_coded;
    bit       state_discard;

    function automatic void state_after_reset();
        state_committed = 1'b0;
        state_budget[0] = 100;
        state_budget[1] = 100;
        state_dropped = 0;
        state_coded = 0;
        state_discard = 1'b0;
    endfunction

    // State after a case, from its last expected status packet and the
    // frames sent after it. The model writes no case that starts a discard
    // after its last status packet, so the discard flag is clear.
    function automatic void state_after_case(int case_index);
        int last_status;
        int frames_after;
        last_status = -1;
        for (int entry = 0; entry < exp_first.size(); entry++) begin
            if (exp_case[entry] == case_index && exp_beats[exp_first[entry]][37]) begin
                last_status = entry;
            end
        end
        if (last_status < 0) begin
            return;
        end
        state_committed = exp_beats[exp_first[last_status] + 2][16];
        state_budget[0] = int'(exp_beats[exp_first[last_status] + 3][8:0]);
        state_budget[1] = int'(exp_beats[exp_first[last_status] + 3][24:16]);
        state_coded = int'(exp_beats[exp_first[last_status] + 4][15:0]);
        state_dropped = 0;
        state_discard = 1'b0;
        frames_after = 0;
        if (exp_source[last_status] >= 0) begin
            for (int packet = exp_source[last_status] + 1; packet < pkt_first.size(); packet++) begin
                if (pkt_case[packet] == case_index && is_frame(packet)) begin
                    frames_after++;
                end
            end
        end
        state_coded = state_coded + frames_after;
    endfunction

    // A configuration packet of the bench's own, with the status packet that
    // section 5.3 of the interface gives for it.
    function automatic logic [31:0] header_word(logic [3:0] operation, logic [1:0] target,
                                                int address, int count);
        return {operation, 2'b00, target, 3'b000, 9'(address), 1'b0, 11'(count)};
    endfunction

    function automatic int bench_config(logic [31:0] header, int payload_count, logic [31:0] payload,
                                        bit expect_status, int code);
        int packet;
        int entry;
        int words;
        logic [3:0] operation;
        packet = add_packet(-1);
        add_beat(packet, 1'b1, payload_count == 0, header);
        for (int index = 0; index < payload_count; index++) begin
            add_beat(packet, 1'b1, index == payload_count - 1, payload);
        end
        operation = header[31:28];

        if (code == 0) begin
            case (operation)
                OP_BUDGET: state_budget[header[24]] = int'(payload);
                OP_COMMIT: begin
                    state_committed = 1'b1;
                    state_coded = 0;
                end
                default: ;
            endcase
        end
        if (!expect_status) begin
            return packet;
        end

        words = (operation == OP_STATS && code == 0) ? 7 : 4;
        entry = add_entry(-1, packet);
        add_expected_beat(entry, {4'b0010, 4'hF, 1'b1, 1'b0, 5'd0, 9'(4 * words), operation, 4'h0, 8'(code)});
        add_expected_beat(entry, {4'b0010, 4'hF, header});
        add_expected_beat(entry, {4'b0010, 4'hF, 8'(code), 6'd0, state_discard, state_committed,
                                  16'(state_dropped)});
        add_expected_beat(entry, {4'b0010, 4'hF, 7'd0, 9'(state_budget[1]), 7'd0, 9'(state_budget[0])});
        add_expected_beat(entry, {4'b0010, 4'hF, 16'd0, 16'(state_coded)});
        for (int index = 4; index < words; index++) begin
            add_expected_beat(entry, {4'b0010, 4'hF, 32'd0});
        end
        set_last_beat(entry);
        state_dropped = 0;
        state_discard = 1'b0;
        return packet;
    endfunction

    // a one-beat PCM packet, which ends the discard after a core reset
    function automatic int bench_resync();
        int packet;
        packet = add_packet(-1);
        add_beat(packet, 1'b0, 1'b1, $urandom());
        return packet;
    endfunction

    // a PCM packet of any length, with TLAST on its last beat or not
    function automatic int bench_pcm(int beats, bit last_on_final);
        int packet;
        packet = add_packet(-1);
        for (int index = 0; index < beats; index++) begin
            add_beat(packet, 1'b0, last_on_final && index == beats - 1, $urandom());
        end
        return packet;
    endfunction

    // ========================================================================
    // Stream input driver
    // ========================================================================

    int  gap_percent;
    bit  host_stop;
    bit  host_hold;
    int  host_packet;
    int  host_beat;
    bit  host_busy;
    int  in_accepted;
    int  frames_accepted;

    initial begin
        gap_percent = 0;
        host_stop = 1'b0;
        host_hold = 1'b0;
        host_packet = -1;
        host_beat = 0;
        host_busy = 1'b0;
        in_accepted = 0;
        frames_accepted = 0;
    end

    task automatic idle_beat();
        s_axis_tvalid = 1'b0;
        s_axis_tdata = $urandom();
        s_axis_tuser = 1'($urandom());
        s_axis_tlast = 1'($urandom());
    endtask

    // Beats change after the falling edge, and acceptance is counted on the
    // rising edge, so the driver reads it back at the next falling edge.
    task automatic send_packet(int packet);
        int accepted_before;
        for (int beat = 0; beat < pkt_length[packet]; beat++) begin
            while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                idle_beat();
                @(negedge clk_core);
                if (host_stop) begin
                    return;
                end
            end
            if (beat == 1) begin
                repeat (pkt_pause[packet]) begin
                    idle_beat();
                    @(negedge clk_core);
                    if (host_stop) begin
                        return;
                    end
                end
            end
            while (host_hold && is_pcm(packet) && (beat == 0 || beat == pkt_length[packet] - 1)) begin
                idle_beat();
                @(negedge clk_core);
                if (host_stop) begin
                    return;
                end
            end
            host_packet = packet;
            host_beat = beat;
            {s_axis_tuser, s_axis_tlast, s_axis_tdata} = host_beats[pkt_first[packet] + beat][33:0];
            s_axis_tvalid = 1'b1;
            accepted_before = in_accepted;
            do begin
                @(negedge clk_core);
                if (host_stop) begin
                    return;
                end
            end while (in_accepted == accepted_before);
        end
        idle_beat();
    endtask

    task automatic send_packets(int first, int count);
        host_busy = 1'b1;
        for (int packet = first; packet < first + count; packet++) begin
            if (host_stop) begin
                break;
            end
            send_packet(packet);
        end
        if (!host_stop) begin
            idle_beat();
        end
        host_busy = 1'b0;
    endtask

    // stream input acceptance and the reset rule of the port
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            core_low_edges <= core_low_edges + 1;
            core_high_edges <= 0;
        end else begin
            core_low_edges <= 0;
            core_high_edges <= core_high_edges + 1;
        end

        if (s_axis_tvalid && s_axis_tready && power_on_done) begin
            if (!core_rst_n && core_low_edges >= RESET_LAG) begin
                fail($sformatf("s_axis took a beat %0d cycles after core_rst_n fell", core_low_edges + 1));
            end
            if (core_rst_n && core_high_edges < RELEASE_LAG && power_on_done) begin
                fail($sformatf("s_axis took a beat %0d cycles after core_rst_n rose", core_high_edges + 1));
            end
            in_accepted = in_accepted + 1;
            if (s_axis_tlast && host_packet >= 0) begin
                trace($sformatf("input packet %0d ends", host_packet));
                pkt_done_time[host_packet] = $realtime;
                if (is_frame(host_packet)) begin
                    last_frame_time = $realtime;
                    pkt_frame_idle[host_packet] = (ch1_started == frames_accepted);
                    frames_accepted = frames_accepted + 1;
                end
                if (link_marking) begin
                    mark_optional(host_packet);
                end
            end
        end
    end

    // ========================================================================
    // Stream output monitor
    // ========================================================================

    initial begin
        ready_mode = READY_ALWAYS;
        ready_percent = 100;
        ready_long_low = 0;
        port_busy = 1'b0;
        sequence_count[0] = 0;
        sequence_count[1] = 0;
        sequence_count[2] = 0;
        power_on_done = 1'b0;
        counts_loose = 1'b0;
        link_marking = 1'b0;
        purge_limit = 0;
        purge_time = 0.0;
        exp_next = 0;
        insert_at = -1;
        ch0_start_time = 0.0;
        last_frame_time = 0.0;
        frame_cycles_max = 0;
        latency_max = 0.0;
        latency_frames = 0;
        stage_seen = 1'b0;
        packets_seen = 0;
        record_figures = 1'b0;
        last_frame_cycles = 0;
        last_frame_known = 1'b0;
        reset_boundary = 0;
        stats_checked = 0;
        ch1_started = 0;
        core_low_edges = 0;
        core_high_edges = 0;
        link_low_edges = 0;
        link_high_edges = 0;
        error_count = 0;
    end

    // The tready pattern changes after the falling edge. It is high during a
    // link reset and in the first cycles after it, so that a transfer in
    // reset is seen and the port is used in its first cycle.
    initial begin : ready_pattern
        int low_left;
        low_left = 0;
        forever begin
            @(negedge clk_link);
            if (!link_rst_n || link_high_edges < 2) begin
                m_axis_tready = 1'b1;
            end else if (ready_mode == READY_LOW) begin
                m_axis_tready = 1'b0;
            end else if (ready_mode == READY_RANDOM) begin
                if (low_left > 0) begin
                    low_left--;
                    m_axis_tready = 1'b0;
                end else if (ready_long_low > 0 && $urandom_range(999) == 0) begin
                    low_left = $urandom_range(ready_long_low);
                    m_axis_tready = 1'b0;
                end else begin
                    m_axis_tready = $urandom_range(99) < ready_percent;
                end
            end else begin
                m_axis_tready = 1'b1;
            end
        end
    end

    function automatic logic [31:0] compare_mask(int entry, int beat);
        logic [39:0] first;
        first = exp_beats[exp_first[entry]];
        if (beat == 0) begin
            // sequence is predicted by the bench, info of a frame is timing
            return first[37] ? 32'hC1FF_FFFF : 32'hC1FF_0000;
        end
        if (first[37] && beat >= 5) begin
            return 32'h0000_0000;
        end
        if (first[37] && counts_loose && beat == 2) begin
            return 32'hFFFF_0000;
        end
        if (first[37] && counts_loose && beat == 4) begin
            return 32'h0000_0000;
        end
        return 32'hFFFF_FFFF;
    endfunction

    function automatic bit packet_equal(int entry, bit prefix);
        logic [39:0] expected;
        logic [39:0] observed;
        logic [31:0] mask;
        if (prefix ? obs_beats.size() > exp_length[entry] : obs_beats.size() != exp_length[entry]) begin
            return 1'b0;
        end
        for (int beat = 0; beat < obs_beats.size(); beat++) begin
            expected = exp_beats[exp_first[entry] + beat];
            observed = obs_beats[beat];
            mask = compare_mask(entry, beat);
            if (expected[39:32] != observed[39:32] || ((expected[31:0] ^ observed[31:0]) & mask) != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string entry_name(int entry);
        int number;
        number = 0;
        for (int index = 0; index < entry; index++) begin
            if (exp_case[index] == exp_case[entry]) begin
                number++;
            end
        end
        return $sformatf("%s packet %0d", exp_case[entry] < 0 ? "bench" : case_names[exp_case[entry]], number);
    endfunction

    function automatic void report_difference(int entry);
        logic [39:0] expected;
        logic [39:0] observed;
        logic [31:0] mask;
        int shown;
        shown = 0;
        $display("  expected %s, %0d beats, observed %0d beats", entry_name(entry), exp_length[entry],
                 obs_beats.size());
        for (int beat = 0; beat < obs_beats.size() && beat < exp_length[entry] && shown < 6; beat++) begin
            expected = exp_beats[exp_first[entry] + beat];
            observed = obs_beats[beat];
            mask = compare_mask(entry, beat);
            if (expected[39:32] != observed[39:32] || ((expected[31:0] ^ observed[31:0]) & mask) != 0) begin
                $display("  beat %0d: expected %h, observed %h, compared bits %h", beat, expected, observed, mask);
                shown++;
            end
        end
    endfunction

    function automatic void mark_optional(int packet);
        for (int entry = pkt_entry_first[packet]; entry >= 0 && entry < exp_first.size(); entry++) begin
            if (exp_source[entry] == packet && exp_state[entry] == REQUIRED) begin
                exp_state[entry] = OPTIONAL;
            end
            if (entry >= pkt_entry_first[packet] + 8) begin
                break;
            end
        end
    endfunction

    function automatic void all_optional(bit accepted_only);
        for (int entry = exp_next; entry < exp_first.size(); entry++) begin
            if (exp_state[entry] != REQUIRED) begin
                continue;
            end
            if (!accepted_only || exp_source[entry] < 0 || pkt_done_time[exp_source[entry]] >= 0.0
                || host_packet == exp_source[entry]) begin
                exp_state[entry] = OPTIONAL;
            end
        end
    endfunction

    // an entry already sent, lost or purged that the observed packet equals
    function automatic int stale_entry();
        for (int entry = exp_next - 1; entry >= 0 && entry >= exp_next - 64; entry--) begin
            if ((exp_state[entry] == LOST || exp_state[entry] == MATCHED) && packet_equal(entry, 1'b0)) begin
                return entry;
            end
        end
        return -1;
    endfunction

    // The observed packet must be the next required entry, or a later one
    // when only optional entries lie between.
    function automatic void match_packet(bit prefix);
        int candidate;
        int stale;
        candidate = -1;
        for (int entry = exp_next; entry < exp_first.size(); entry++) begin
            if (exp_state[entry] == MATCHED || exp_state[entry] == LOST) begin
                continue;
            end
            if (packet_equal(entry, prefix)) begin
                candidate = entry;
                break;
            end
            // Report against the required entry and step past it, so that
            // one bad packet gives one failure.
            if (exp_state[entry] == REQUIRED) begin
                stale = stale_entry();
                if (!prefix && stale >= 0) begin
                    fail($sformatf("packet %0d on m_axis repeats %s, which was due before a reset or already sent",
                                   packets_seen, entry_name(stale)));
                    return;
                end
                if (!prefix) begin
                    fail($sformatf("packet %0d on m_axis differs from %s", packets_seen, entry_name(entry)));
                end else begin
                    fail($sformatf("cut packet %0d on m_axis is no prefix of %s", packets_seen, entry_name(entry)));
                end
                report_difference(entry);
                exp_state[entry] = LOST;
                exp_next = entry + 1;
                return;
            end
        end
        if (candidate < 0) begin
            stale = prefix ? -1 : stale_entry();
            if (stale >= 0) begin
                fail($sformatf("packet %0d on m_axis repeats %s, which was due before a reset or already sent",
                               packets_seen, entry_name(stale)));
            end else begin
                fail($sformatf("packet %0d on m_axis (header %h, %0d beats) matches no expected packet",
                               packets_seen, obs_beats[0][31:0], obs_beats.size()));
            end
            return;
        end
        for (int entry = exp_next; entry < candidate; entry++) begin
            if (exp_state[entry] == OPTIONAL) begin
                exp_state[entry] = LOST;
            end
        end
        exp_state[candidate] = prefix ? LOST : MATCHED;
        exp_next = candidate + 1;
        if (!prefix) begin
            packet_figures(candidate);
        end
    endfunction

    function automatic int stage_limit(int stage);
        case (stage)
            0:       return MDCT_BUDGET;
            1:       return SNS_BUDGET;
            2:       return TNS_BUDGET;
            3:       return LTPF_BUDGET;
            4:       return RATE_BUDGET;
            default: return FRAME_LIMIT;
        endcase
    endfunction

    function automatic string stage_name(int stage);
        case (stage)
            0:       return "MDCT";
            1:       return "SNS";
            2:       return "TNS";
            3:       return "LTPF";
            4:       return "rate loop with the coder";
            default: return "channel frame";
        endcase
    endfunction

    // The counts are masked in the comparison, so they are held to the
    // schedule here. A frame that a link reset dropped after coding, or one
    // lost in a core reset, leaves the last frame unknown until the next
    // frame packet of the new sequence.
    function automatic void check_stage_counts();
        int serial_cycles;
        string missing;
        for (int stage = 0; stage < 6; stage++) begin
            if (stage_cycles[stage] > stage_limit(stage)) begin
                fail($sformatf("statistics status gives %0d cycles of the %s, above its %0d", stage_cycles[stage],
                               stage_name(stage), stage_limit(stage)));
            end
        end
        if (!last_frame_known) begin
            return;
        end
        missing = "";
        for (int stage = 0; stage < 6; stage++) begin
            if (stage_cycles[stage] == 0) begin
                missing = {missing, (missing == "") ? "" : ", ", stage_name(stage)};
            end
        end
        if (missing != "") begin
            fail({"statistics status gives no cycle count of the ", missing});
            return;
        end
        if (stage_cycles[5] != last_frame_cycles) begin
            fail($sformatf("statistics status gives a channel frame of %0d cycles, the last frame packet %0d",
                           stage_cycles[5], last_frame_cycles));
        end
        serial_cycles = stage_cycles[0] + stage_cycles[1] + stage_cycles[2]
                   + (stage_cycles[3] > stage_cycles[4] ? stage_cycles[3] : stage_cycles[4]);
        if (serial_cycles > stage_cycles[5]) begin
            fail($sformatf("statistics status gives stages of %0d cycles in a channel frame of %0d", serial_cycles,
                           stage_cycles[5]));
        end
        stats_checked++;
    endfunction

    function automatic void packet_figures(int entry);
        logic [31:0] header;
        int source;
        header = obs_beats[0][31:0];
        if (!header[31]) begin
            if (int'(header[15:0]) > frame_cycles_max) begin
                frame_cycles_max = int'(header[15:0]);
            end
            if (entry >= reset_boundary) begin
                last_frame_cycles = int'(header[15:0]);
                last_frame_known = 1'b1;
            end
            source = exp_source[entry];
            if (header[30] && source >= 0 && record_figures && pkt_frame_idle[source]) begin
                if ($realtime - pkt_done_time[source] > latency_max) begin
                    latency_max = $realtime - pkt_done_time[source];
                end
                latency_frames++;
            end
        end else if (header[15:12] == OP_STATS && header[7:0] == 8'h00 && obs_beats.size() == 8) begin
            stage_cycles[0] = int'(obs_beats[7][31:16]);
            stage_cycles[1] = int'(obs_beats[7][15:0]);
            stage_cycles[2] = int'(obs_beats[6][31:16]);
            stage_cycles[3] = int'(obs_beats[6][15:0]);
            stage_cycles[4] = int'(obs_beats[5][31:16]);
            stage_cycles[5] = int'(obs_beats[5][15:0]);
            stage_seen = 1'b1;
            check_stage_counts();
        end
    endfunction

    // header rules that hold for every packet
    function automatic void check_header(logic [31:0] header);
        int kind;
        kind = header[31] ? 2 : int'(header[30]);
        if (int'(header[29:25]) != sequence_count[kind] % 32) begin
            fail($sformatf("header %h carries sequence %0d, expected %0d", header, header[29:25],
                           sequence_count[kind] % 32));
        end
        if (header[31] && header[30]) begin
            fail($sformatf("status header %h has the channel bit set", header));
        end
        if (!header[31] && (header[24:16] < 20 || header[24:16] > 400)) begin
            fail($sformatf("frame header %h gives %0d bytes", header, header[24:16]));
        end
        if (!header[31] && (header[15:0] == 0 || header[15:0] > FRAME_LIMIT)) begin
            fail($sformatf("frame header %h gives a channel frame of %0d cycles", header, header[15:0]));
        end
        if (header[31] && header[11:8] != 4'h0) begin
            fail($sformatf("status header %h has bits 11:8 set", header));
        end
    endfunction

    always @(posedge clk_link) begin
        if (!link_rst_n) begin
            link_low_edges <= link_low_edges + 1;
            link_high_edges <= 0;
        end else begin
            link_low_edges <= 0;
            link_high_edges <= link_high_edges + 1;
        end

        // no transfer while the link domain is in reset
        if (m_axis_tvalid && !link_rst_n && link_low_edges >= RESET_LAG) begin
            fail($sformatf("m_axis_tvalid is high %0d cycles after link_rst_n fell", link_low_edges + 1));
        end
        if (m_axis_tvalid && link_rst_n && link_high_edges < RELEASE_LAG && power_on_done) begin
            fail($sformatf("m_axis_tvalid is high %0d cycles after link_rst_n rose", link_high_edges + 1));
        end

        // the packet on the port ends at the reset without TLAST
        if (!link_rst_n && link_low_edges == RESET_LAG && power_on_done) begin
            if (obs_beats.size() > 0) begin
                note($sformatf("link reset cut a packet after %0d beats", obs_beats.size()));
                match_packet(1'b1);
                packets_seen++;
            end
            obs_beats.delete();
            port_busy = 1'b0;
            sequence_count[0] = 0;
            sequence_count[1] = 0;
            sequence_count[2] = 0;
        end

        if (m_axis_tvalid && link_rst_n && !port_busy && power_on_done) begin
            trace($sformatf("packet starts, header %h", m_axis_tdata));
            port_busy = 1'b1;
            if (purge_time > 0.0 && $realtime > purge_time) begin
                for (int entry = exp_next; entry < purge_limit && entry < exp_first.size(); entry++) begin
                    if (exp_state[entry] != MATCHED) begin
                        exp_state[entry] = LOST;
                    end
                end
                if (exp_next < purge_limit) begin
                    exp_next = purge_limit;
                end
                purge_time = 0.0;
            end
            if (!m_axis_tuser && m_axis_tdata[30]) begin
                ch1_started++;
            end
            if (!m_axis_tuser && !m_axis_tdata[30]) begin
                ch0_start_time = $realtime;
            end
        end

        if (m_axis_tvalid && m_axis_tready && power_on_done && (link_rst_n || link_low_edges < RESET_LAG)) begin
            if (obs_beats.size() == 0) begin
                check_header(m_axis_tdata);
            end
            obs_beats.push_back({2'b00, m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata});
            if (obs_beats.size() > 1 && obs_beats[0][37] != m_axis_tuser) begin
                fail("m_axis_tuser changed inside a packet");
            end
`ifdef LC3E_NO_DISCARD_FLAG
            if (obs_beats.size() == 3 && obs_beats[0][37] && m_axis_tdata[DISCARD_FLAG_BIT]) begin
                fail($sformatf("status word 1 %h has the discard flag set", m_axis_tdata));
            end
`endif
            if (m_axis_tlast) begin
                if (obs_beats.size() < 2) begin
                    fail("m_axis packet with a header only");
                end else if (int'(obs_beats[0][24:16]) != 4 * (obs_beats.size() - 1)
                             - (obs_beats[0][37] ? 0 : (4 - $countones(m_axis_tkeep)))) begin
                    fail($sformatf("m_axis packet of %0d beats, header %h gives %0d bytes", obs_beats.size(),
                                   obs_beats[0][31:0], obs_beats[0][24:16]));
                end
                trace($sformatf("packet ends, %0d beats", obs_beats.size()));
                match_packet(1'b0);
                sequence_count[obs_beats[0][31] ? 2 : int'(obs_beats[0][30])]++;
                packets_seen++;
                obs_beats.delete();
                port_busy = 1'b0;
            end
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic int core_reset_cycles();
        int cycles;
        cycles = CORE_RESET_MIN;
        while (cycles * core_period < RESET_MIN_NS - 0.05) begin
            cycles++;
        end
        return cycles;
    endfunction

    // A core reset cuts whatever the host was sending and keeps a beat
    // offered on the port throughout, so that a transfer in reset is seen.
    // The first beat of the next host stream is offered in the first cycle
    // after the release.
    task automatic core_reset_begin();
        host_stop = 1'b1;
        @(negedge clk_core);
        core_rst_n = 1'b0;
        trace("core_rst_n falls");
        s_axis_tvalid = 1'b1;
        s_axis_tdata = $urandom();
        s_axis_tuser = 1'($urandom());
        s_axis_tlast = 1'($urandom());
        all_optional(1'b0);
        // An old packet may still start until the flush request has reached
        // the link side, and show its first beat up to 3 cycles later.
        purge_limit = exp_first.size();
        purge_time = $realtime + 5.0 * core_period + 7.0 * LINK_PERIOD;
        reset_boundary = exp_first.size();
        last_frame_known = 1'b0;
        state_after_reset();
        wait (!host_busy);
    endtask

    task automatic core_reset_end(int first_packet);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        trace("core_rst_n rises");
        host_stop = 1'b0;
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = host_beats[pkt_first[first_packet]][33:0];
        s_axis_tvalid = 1'b1;
    endtask

    task automatic core_reset(int cycles, int next_packet);
        core_reset_begin();
        repeat (cycles - 1) @(negedge clk_core);
        core_reset_end(next_packet);
    endtask

    task automatic link_reset_begin();
        host_hold = 1'b1;
        @(negedge clk_link);
        link_rst_n = 1'b0;
        trace("link_rst_n falls");
        counts_loose = 1'b1;
        link_marking = 1'b1;
        last_frame_known = 1'b0;
        all_optional(1'b1);
    endtask

    // Frames that end on the input while the hand-off is flushed are dropped
    // and shift the sample count, so the host holds PCM frame boundaries
    // until the flush has surely ended.
    task automatic link_reset_end();
        @(negedge clk_link);
        link_rst_n = 1'b1;
        trace("link_rst_n rises");
        repeat (64) @(negedge clk_link);
        link_marking = 1'b0;
        host_hold = 1'b0;
    endtask

    task automatic link_reset(int cycles);
        link_reset_begin();
        repeat (cycles - 1) @(negedge clk_link);
        link_reset_end();
    endtask

    task automatic power_on(int core_cycles, int link_cycles);
        clocks_on = 1'b1;
        fork
            begin
                repeat (core_cycles) @(negedge clk_core);
                core_rst_n = 1'b1;
            end
            begin
                repeat (link_cycles) @(negedge clk_link);
                link_rst_n = 1'b1;
            end
        join
        state_after_reset();
        power_on_done = 1'b1;
    endtask

    // ========================================================================
    // Waiting
    // ========================================================================

    function automatic int required_left();
        int count;
        count = 0;
        for (int entry = exp_next; entry < exp_first.size(); entry++) begin
            if (exp_state[entry] == REQUIRED) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic wait_outputs(real limit_us);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (required_left() > 0 && $realtime < deadline) begin
            repeat (16) @(posedge clk_link);
        end
        if (required_left() > 0) begin
            for (int entry = exp_next; entry < exp_first.size(); entry++) begin
                if (exp_state[entry] == REQUIRED) begin
                    fail($sformatf("%s did not appear on m_axis within %0.1f us", entry_name(entry), limit_us));
                    break;
                end
            end
        end
    endtask

    task automatic wait_host();
        wait (!host_busy);
    endtask

    task automatic play(int first, int count, real limit_us);
        send_packets(first, count);
        wait_outputs(limit_us);
    endtask

    // Cases after boot expect the budgets that boot leaves, 100 bytes.
    task automatic restore_budgets();
        int packet;
        for (int channel = 0; channel < 2; channel++) begin
            if (state_budget[channel] != 100) begin
                packet = bench_config(header_word(OP_BUDGET, 2'(channel), 0, 1), 1, 32'd100, 1'b1, 0);
                play(packet, 1, 100.0);
            end
        end
    endtask

    task automatic play_case(string name, real limit_us);
        if (name != "boot" && name != "recovery") begin
            restore_budgets();
        end
        load_case(name);
        play(case_first_packet, case_packet_count, limit_us);
        state_after_case(case_names.size() - 1);
    endtask

    // The case again with m_axis drained before each configuration packet,
    // so that its status is written at once while the next packet arrives.
    task automatic play_case_drained(string name, real limit_us);
        real deadline;
        restore_budgets();
        load_case(name);
        for (int packet = case_first_packet; packet < case_first_packet + case_packet_count; packet++) begin
            deadline = $realtime + limit_us * 1000.0;
            while (!is_pcm(packet) && exp_next < pkt_entry_first[packet] && $realtime < deadline) begin
                @(negedge clk_link);
            end
            if (!is_pcm(packet) && exp_next < pkt_entry_first[packet]) begin
                fail($sformatf("%s did not appear on m_axis within %0.1f us", entry_name(exp_next), limit_us));
            end
            send_packets(packet, 1);
        end
        wait_outputs(limit_us);
        state_after_case(case_names.size() - 1);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_link(int cycles);
        repeat (cycles) @(negedge clk_link);
    endtask

    // wait until a packet is on m_axis with at least one beat taken
    task automatic wait_mid_packet(bit frame_only, real limit_us);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while ($realtime < deadline) begin
            @(negedge clk_link);
            if (obs_beats.size() >= 1 && (!frame_only || !obs_beats[0][37])) begin
                return;
            end
        end
        fail("no packet came onto m_axis to reset in");
    endtask

    // wait until the host is inside a packet of the given kind, at the given
    // percentage of its length
    task automatic wait_host_inside(bit config_packet, int percent, real limit_us);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while ($realtime < deadline) begin
            @(negedge clk_core);
            if (host_busy && host_packet >= 0 && host_beats[pkt_first[host_packet]][33] == config_packet
                && pkt_length[host_packet] > 4 && host_beat >= 1 && host_beat < pkt_length[host_packet] - 1
                && host_beat >= pkt_length[host_packet] * percent / 100) begin
                return;
            end
        end
        fail("the host never reached the packet to reset in");
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Recovery after a core reset: the one-beat PCM packet, the commit and
    // two frames, compared with the model. The case is loaded once the reset
    // has made every earlier packet optional.
    task automatic recover_after_core_reset(int cycles, string recovery_case, bit with_link);
        if (with_link) begin
            fork
                link_reset(LINK_RESET_MIN + 2);
            join_none
        end
        core_reset_begin();
        load_case(recovery_case);
        repeat (cycles - 1) @(negedge clk_core);
        core_reset_end(case_first_packet);
        play(case_first_packet, case_packet_count, 2000.0);
        state_after_case(case_names.size() - 1);
    endtask

    task automatic wait_frames(int count, real limit_us);
        int target;
        real deadline;
        target = frames_accepted + count;
        deadline = $realtime + limit_us * 1000.0;
        while (frames_accepted < target && $realtime < deadline) begin
            @(negedge clk_core);
        end
        if (frames_accepted < target) begin
            fail("the input took too few frames");
        end
    endtask

    function automatic void require_last_frames(int case_index, int frames);
        int left;
        left = 2 * frames;
        for (int entry = exp_first.size() - 1; entry >= exp_next && left > 0; entry--) begin
            if (exp_case[entry] == case_index && !exp_beats[exp_first[entry]][37]) begin
                if (exp_state[entry] == OPTIONAL) begin
                    exp_state[entry] = REQUIRED;
                end
                left--;
            end
        end
    endfunction

    function automatic int frame_entries(int case_index);
        int count;
        count = 0;
        for (int entry = 0; entry < exp_first.size(); entry++) begin
            if (exp_case[entry] == case_index && !exp_beats[exp_first[entry]][37]) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic start_case(string name);
        if (name != "boot" && name != "recovery") begin
            restore_budgets();
        end
        load_case(name);
        fork
            send_packets(case_first_packet, case_packet_count);
        join_none
    endtask

    task automatic run_workload();
        record_figures = 1'b1;
        play_case("boot", 200.0);
        play_case("workload", 4000.0);
    endtask

    task automatic run_config();
        gap_percent = 10;
        play_case("boot", 200.0);
        play_case("config", 4000.0);
    endtask

    task automatic run_backpressure();
        gap_percent = 30;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        ready_long_low = 1500;
        play_case("boot", 400.0);
        gap_percent = 50;
        play_case("pitched", 6000.0);
    endtask

    // The 400-byte case gets a statistics request after its second frame,
    // so that a status is written beside full frame slots.
    task automatic run_budget();
        int case_index;
        int frame_count;
        int split;
        int packet;
        play_case("boot", 200.0);
        play_case("budget20", 3000.0);
        note($sformatf("budget20: longest frame %0d cycles", frame_cycles_max));
        frame_cycles_max = 0;

        restore_budgets();
        load_case("budget400");
        case_index = case_names.size() - 1;
        split = -1;
        frame_count = 0;
        for (int index = case_first_packet; index < case_first_packet + case_packet_count; index++) begin
            if (is_frame(index)) begin
                frame_count++;
                if (frame_count == 2) begin
                    split = index;
                end
            end
        end
        if (split < 0 || pkt_entry_first[split] < 0) begin
            fail("budget400 has too few frames for the statistics request");
            return;
        end
        send_packets(case_first_packet, split - case_first_packet + 1);
        state_committed = 1'b1;
        state_budget[0] = 400;
        state_budget[1] = 400;
        state_coded = 2;
        state_dropped = 0;
        insert_at = pkt_entry_first[split] + pkt_entry_count[split];
        packet = bench_config(header_word(OP_STATS, 2'd0, 0, 0), 0, 32'd0, 1'b1, 0);
        insert_at = -1;
        send_packets(packet, 1);
        play(split + 1, case_first_packet + case_packet_count - split - 1, 3000.0);
        state_after_case(case_index);
        note($sformatf("budget400: longest frame %0d cycles", frame_cycles_max));
    endtask

    task automatic run_signal();
        play_case("boot", 200.0);
        play_case("unvoiced", 5000.0);
        play_case("pitched", 5000.0);
    endtask

    task automatic run_core_reset();
        real frame_time_start;
        real write_delay;
        ready_mode = READY_RANDOM;
        ready_percent = 70;

        // in a table load, then the whole boot sequence again
        start_case("boot");
        wait_host_inside(1'b1, 10 + $urandom_range(80), 200.0);
        note("core reset in a table load");
        core_reset_begin();
        load_case("boot");
        repeat (core_reset_cycles() + $urandom_range(40)) @(negedge clk_core);
        core_reset_end(case_first_packet);
        play(case_first_packet, case_packet_count, 200.0);
        state_after_case(case_names.size() - 1);

        // in a PCM frame
        start_case("workload");
        wait_frames(1, 1000.0);
        wait_host_inside(1'b0, 10 + $urandom_range(80), 1000.0);
        note("core reset in a PCM frame");
        recover_after_core_reset(core_reset_cycles() + $urandom_range(100), "recovery", 1'b0);

        // in a frame packet on m_axis, with more frames queued behind it
        start_case("workload");
        wait_mid_packet(1'b1, 2000.0);
        note("core reset in a frame packet on m_axis");
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b0);

        // Again with m_axis_tready held low for 60 us from the reset on, so
        // that the restarted encoder meets the slot still being sent.
        start_case("workload");
        wait_mid_packet(1'b1, 2000.0);
        ready_mode = READY_LOW;
        note("core reset in a frame packet held by m_axis_tready");
        fork
            begin
                #60000.0;
                ready_mode = READY_RANDOM;
            end
        join_none
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b0);

        // between packets, with both streams idle
        wait_core(500);
        note("core reset between packets");
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b0);

        // While the packer writes a frame: the time from a frame's last beat
        // to its first packet is taken from the first frame, and the reset
        // falls up to 150 cycles before that point of the second frame.
        start_case("workload");
        wait_frames(1, 1000.0);
        frame_time_start = last_frame_time;
        wait_mid_packet(1'b1, 2000.0);
        write_delay = ch0_start_time - frame_time_start;
        wait_frames(1, 1000.0);
        wait_core(int'(write_delay / core_period) - $urandom_range(150));
        note($sformatf("core reset in a frame write, %0.0f ns after the frame's last beat",
                       $realtime - last_frame_time));
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b0);
    endtask

    task automatic run_link_reset();
        int packet;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        play_case("boot", 200.0);

        // in the first status packet and in a frame packet
        start_case("workload");
        wait_mid_packet(1'b0, 400.0);
        note("link reset in a status packet on m_axis");
        link_reset(LINK_RESET_MIN + $urandom_range(20));
        wait_mid_packet(1'b1, 2000.0);
        note("link reset in a frame packet on m_axis");
        link_reset(LINK_RESET_MIN + $urandom_range(20));

        // under a packet that waits for m_axis_tready
        ready_mode = READY_LOW;
        while (!m_axis_tvalid) begin
            @(negedge clk_link);
        end
        wait_link(40);
        note("link reset under a waiting packet");
        link_reset(LINK_RESET_MIN);
        ready_mode = READY_RANDOM;
        wait_host();

        // the frames after the flush arrive in full
        require_last_frames(case_names.size() - 1, 2);
        wait_outputs(2000.0);
        state_after_case(case_names.size() - 1);

        // a status packet numbered from 0 again
        packet = bench_config(header_word(OP_STATS, 2'd0, 0, 0), 0, 32'd0, 1'b1, 0);
        play(packet, 1, 200.0);
    endtask

    task automatic run_both_resets();
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        play_case("boot", 200.0);

        // together, in a frame packet
        start_case("workload");
        wait_mid_packet(1'b1, 2000.0);
        note("both resets together in a frame packet");
        recover_after_core_reset(core_reset_cycles() + 20, "recovery", 1'b1);

        // link first, core a few cycles later, in a status packet
        start_case("workload");
        wait_mid_packet(1'b0, 400.0);
        note("link reset, then core reset three cycles later");
        fork
            link_reset(LINK_RESET_MIN);
        join_none
        wait_core(3);
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b0);
    endtask

    task automatic run_min_reset();
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        play_case("boot", 200.0);

        // core alone, at a random point of the traffic
        start_case("workload");
        wait_frames(1, 1000.0);
        wait_core($urandom_range(20000));
        note($sformatf("core reset of %0d cycles", core_reset_cycles()));
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b0);

        // link alone
        start_case("workload");
        wait_frames(2, 1000.0);
        wait_core($urandom_range(20000));
        note($sformatf("link reset of %0d cycles", LINK_RESET_MIN));
        link_reset(LINK_RESET_MIN);

        // both together
        wait_core($urandom_range(20000));
        note("both resets at their minimum length");
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b1);
    endtask

    // A status packet goes through the same hand-off as a frame packet and
    // is made within a few cycles, so the resets are swept across its
    // hand-off and across every beat of it.
    task automatic run_reset_sweep();
        int packet;
        int steps;
        int frame_steps;
        real deadline;
        play_case("boot", 200.0);
        if (!$value$plusargs("steps=%d", steps)) begin
            steps = 96;
        end

        // core reset at every core cycle after the request's last beat
        for (int step = 0; step < steps; step++) begin
            packet = bench_config(header_word(OP_BUDGET, 2'd0, 0, 1), 1, 32'd100, 1'b1, 0);
            send_packets(packet, 1);
            wait_core(step);
            core_reset_begin();
            packet = bench_resync();
            repeat (core_reset_cycles() - 1) @(negedge clk_core);
            core_reset_end(packet);
            send_packets(packet, 1);
            packet = bench_config(header_word(OP_BUDGET, 2'd1, 0, 1), 1, 32'd100, 1'b1, 0);
            play(packet, 1, 100.0);
        end
        note($sformatf("core reset swept over %0d cycles of a status hand-off", steps));

        // Link reset at every link cycle after the request's last beat. The
        // request before the reset and the one after it differ, so that a
        // status packet can only be taken for the right one.
        for (int step = 0; step < steps / 3; step++) begin
            ready_mode = (step % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
            ready_percent = 50;
            packet = bench_config(header_word(OP_BUDGET, 2'd0, 0, 1), 1, 32'd100, 1'b1, 0);
            send_packets(packet, 1);
            wait_link(step);
            link_reset(LINK_RESET_MIN);
            packet = bench_config(header_word(OP_STATS, 2'd0, 0, 0), 0, 32'd0, 1'b1, 0);
            play(packet, 1, 100.0);
        end
        ready_mode = READY_ALWAYS;
        note($sformatf("link reset swept over %0d cycles of a status hand-off", steps / 3));

        // both resets together at every link cycle after the request
        for (int step = 0; step < steps / 3; step++) begin
            ready_mode = (step % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
            packet = bench_config(header_word(OP_BUDGET, 2'd0, 0, 1), 1, 32'd100, 1'b1, 0);
            send_packets(packet, 1);
            wait_link(step);
            fork
                link_reset(LINK_RESET_MIN + 1);
            join_none
            core_reset_begin();
            packet = bench_resync();
            repeat (core_reset_cycles() - 1) @(negedge clk_core);
            core_reset_end(packet);
            send_packets(packet, 1);
            packet = bench_config(header_word(OP_BUDGET, 2'd1, 0, 1), 1, 32'd100, 1'b1, 0);
            play(packet, 1, 100.0);
        end
        ready_mode = READY_ALWAYS;
        note($sformatf("both resets swept over %0d cycles of a status hand-off", steps / 3));

        // link reset at each beat of the frame packets but the last frame's,
        // with the port slowed so that the packet is still on it
        start_case("budget20");
        ready_mode = READY_RANDOM;
        ready_percent = 35;
        frame_steps = 0;
        for (int step = 0; step < frame_entries(case_names.size() - 1) - 2; step++) begin
            deadline = $realtime + 400000.0;
            while (!(m_axis_tvalid && !m_axis_tuser) && $realtime < deadline) begin
                @(negedge clk_link);
            end
            if (!(m_axis_tvalid && !m_axis_tuser)) begin
                break;
            end
            wait_link(step);
            link_reset(LINK_RESET_MIN);
            frame_steps++;
        end
        note($sformatf("link reset in %0d frame packets", frame_steps));
        if (frame_steps < 3) begin
            fail("too few frame packets to reset in");
        end
        ready_mode = READY_ALWAYS;
        wait_host();
        require_last_frames(case_names.size() - 1, 1);
        wait_outputs(2000.0);

        // recovery compared with the model
        recover_after_core_reset(core_reset_cycles(), "recovery", 1'b0);
    endtask

    task automatic run_idle();
        int packet;
        // both streams idle long after the reset, so every clock gate closes
        wait_core(20000);
        play_case("boot", 200.0);
        wait_core(20000);

        // a status packet waits long for m_axis_tready
        ready_mode = READY_LOW;
        packet = bench_config(header_word(OP_STATS, 2'd0, 0, 0), 0, 32'd0, 1'b1, 0);
        send_packets(packet, 1);
        wait_link(2000);
        ready_mode = READY_ALWAYS;
        wait_outputs(100.0);
        wait_link(2000);
        play_case("workload", 4000.0);
    endtask

    task automatic run_malformed();
        int packet;
        int rest;
        play_case("boot", 200.0);

        // wrong-length frames and bad packets of the bench's own, with the
        // status that the interface gives for each
        packet = bench_pcm(100, 1'b1);
        state_dropped++;
        play(packet, 1, 50.0);
        packet = bench_pcm(481, 1'b1);
        state_dropped++;
        state_discard = 1'b1;
        play(packet, 1, 50.0);
        packet = bench_config(header_word(4'd7, 2'd0, 0, 0), 0, 32'd0, 1'b1, 1);
        play(packet, 1, 50.0);
        packet = bench_config(header_word(OP_BUDGET, 2'd0, 0, 1), 1, 32'd19, 1'b1, 4);
        play(packet, 1, 50.0);
        packet = bench_config(header_word(OP_BUDGET, 2'd1, 0, 1), 1, 32'd401, 1'b1, 4);
        play(packet, 1, 50.0);

        // An out-of-range budget whose payload comes 40 cycles after its
        // header, so the input buffer runs empty in between. The four beats
        // before it are one-beat table loads (code 0x03) whose header reads
        // as a valid budget of 250 with TUSER and TLAST, so a stale buffer
        // entry taken as the payload shows in the status.
        for (int channel = 0; channel < 2; channel++) begin
            for (int index = 0; index < 4; index++) begin
                packet = bench_config(header_word(OP_LOAD, 2'd0, 0, 250), 0, 32'd0, 1'b1, 3);
                play(packet, 1, 50.0);
            end
            packet = bench_config(header_word(OP_BUDGET, 2'(channel), 0, 1), 1, (channel == 0) ? 32'd19 : 32'd401,
                                  1'b1, 4);
            pkt_pause[packet] = 40;
            play(packet, 1, 50.0);
        end

        packet = bench_config(header_word(OP_STATS, 2'd0, 0, 0), 0, 32'd0, 1'b1, 0);
        play(packet, 1, 50.0);

        // the model's cases of malformed input and of the discard flag
        play_case("malformed", 3000.0);
        play_case("discard", 500.0);
        play_case("two_discards", 500.0);
        play_case("discard_race", 500.0);
        play_case_drained("discard_race", 100.0);

        // a discard whose flag no status reports before a core reset
        packet = bench_pcm(481, 1'b1);
        send_packets(packet, 1);
        wait_core(50);
        note("core reset after a discard");
        recover_after_core_reset(core_reset_cycles(), "reset_discard", 1'b0);

        // Core reset in a PCM frame, after which the host ends the frame it
        // was in instead of sending the one-beat packet. The rest of the
        // frame is discarded, and the commit and frames then follow.
        packet = bench_pcm(480, 1'b1);
        fork
            send_packets(packet, 1);
        join_none
        wait_host_inside(1'b0, 30 + $urandom_range(40), 200.0);
        core_reset_begin();
        rest = add_packet(-1);
        for (int beat = host_beat; beat < 480; beat++) begin
            add_beat(rest, 1'b0, beat == 479, host_beats[pkt_first[packet] + beat][31:0]);
        end
        load_case("recovery");
        repeat (core_reset_cycles() - 1) @(negedge clk_core);
        core_reset_end(rest);
        send_packets(rest, 1);
        play(case_first_packet + 1, case_packet_count - 1, 2000.0);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.680;
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
            watchdog_us = 6000.0;
        end
        void'($urandom(seed));
        link_phase = real'($urandom_range(31000)) / 1000.0;
        note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_link %0.3f ns", test_name, seed,
                       core_period, LINK_PERIOD));

        fork
            begin : watchdog
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
                $finish;
            end
        join_none

        if (test_name == "min_reset") begin
            power_on(core_reset_cycles(), LINK_RESET_MIN);
        end else begin
            power_on(64, 16);
        end

        case (test_name)
            "workload":     run_workload();
            "config":       run_config();
            "backpressure": run_backpressure();
            "budget":       run_budget();
            "signal":       run_signal();
            "core_reset":   run_core_reset();
            "link_reset":   run_link_reset();
            "both_resets":  run_both_resets();
            "min_reset":    run_min_reset();
            "reset_sweep":  run_reset_sweep();
            "idle":         run_idle();
            "malformed":    run_malformed();
            default:        fail({"unknown test ", test_name});
        endcase

        finish_run();
    end

    task automatic finish_run();
        // anything further on m_axis is unexpected
        wait_link(400);
        if (obs_beats.size() > 0 || port_busy) begin
            fail("a packet was left unfinished on m_axis");
        end
        if (required_left() > 0) begin
            fail($sformatf("%0d expected packets never appeared", required_left()));
        end
        note($sformatf("%0d packets on m_axis, %0d input beats taken, %0d statistics checked", packets_seen,
                       in_accepted, stats_checked));

        if (test_name == "workload") begin
            if (frame_cycles_max == 0) begin
                fail("no frame packet gave its cycle count");
            end
            if (latency_frames == 0) begin
                fail("no frame found the encoder idle, so no latency was measured");
            end
            if (!stage_seen || stats_checked == 0) begin
                fail("no statistics status packet gave the stage counts");
            end
            $display("FIGURE frame_cycles %0d", frame_cycles_max);
            $display("FIGURE frame_latency_ns %0d", int'(latency_max));
            $display("FIGURE stage_mdct_cycles %0d", stage_cycles[0]);
            $display("FIGURE stage_sns_cycles %0d", stage_cycles[1]);
            $display("FIGURE stage_tns_cycles %0d", stage_cycles[2]);
            $display("FIGURE stage_ltpf_cycles %0d", stage_cycles[3]);
            $display("FIGURE stage_rate_coder_cycles %0d", stage_cycles[4]);
            $display("FIGURE stage_frame_cycles %0d", stage_cycles[5]);
            note($sformatf("latency measured on %0d frames", latency_frames));
        end

        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    endtask

endmodule
