// ============================================================================
// lc3e_drops_tb.sv : dropped frames and link-reset flush testbench
// ============================================================================

module lc3e_drops_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real LINK_PERIOD    = 31.25;
    localparam int  LINK_RESET_MIN = 8;
    localparam int  RESET_LAG      = 4;
    localparam int  IN_DEPTH       = 8192;
    localparam int  OUT_DEPTH      = 1024;
    localparam int  MAX_ERRORS     = 20;
    localparam int  MAX_SHOWN      = 8;

    // test timing, in clk_core cycles but for OPEN_BEAT
    localparam int DROP_SETTLE    = 2000;
    localparam int OPEN_BEAT      = 24;
    localparam int FLUSH_AFTER    = 1500;
    localparam int FLUSH_HOLD     = 40000;
    localparam int FLUSH_FRAME_AT = 1000;
    localparam int SPLIT_LEAD     = 1000;
    localparam int SPLIT_HOLD     = 2000;
    localparam int SPLIT_MIN_GAP  = 4000;

    // ========================================================================
    // Clocks and the design
    // ========================================================================

    real   core_period = 8.680;
    real   link_phase = 11.0;
    real   watchdog_us = 2500.0;
    string test_name = "encoder_drops";
    string cases_dir = "tests/cases";
    string drops_dir = "tests/drops";
    int    seed = 1;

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

    // ========================================================================
    // Failures
    // ========================================================================

    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        $display("[%12.3f ns] error: %s", $realtime, message);
        if (error_count >= MAX_ERRORS) begin
            finish_run();
        end
    endfunction

    function automatic void note(string message);
        $display("[%12.3f ns] %s", $realtime, message);
    endfunction

    // With +verilator+error+limit above 1 the $error returns, so the verdict
    // is still the last line of the bench.
    function automatic void finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $error("%0d checks failed in test %s", error_count, test_name);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    // host beats are {tuser, tlast, tdata}
    logic [33:0] host_beats [$];
    int          packet_first [$];
    int          packet_length [$];
    int          packet_taken [$];
    real         packet_done_time [$];

    // expected beats are {tuser, tlast, tkeep, tdata}
    logic [37:0] expected_beats [$];
    int          expected_first [$];
    int          expected_length [$];

    int boot_packets;
    int boot_entries;
    int test_packets;
    int test_entries;

    logic [35:0] file_in [0:IN_DEPTH-1];
    logic [39:0] file_out [0:OUT_DEPTH-1];

    // The fill value is no valid line, so a file without its end mark is
    // caught. Comment lines are skipped by $readmemh.
    function automatic int read_input(string path);
        int descriptor;
        int beat;
        int packets;
        bit open;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            fail({"cannot read ", path});
            finish_run();
        end
        $fclose(descriptor);
        for (int index = 0; index < IN_DEPTH; index++) begin
            file_in[index] = 36'hC_0000_0000;
        end
        $readmemh(path, file_in);

        beat = 0;
        packets = 0;
        open = 1'b0;
        while (beat < IN_DEPTH && file_in[beat] !== 36'hF_0000_0000) begin
            if (file_in[beat][35:34] != 2'b00) begin
                fail($sformatf("%s: beat %0d has a bad control digit or the end mark is missing", path, beat));
                finish_run();
            end
            if (!open) begin
                packet_first.push_back(host_beats.size());
                packet_length.push_back(0);
                packet_taken.push_back(0);
                packet_done_time.push_back(-1.0);
                packets++;
                open = 1'b1;
            end
            host_beats.push_back(file_in[beat][33:0]);
            packet_length[packet_first.size() - 1]++;
            if (file_in[beat][32]) begin
                open = 1'b0;
            end
            beat++;
        end
        if (beat == IN_DEPTH || open) begin
            fail({path, " has no end mark or ends inside a packet"});
            finish_run();
        end
        return packets;
    endfunction

    function automatic int read_output(string path);
        int descriptor;
        int beat;
        int entries;
        bit open;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            fail({"cannot read ", path});
            finish_run();
        end
        $fclose(descriptor);
        for (int index = 0; index < OUT_DEPTH; index++) begin
            file_out[index] = 40'hC0_0000_0000;
        end
        $readmemh(path, file_out);

        beat = 0;
        entries = 0;
        open = 1'b0;
        while (beat < OUT_DEPTH && file_out[beat] !== 40'hFF_0000_0000) begin
            if (file_out[beat][39:38] != 2'b00) begin
                fail($sformatf("%s: beat %0d has a bad control digit or the end mark is missing", path, beat));
                finish_run();
            end
            if (!open) begin
                expected_first.push_back(expected_beats.size());
                expected_length.push_back(0);
                entries++;
                open = 1'b1;
            end
            expected_beats.push_back(file_out[beat][37:0]);
            expected_length[expected_first.size() - 1]++;
            if (file_out[beat][36]) begin
                open = 1'b0;
            end
            beat++;
        end
        if (beat == OUT_DEPTH || open) begin
            fail({path, " has no end mark or ends inside a packet"});
            finish_run();
        end
        return entries;
    endfunction

    // packet number of the test's n-th host packet
    function automatic int test_packet(int number);
        return boot_packets + number;
    endfunction

    function automatic void need_packets(int count);
        if (test_packets != count) begin
            fail($sformatf("test %s has %0d host packets, the bench needs %0d", test_name, test_packets, count));
            finish_run();
        end
    endfunction

    function automatic string entry_name(int entry);
        logic [31:0] header;
        header = expected_beats[expected_first[entry]][31:0];
        return $sformatf("%s packet %0d (%s, sequence %0d)", entry < boot_entries ? "boot" : "test",
                         entry < boot_entries ? entry : entry - boot_entries,
                         header[31] ? $sformatf("status of operation %0d", header[15:12])
                                    : $sformatf("frame, channel %0d", header[30]),
                         header[29:25]);
    endfunction

    // ========================================================================
    // Stream input
    // ========================================================================

    int  host_packet = -1;
    int  beats_taken = 0;

    // Beats change after the falling edge and are counted at the rising
    // edge, so the driver reads the count back at the next falling edge.
    always @(posedge clk_core) begin
        if (s_axis_tvalid && s_axis_tready) begin
            beats_taken = beats_taken + 1;
            if (host_packet >= 0) begin
                packet_taken[host_packet] = packet_taken[host_packet] + 1;
                if (s_axis_tlast) begin
                    packet_done_time[host_packet] = $realtime;
                end
            end
        end
    end

    // Packets go back to back at one beat a cycle while s_axis_tready is 1.
    task automatic send(int first, int count, real limit_us);
        int  taken_before;
        real deadline;
        for (int packet = first; packet < first + count; packet++) begin
            for (int beat = 0; beat < packet_length[packet]; beat++) begin
                host_packet = packet;
                {s_axis_tuser, s_axis_tlast, s_axis_tdata} = host_beats[packet_first[packet] + beat];
                s_axis_tvalid = 1'b1;
                taken_before = beats_taken;
                deadline = $realtime + limit_us * 1000.0;
                do begin
                    @(negedge clk_core);
                end while (beats_taken == taken_before && $realtime < deadline);
                if (beats_taken == taken_before) begin
                    fail($sformatf("beat %0d of host packet %0d not taken within %0.1f us", beat, packet, limit_us));
                    s_axis_tvalid = 1'b0;
                    return;
                end
            end
        end
        s_axis_tvalid = 1'b0;
    endtask

    // ========================================================================
    // Stream output
    // ========================================================================

    bit          ready_on = 1'b0;
    logic [37:0] observed_beats [$];
    real         observed_start;
    real         entry_start [$];
    int          observed = 0;
    int          matched = 0;
    bit          port_busy = 1'b0;
    int          link_low_edges = 0;
    bit          power_on_done = 1'b0;
    logic [37:0] held_beat;
    bit          held = 1'b0;

    always @(negedge clk_link) begin
        m_axis_tready <= ready_on;
    end

    // Header info of a frame and the stage counts of a statistics status
    // depend on the cycle timing and are not compared.
    function automatic logic [31:0] compare_mask(int entry, int beat);
        logic [37:0] first;
        first = expected_beats[expected_first[entry]];
        if (beat == 0 && !first[37]) begin
            return 32'hFFFF_0000;
        end
        if (first[37] && first[15:12] == 4'd3 && first[7:0] == 8'h00 && beat >= 5) begin
            return 32'h0000_0000;
        end
        return 32'hFFFF_FFFF;
    endfunction

    function automatic bit beat_differs(int entry, int beat);
        logic [37:0] expected;
        expected = expected_beats[expected_first[entry] + beat];
        return expected[37:32] != observed_beats[beat][37:32]
               || ((expected[31:0] ^ observed_beats[beat][31:0]) & compare_mask(entry, beat)) != 0;
    endfunction

    function automatic bit packet_equal(int entry);
        if (observed_beats.size() != expected_length[entry]) begin
            return 1'b0;
        end
        for (int beat = 0; beat < observed_beats.size(); beat++) begin
            if (beat_differs(entry, beat)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void show_difference(int entry);
        int shown;
        shown = 0;
        for (int beat = 0; beat < observed_beats.size() && beat < expected_length[entry]; beat++) begin
            if (beat_differs(entry, beat)) begin
                if (shown < MAX_SHOWN) begin
                    $display("    word %0d: expected %h, got %h (user, last, keep, data; compared data bits %h)", beat,
                             expected_beats[expected_first[entry] + beat], observed_beats[beat],
                             compare_mask(entry, beat));
                end
                shown++;
            end
        end
        if (shown > MAX_SHOWN) begin
            $display("    %0d more words differ", shown - MAX_SHOWN);
        end
    endfunction

    // A packet that equals a later entry marks the ones before it as
    // missing. One of another kind than the next entry is reported as extra
    // and leaves the list where it is, so one stray packet gives one error.
    function automatic void match_packet();
        logic [37:0] first;
        string name;
        name = $sformatf("packet %0d on m_axis (header %h, %0d beats)", observed, observed_beats[0][31:0],
                         observed_beats.size());
        for (int entry = matched; entry < expected_first.size() && entry < matched + 4; entry++) begin
            if (packet_equal(entry)) begin
                for (int missing = matched; missing < entry; missing++) begin
                    fail($sformatf("%s did not appear before %s", entry_name(missing), name));
                end
                entry_start[entry] = observed_start;
                matched = entry + 1;
                return;
            end
        end
        if (matched >= expected_first.size()) begin
            fail({name, " is not expected"});
            return;
        end
        first = expected_beats[expected_first[matched]];
        if (first[37] != observed_beats[0][37] || first[31:30] != observed_beats[0][31:30]) begin
            fail($sformatf("%s is not expected, the next is %s", name, entry_name(matched)));
            return;
        end
        if (observed_beats.size() != expected_length[matched]) begin
            fail($sformatf("%s has %0d beats, expected %s with %0d", name, observed_beats.size(), entry_name(matched),
                           expected_length[matched]));
        end else begin
            fail($sformatf("%s differs from %s", name, entry_name(matched)));
        end
        show_difference(matched);
        entry_start[matched] = observed_start;
        matched++;
    endfunction

    always @(posedge clk_link) begin
        link_low_edges <= link_rst_n ? 0 : link_low_edges + 1;

        if (power_on_done && !link_rst_n && link_low_edges >= RESET_LAG && m_axis_tvalid) begin
            fail($sformatf("m_axis_tvalid is high %0d cycles into the link reset", link_low_edges + 1));
        end
        if (power_on_done && !link_rst_n && link_low_edges == RESET_LAG && port_busy) begin
            fail($sformatf("link reset cut packet %0d on m_axis after %0d beats", observed, observed_beats.size()));
            observed_beats.delete();
            port_busy = 1'b0;
            observed++;
        end

        // a waiting beat holds until it is taken
        if (held && link_rst_n && (!m_axis_tvalid
                                   || {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} != held_beat)) begin
            fail("m_axis beat changed or left before it was taken");
        end
        held = link_rst_n && m_axis_tvalid && !m_axis_tready;
        held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

        if (power_on_done && m_axis_tvalid && !port_busy) begin
            port_busy = 1'b1;
            observed_start = $realtime;
        end
        if (power_on_done && m_axis_tvalid && m_axis_tready) begin
            observed_beats.push_back({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata});
            if (m_axis_tlast) begin
                match_packet();
                observed_beats.delete();
                port_busy = 1'b0;
                observed++;
            end
        end
    end

    // ========================================================================
    // Resets and waiting
    // ========================================================================

    real link_low_time = -1.0;
    real link_high_time = -1.0;
    int  observed_at_release = 0;

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_link(int cycles);
        repeat (cycles) @(negedge clk_link);
    endtask

    task automatic power_on();
        clocks_on = 1'b1;
        fork
            begin
                wait_core(64);
                core_rst_n = 1'b1;
            end
            begin
                wait_link(16);
                link_rst_n = 1'b1;
            end
        join
        power_on_done = 1'b1;
    endtask

    // The hold is counted in clk_core cycles, and both edges fall on clk_link.
    task automatic link_reset(int core_cycles);
        if (core_cycles * core_period < LINK_RESET_MIN * LINK_PERIOD) begin
            fail($sformatf("link reset of %0d clk_core cycles is below 8 clk_link cycles", core_cycles));
        end
        @(negedge clk_link);
        link_rst_n = 1'b0;
        link_low_time = $realtime;
        note("link_rst_n falls");
        wait_core(core_cycles);
        @(negedge clk_link);
        link_rst_n = 1'b1;
        link_high_time = $realtime;
        observed_at_release = observed;
        note("link_rst_n rises");
    endtask

    task automatic wait_packets(int count, real limit_us);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (matched < count && $realtime < deadline) begin
            @(negedge clk_link);
        end
        if (matched < count) begin
            fail($sformatf("%s did not appear on m_axis within %0.1f us", entry_name(matched), limit_us));
        end
    endtask

    function automatic int core_cycles_between(real first, real last);
        return int'((last - first) / core_period);
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic boot();
        ready_on = 1'b1;
        send(0, boot_packets, 50.0);
        wait_packets(boot_entries, 200.0);
        wait_link(8);
        note("boot done");
    endtask

    // Frames 0 and 1 fill both slots of each channel while m_axis waits, so
    // frames 2 to 4 find no free slot.
    task automatic run_encoder_drops();
        need_packets(7);
        boot();
        ready_on = 1'b0;
        send(test_packet(0), 6, 400.0);
        wait_core(DROP_SETTLE);
        if (observed != boot_entries) begin
            fail("a packet left m_axis while m_axis_tready was 0");
        end
        note("frames 0 to 4 and the statistics request taken, m_axis_tready rises");
        ready_on = 1'b1;
        wait_packets(boot_entries + 5, 100.0);
        send(test_packet(6), 1, 400.0);
        wait_packets(boot_entries + test_entries, 400.0);
    endtask

    // Frame 3 follows the dropped frame 2 without an idle cycle. The port
    // opens a few beats into frame 3, after frame 2 is surely dropped and
    // early enough that frame 0 has left before frame 3 ends.
    task automatic run_no_gap_after_drop();
        int  frame3;
        real ready_time;
        need_packets(5);
        boot();
        ready_on = 1'b0;
        frame3 = test_packet(3);
        fork
            send(test_packet(0), 4, 400.0);
            begin
                while (packet_taken[frame3] < OPEN_BEAT) begin
                    @(negedge clk_core);
                end
                @(negedge clk_link);
                ready_on = 1'b1;
                ready_time = $realtime;
                note($sformatf("m_axis_tready rises at beat %0d of frame 3", packet_taken[frame3]));
            end
        join
        if (packet_done_time[frame3] < 0.0) begin
            fail("frame 3 was not taken");
        end else begin
            note($sformatf("frame 3 ends %0d clk_core cycles after m_axis_tready rises",
                           core_cycles_between(ready_time, packet_done_time[frame3])));
        end
        wait_packets(boot_entries + 6, 400.0);
        send(test_packet(4), 1, 50.0);
        wait_packets(boot_entries + test_entries, 100.0);
    endtask

    // The link reset falls while channel 0 of frame 0 is coded and is held
    // past the end of frame 1, so both frames meet the flush.
    task automatic run_flush_during_coding();
        int frame1;
        need_packets(5);
        boot();
        ready_on = 1'b1;
        frame1 = test_packet(1);
        send(test_packet(0), 1, 50.0);
        wait_core(FLUSH_AFTER);
        fork
            link_reset(FLUSH_HOLD);
            begin
                wait_core(FLUSH_FRAME_AT);
                note("frame 1 offered");
                send(frame1, 1, 500.0);
            end
        join
        if (packet_done_time[frame1] < 0.0) begin
            fail($sformatf("frame 1 was not taken whole (%0d of 480 beats)", packet_taken[frame1]));
        end else if (packet_done_time[frame1] > link_high_time) begin
            fail($sformatf("the last beat of frame 1 was taken %0d clk_core cycles after link_rst_n rose",
                           core_cycles_between(link_high_time, packet_done_time[frame1])));
        end else begin
            note($sformatf("frame 1 taken whole %0d clk_core cycles into the link reset",
                           core_cycles_between(link_low_time, packet_done_time[frame1])));
        end
        if (observed_at_release != boot_entries) begin
            fail("a packet left m_axis between frame 0 and the end of the link reset");
        end
        send(test_packet(2), 1, 50.0);
        wait_packets(boot_entries + 1, 100.0);
        send(test_packet(3), 2, 400.0);
        wait_packets(boot_entries + test_entries, 400.0);
    endtask

    // The delays from a frame's last beat to its two packets are measured on
    // frame 0. Frame 1 gets a link reset around the point where its channel
    // 0 packet would be queued, and the flush ends long before channel 1.
    task automatic run_flush_splits_frame();
        int  frame0;
        int  frame1;
        int  channel0_delay;
        int  channel1_delay;
        real reset_at;
        need_packets(5);
        boot();
        ready_on = 1'b1;
        frame0 = test_packet(0);
        frame1 = test_packet(1);
        send(frame0, 1, 50.0);
        wait_packets(boot_entries + 2, 400.0);
        if (entry_start[boot_entries] < 0.0 || entry_start[boot_entries + 1] < 0.0) begin
            fail("frame 0 gave no packets to time the link reset by");
            return;
        end
        channel0_delay = core_cycles_between(packet_done_time[frame0], entry_start[boot_entries]);
        channel1_delay = core_cycles_between(packet_done_time[frame0], entry_start[boot_entries + 1]);
        note($sformatf("frame 0: channel 0 packet %0d and channel 1 packet %0d clk_core cycles after its last beat",
                       channel0_delay, channel1_delay));
        if (channel1_delay - channel0_delay < SPLIT_MIN_GAP || channel0_delay < 2 * SPLIT_LEAD) begin
            fail("the channel frames are too short to place the link reset between them");
            return;
        end

        send(frame1, 1, 50.0);
        reset_at = packet_done_time[frame1] + (channel0_delay - SPLIT_LEAD) * core_period;
        while ($realtime < reset_at) begin
            @(negedge clk_core);
        end
        link_reset(SPLIT_HOLD);
        wait_packets(boot_entries + 3, 400.0);
        if (matched > boot_entries + 2) begin
            note($sformatf("frame 1: packet at %0d clk_core cycles after its last beat, link reset from %0d to %0d",
                           core_cycles_between(packet_done_time[frame1], entry_start[boot_entries + 2]),
                           core_cycles_between(packet_done_time[frame1], link_low_time),
                           core_cycles_between(packet_done_time[frame1], link_high_time)));
        end
        send(test_packet(2), 1, 50.0);
        wait_packets(boot_entries + 4, 100.0);
        send(test_packet(3), 2, 400.0);
        wait_packets(boot_entries + test_entries, 400.0);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("drops=%s", drops_dir));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
            link_phase = real'($urandom_range(31000)) / 1000.0;
        end
        note($sformatf("test %s, clk_core %0.3f ns, clk_link %0.3f ns, link phase %0.3f ns", test_name, core_period,
                       LINK_PERIOD, link_phase));

        boot_packets = read_input({cases_dir, "/boot/stream_in.hex"});
        boot_entries = read_output({cases_dir, "/boot/stream_out.hex"});
        test_packets = read_input({drops_dir, "/", test_name, "/stream_in.hex"});
        test_entries = read_output({drops_dir, "/", test_name, "/stream_out.hex"});
        for (int entry = 0; entry < expected_first.size(); entry++) begin
            entry_start.push_back(-1.0);
        end

        fork
            begin : watchdog
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: test not finished after %0.0f us", watchdog_us));
                finish_run();
            end
        join_none

        power_on();
        case (test_name)
            "encoder_drops":       run_encoder_drops();
            "no_gap_after_drop":   run_no_gap_after_drop();
            "flush_during_coding": run_flush_during_coding();
            "flush_splits_frame":  run_flush_splits_frame();
            default:               fail({"unknown test ", test_name});
        endcase

        // anything further on m_axis is unexpected
        wait_link(400);
        if (port_busy) begin
            fail("a packet was left unfinished on m_axis");
        end
        if (matched < expected_first.size()) begin
            fail($sformatf("%0d expected packets never appeared", expected_first.size() - matched));
        end
        note($sformatf("%0d packets on m_axis, %0d input beats taken", observed, beats_taken));
        finish_run();
    end

endmodule
