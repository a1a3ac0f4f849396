// ============================================================================
// frame_ctrl.sv : per-channel stage sequence and history clear
// ============================================================================

module frame_ctrl #(
    parameter int DESC_BITS = 42
) (
    input  logic                 clk,
    input  logic                 test_mode,
    input  logic                 rst_n,

    // stream input
    input  logic                 frame_valid,
    input  logic [8:0]           frame_base,
    input  logic [8:0]           frame_budget0,
    input  logic [8:0]           frame_budget1,
    output logic                 frame_taken,
    output logic                 frame_release,
    output logic                 frame_dropped,
    output logic                 frame_flushed,
    output logic                 encoder_idle,
    input  logic                 commit_start,
    output logic                 commit_done,
    output logic [95:0]          perf_counts,

    // hand-off
    input  logic                 handoff_ready,
    input  logic [3:0]           slot_busy,
    output logic                 desc_push,
    output logic [DESC_BITS-1:0] desc,
    input  logic                 desc_ready,

    // channel frame
    output logic                 channel,
    output logic [8:0]           pcm_base,
    output logic [8:0]           nbytes,
    output logic                 slot,

    // history clear
    output logic                 pcm_clear,
    output logic                 pitch_clear,
    output logic [8:0]           clear_addr,

    // stages
    output logic                 mdct_start,
    input  logic                 mdct_done,
    output logic                 sns_start,
    input  logic                 sns_done,
    output logic                 tns_start,
    input  logic                 tns_done,
    output logic                 ltpf_start,
    input  logic                 ltpf_done,
    output logic                 rate_start,
    input  logic                 rate_done,
    input  logic                 coder_done,
    output logic                 packer_start,
    output logic                 side_start,
    input  logic                 packer_done,
    input  logic [8:0]           packer_bytes
);

    typedef enum logic [3:0] {
        IDLE,
        CLEAR,
        CHECK,
        MDCT,
        SNS,
        TNS,
        CODE,
        SIDE,
        PUSH
    } state_t;

    state_t state;

    // pending stream frame
    logic       pending;
    logic [8:0] pending_base;
    logic [8:0] pending_budget0;
    logic [8:0] pending_budget1;
    logic [8:0] budget1;
    logic       slot1;
    logic       flushed;

    // stage completion within CODE
    logic ltpf_seen;
    logic rate_seen;
    logic coder_seen;

    // cycle counters
    logic [15:0] stage_count;
    logic [15:0] frame_count;
    logic [15:0] rate_count;
    logic        rate_running;
    logic [15:0] mdct_cycles;
    logic [15:0] sns_cycles;
    logic [15:0] tns_cycles;
    logic [15:0] ltpf_cycles;

    logic slot0_free;
    logic slot1_free;
    logic slot0_choice;
    logic slot1_choice;
    logic frames_fit;
    logic [6:0] frame_words;

    assign slot0_free = ~slot_busy[0] | ~slot_busy[1];
    assign slot1_free = ~slot_busy[2] | ~slot_busy[3];
    assign slot0_choice = slot_busy[0];
    assign slot1_choice = slot_busy[2];
    assign frames_fit = slot0_free & slot1_free & handoff_ready;
    assign frame_words = 7'((packer_bytes + 9'd3) >> 2);

    assign encoder_idle = (state == IDLE) & ~pending;

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pending <= 1'b0;
            pending_base <= '0;
            pending_budget0 <= '0;
            pending_budget1 <= '0;
            budget1 <= '0;
            slot1 <= 1'b0;
            flushed <= 1'b0;
            channel <= 1'b0;
            pcm_base <= '0;
            nbytes <= '0;
            slot <= 1'b0;
            clear_addr <= '0;
            pcm_clear <= 1'b0;
            pitch_clear <= 1'b0;
            commit_done <= 1'b0;
            frame_taken <= 1'b0;
            frame_release <= 1'b0;
            frame_dropped <= 1'b0;
            frame_flushed <= 1'b0;
            mdct_start <= 1'b0;
            sns_start <= 1'b0;
            tns_start <= 1'b0;
            ltpf_start <= 1'b0;
            rate_start <= 1'b0;
            packer_start <= 1'b0;
            side_start <= 1'b0;
            desc_push <= 1'b0;
            ltpf_seen <= 1'b0;
            rate_seen <= 1'b0;
            coder_seen <= 1'b0;
        end else begin
            commit_done <= 1'b0;
            frame_taken <= 1'b0;
            frame_release <= 1'b0;
            frame_dropped <= 1'b0;
            frame_flushed <= 1'b0;
            mdct_start <= 1'b0;
            sns_start <= 1'b0;
            tns_start <= 1'b0;
            ltpf_start <= 1'b0;
            rate_start <= 1'b0;
            packer_start <= 1'b0;
            side_start <= 1'b0;

            // A second frame can't complete while one is held, because the
            // stream input stalls past the first 64 samples of the next frame.
            if (frame_valid) begin
                pending <= 1'b1;
                pending_base <= frame_base;
                pending_budget0 <= frame_budget0;
                pending_budget1 <= frame_budget1;
            end

            case (state)
                IDLE: begin
                    if (commit_start) begin
                        state <= CLEAR;
                        clear_addr <= '0;
                        pcm_clear <= 1'b1;
                        pitch_clear <= 1'b1;
                    end else if (pending) begin
                        state <= CHECK;
                    end
                end

                CLEAR: begin
                    clear_addr <= clear_addr + 9'd1;
                    if (clear_addr == 9'd511) begin
                        state <= IDLE;
                        pcm_clear <= 1'b0;
                        pitch_clear <= 1'b0;
                        commit_done <= 1'b1;
                    end
                end

                // Frames that find no free slot, or the hand-off still
                // flushing, are dropped and counted. The stream input holds
                // the next frame's first beat until one of the two pulses.
                CHECK: begin
                    pending <= frame_valid;
                    flushed <= 1'b0;
                    if (frames_fit) begin
                        state <= MDCT;
                        frame_taken <= 1'b1;
                        channel <= 1'b0;
                        pcm_base <= pending_base;
                        nbytes <= pending_budget0;
                        budget1 <= pending_budget1;
                        slot <= slot0_choice;
                        slot1 <= slot1_choice;
                        mdct_start <= 1'b1;
                    end else begin
                        state <= IDLE;
                        frame_dropped <= 1'b1;
                        frame_release <= 1'b1;
                    end
                end

                MDCT: begin
                    if (mdct_done) begin
                        state <= SNS;
                        sns_start <= 1'b1;
                    end
                end

                SNS: begin
                    if (sns_done) begin
                        state <= TNS;
                        tns_start <= 1'b1;
                    end
                end

                TNS: begin
                    if (tns_done) begin
                        state <= CODE;
                        ltpf_start <= 1'b1;
                        rate_start <= 1'b1;
                        packer_start <= 1'b1;
                        ltpf_seen <= 1'b0;
                        rate_seen <= 1'b0;
                        coder_seen <= 1'b0;
                    end
                end

                CODE: begin
                    if (ltpf_done) begin
                        ltpf_seen <= 1'b1;
                    end
                    if (rate_done) begin
                        rate_seen <= 1'b1;
                    end
                    if (coder_done) begin
                        coder_seen <= 1'b1;
                    end
                    if ((ltpf_seen | ltpf_done) & (rate_seen | rate_done) & (coder_seen | coder_done)) begin
                        state <= SIDE;
                        side_start <= 1'b1;
                    end
                end

                SIDE: begin
                    if (packer_done) begin
                        state <= PUSH;
                        desc_push <= 1'b1;
                    end
                end

                // A channel frame that meets a hand-off flush is not pushed
                // but dropped; its PCM frame is counted once as dropped. A
                // full queue is waited for.
                PUSH: begin
                    if (desc_ready | ~handoff_ready) begin
                        desc_push <= 1'b0;
                        if (channel) begin
                            state <= IDLE;
                            frame_release <= 1'b1;
                            frame_flushed <= flushed | ~handoff_ready;
                        end else begin
                            flushed <= ~handoff_ready;
                            state <= MDCT;
                            channel <= 1'b1;
                            nbytes <= budget1;
                            slot <= slot1;
                            mdct_start <= 1'b1;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // descriptor and cycle record of the finished channel frame
    logic record;
    logic record_clk;

    assign record = (state == SIDE) & packer_done;

    clock_gate u_cg_record (
        .clk(clk), .enable(record), .test_enable(test_mode), .gclk(record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc <= '0;
            perf_counts <= '0;
        end else if (record) begin
            desc <= {1'b0, channel, (slot ? 8'd100 : 8'd0), frame_words, packer_bytes, frame_count};
            perf_counts <= {mdct_cycles, sns_cycles, tns_cycles, ltpf_cycles, rate_count, frame_count};
        end
    end

    // stage lengths
    logic stage_end;
    logic stage_end_clk;

    assign stage_end = (mdct_done & (state == MDCT)) | (sns_done & (state == SNS)) | (tns_done & (state == TNS))
                     | (ltpf_done & (state == CODE));

    clock_gate u_cg_stage_end (
        .clk(clk), .enable(stage_end), .test_enable(test_mode), .gclk(stage_end_clk)
    );

    always_ff @(posedge stage_end_clk or negedge rst_n) begin
        if (!rst_n) begin
            mdct_cycles <= '0;
            sns_cycles <= '0;
            tns_cycles <= '0;
            ltpf_cycles <= '0;
        end else begin
            if (mdct_done && state == MDCT) begin
                mdct_cycles <= stage_count;
            end
            if (sns_done && state == SNS) begin
                sns_cycles <= stage_count;
            end
            if (tns_done && state == TNS) begin
                tns_cycles <= stage_count;
            end
            if (ltpf_done && state == CODE) begin
                ltpf_cycles <= stage_count;
            end
        end
    end

    // stage cycle counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_count <= '0;
            frame_count <= '0;
            rate_count <= '0;
            rate_running <= 1'b0;
        end else begin
            if (state == IDLE || state == CHECK || state == CLEAR || state == PUSH) begin
                frame_count <= '0;
            end else if (frame_count != 16'hFFFF) begin
                frame_count <= frame_count + 16'd1;
            end

            if (mdct_start || sns_start || tns_start || ltpf_start) begin
                stage_count <= 16'd1;
            end else if (stage_count != 16'hFFFF) begin
                stage_count <= stage_count + 16'd1;
            end

            if (rate_start) begin
                rate_running <= 1'b1;
                rate_count <= 16'd1;
            end else if (rate_running) begin
                if (coder_done) begin
                    rate_running <= 1'b0;
                end
                if (rate_count != 16'hFFFF) begin
                    rate_count <= rate_count + 16'd1;
                end
            end
        end
    end

endmodule
