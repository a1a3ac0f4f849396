// ============================================================================
// fourstate_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

    localparam real CORE_PERIOD = 8.680;
    localparam real LINK_PERIOD = 31.25;
    localparam real RESET_MIN_NS = 250.0;
    localparam int  MAX_BEATS = 8192;
    localparam int  FRAMES = 2;
    localparam int  PCM_BEATS = 480;

    // ========================================================================
    // Clocks, resets and the design
    // ========================================================================

    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;

    logic [31:0] s_axis_tdata = 'x;
    logic        s_axis_tuser = 1'bx;
    logic        s_axis_tlast = 1'bx;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [3:0]  m_axis_tkeep;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic [7:0]  scan_out;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #(LINK_PERIOD / 3.0);
        forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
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
    // Checks
    // ========================================================================

    bit armed = 1'b0;
    int errors = 0;
    int packets = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("%0.1f ns: %s", $realtime, message);
        end
    endfunction

    always @(posedge clk_core) begin
        if (armed && $isunknown(s_axis_tready)) begin
            fail($sformatf("s_axis_tready is %b", s_axis_tready));
        end
    end

    always @(posedge clk_link) begin
        if (armed) begin
            if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep})) begin
                fail($sformatf("m_axis tvalid %b tlast %b tuser %b tkeep %b",
                               m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep));
            end
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
                fail($sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", m_axis_tdata));
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
                packets++;
            end
        end
    end

    // The sink stalls about one beat in four.
    always @(negedge clk_link) begin
        m_axis_tready = ($urandom_range(3) != 0);
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    logic [35:0] stream [MAX_BEATS];

    // Both resets go low together and rise after the minimum length has
    // passed on both clocks. Outputs are judged from the end of that length,
    // since every reset step has completed by then.
    task automatic reset_both();
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_MIN_NS);
        armed = 1'b1;
        fork
            begin
                @(negedge clk_core);
                core_rst_n = 1'b1;
            end
            begin
                @(negedge clk_link);
                link_rst_n = 1'b1;
            end
        join
    endtask

    // Idle cycles carry X on the payload, which the design must not take
    // into its control.
    task automatic send_beat(int beat);
        @(negedge clk_core);
        while ($urandom_range(3) == 0) begin
            {s_axis_tuser, s_axis_tlast, s_axis_tdata} = 'x;
            s_axis_tvalid = 1'b0;
            @(negedge clk_core);
        end
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = stream[beat][33:0];
        s_axis_tvalid = 1'b1;
        do @(posedge clk_core); while (s_axis_tready !== 1'b1);
    endtask

    // Sends whole packets from a case file until the given number of full
    // PCM frames has gone (all of it for a negative limit), and returns the
    // number of packets to expect.
    task automatic send_case(string path, int frame_limit, output int expected);
        int beat;
        int first;
        int frames;
        bit tuser;
        for (int index = 0; index < MAX_BEATS; index++) begin
            stream[index] = 'x;
        end
        $readmemh(path, stream);
        expected = 0;
        frames = 0;
        beat = 0;
        first = 0;
        while (stream[beat][35:32] !== 4'hF && (frame_limit < 0 || frames < frame_limit)) begin
            if (beat == first) begin
                tuser = stream[beat][33];
            end
            send_beat(beat);
            if (stream[beat][32]) begin
                if (tuser) begin
                    expected++;
                end else if (beat - first + 1 == PCM_BEATS) begin
                    expected += 2;
                    frames++;
                end
                first = beat + 1;
            end
            beat++;
        end
        @(negedge clk_core);
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = 'x;
        s_axis_tvalid = 1'b0;
        $display("%0.1f ns: %s, %0d beats sent", $realtime, path, beat);
    endtask

    task automatic wait_packets(int count, real limit_us);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (packets < count && $realtime < deadline) begin
            @(posedge clk_link);
        end
        if (packets < count) begin
            fail($sformatf("%0d of %0d packets on m_axis after %0.0f us", packets, count, limit_us));
        end
    endtask

    // The design's assertions see an unknown reset until the synchronizers
    // have filled, so they are held off until the reset has acted.
    initial begin
        int expected;
        int total;

        $assertoff(0, dut);
        reset_both();
        $asserton(0, dut);
        total = 0;

        send_case("tests/cases/boot/stream_in.hex", -1, expected);
        total += expected;
        wait_packets(total, 200.0);

        // The last frame is still being coded or sent at the second reset.
        send_case("tests/cases/workload/stream_in.hex", FRAMES + 1, expected);
        total += expected - 2;
        wait_packets(total, 1000.0);
        reset_both();
        repeat (200) @(posedge clk_link);

        if (errors == 0) begin
            $display("FOURSTATE PASS: %0d packets, no unknown output", packets);
        end else begin
            $display("FOURSTATE FAIL: %0d findings", errors);
            $error("unknown outputs");
        end
        $finish;
    end

    initial begin
        #3ms;
        $display("FOURSTATE FAIL: watchdog at 3 ms, %0d packets", packets);
        $error("watchdog");
        $finish;
    end

endmodule
