// ============================================================================
// lc3e.sv : two-channel LC3 encoder top
// ============================================================================

module lc3e #(
    parameter int LANES = 4
) (
    // clocks and resets
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        clk_link,
    input  logic        link_rst_n,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // stream in, clk_core
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // stream out, clk_link
    output logic [31:0] m_axis_tdata,
    output logic [3:0]  m_axis_tkeep,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    localparam int DESC_BITS = 42;

    // SNS and TNS are written for exactly four lanes, and the MDCT does not
    // build at an odd count, so any other value stops elaboration.
    if (LANES != 4) begin : g_lanes_check
        $error("lc3e: LANES is %0d, and only 4 builds, passes the testbench and meets the cycle budget", LANES);
    end

    // ========================================================================
    // Resets
    // ========================================================================

    logic core_mem_clear;
    logic core_rst_sync_n;
    logic link_mem_clear;
    logic link_rst_sync_n;

    reset_sync u_core_reset_sync (
        .clk(clk_core),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .mem_clear(core_mem_clear),
        .rst_n(core_rst_sync_n)
    );

    reset_sync u_link_reset_sync (
        .clk(clk_link),
        .rst_n_in(link_rst_n),
        .test_mode(test_mode),
        .mem_clear(link_mem_clear),
        .rst_n(link_rst_sync_n)
    );

    // Scan chains are stitched after placement and drive these outputs.
    assign scan_out = '0;

    // ========================================================================
    // Signals
    // ========================================================================

    // memory ports, wrapper side
    logic [1:0]   pcm_en;
    logic [1:0]   pcm_we;
    logic [17:0]  pcm_addr;
    logic [63:0]  pcm_wdata;
    logic [3:0]   pcm_wmask;
    logic [63:0]  pcm_rdata;
    logic [1:0]   pitch_en;
    logic [1:0]   pitch_we;
    logic [17:0]  pitch_addr;
    logic [31:0]  pitch_wdata;
    logic [31:0]  pitch_rdata;
    logic [3:0]   spec_en;
    logic [3:0]   spec_we;
    logic [31:0]  spec_addr;
    logic [191:0] spec_wdata;
    logic [7:0]   spec_wmask;
    logic [191:0] spec_rdata;
    logic         win_en;
    logic         win_we;
    logic [8:0]   win_addr;
    logic [63:0]  win_wdata;
    logic [63:0]  win_rdata;
    logic         ctx_en;
    logic         ctx_we;
    logic [8:0]   ctx_addr;
    logic [63:0]  ctx_wdata;
    logic [63:0]  ctx_rdata;
    logic         freq_en;
    logic         freq_we;
    logic [8:0]   freq_addr;
    logic [63:0]  freq_wdata;
    logic [63:0]  freq_rdata;
    logic         bits_en;
    logic         bits_we;
    logic [8:0]   bits_addr;
    logic [63:0]  bits_wdata;
    logic [63:0]  bits_rdata;
    logic         qspec_en;
    logic         qspec_we;
    logic [7:0]   qspec_addr;
    logic [31:0]  qspec_wdata;
    logic [31:0]  qspec_rdata;
    logic [1:0]   fba_en;
    logic [15:0]  fba_addr;
    logic [63:0]  fba_wdata;
    logic [1:0]   fbb_en;
    logic [15:0]  fbb_addr;
    logic [63:0]  fbb_rdata;

    // stream input
    logic         si_pcm_en;
    logic [8:0]   si_pcm_addr;
    logic         si_pcm_half;
    logic [15:0]  si_pcm_data0;
    logic [15:0]  si_pcm_data1;
    logic         si_pcm_ready;
    logic         si_tbl_en;
    logic [1:0]   si_tbl_sel;
    logic [8:0]   si_tbl_addr;
    logic [63:0]  si_tbl_wdata;
    logic         si_stat_en;
    logic [7:0]   si_stat_addr;
    logic [31:0]  si_stat_wdata;
    logic         si_stat_ready;
    logic         si_desc_push;
    logic [DESC_BITS-1:0] si_desc;
    logic         si_desc_ready;
    logic         frame_valid;
    logic [8:0]   frame_base;
    logic [8:0]   frame_budget0;
    logic [8:0]   frame_budget1;
    logic         frame_taken;
    logic         frame_release;
    logic         frame_dropped;
    logic         frame_flushed;
    logic         encoder_idle;
    logic         commit_start;
    logic         commit_done;
    logic [95:0]  perf_counts;

    // hand-off
    logic         fc_desc_push;
    logic [DESC_BITS-1:0] fc_desc;
    logic         fc_desc_ready;
    logic         handoff_ready;
    logic [3:0]   slot_busy;
    logic         so_desc_valid;
    logic [DESC_BITS-1:0] so_desc;
    logic         so_desc_pop;

    // frame control
    logic         channel;
    logic [8:0]   pcm_base;
    logic [8:0]   nbytes;
    logic         slot;
    logic         fc_pcm_clear;
    logic [8:0]   fc_clear_addr;
    logic         mdct_start;
    logic         mdct_busy;
    logic         mdct_done;
    logic         sns_start;
    logic         sns_busy;
    logic         sns_done;
    logic         tns_start;
    logic         tns_busy;
    logic         tns_done;
    logic         ltpf_start;
    logic         ltpf_busy;
    logic         ltpf_done;
    logic         rate_start;
    logic         rate_busy;
    logic         rate_done;
    logic         coder_start;
    logic         coder_busy;
    logic         coder_done;
    logic         packer_start;
    logic         side_start;
    logic         packer_busy;
    logic         packer_done;
    logic [8:0]   packer_bytes;

    // side information
    logic [15:0]  sns_vq;
    logic [1:0]   tns_active;
    logic [79:0]  tns_coef;
    logic         ltpf_active;
    logic [8:0]   pitch_index;
    logic [7:0]   global_gain;
    logic [7:0]   lastnz;
    logic         lsb_mode;
    logic [2:0]   noise_level;

    // coder to packer
    logic         fwd_valid;
    logic [7:0]   fwd_byte;
    logic         bwd_valid;
    logic [4:0]   bwd_count;
    logic [15:0]  bwd_bits;

    // lane array
    logic [LANES-1:0]    lane_valid;
    logic [2*LANES-1:0]  lane_pre;
    logic [2*LANES-1:0]  lane_acc;
    logic [LANES-1:0]    lane_last;
    logic [6*LANES-1:0]  lane_shift;
    logic [12*LANES-1:0] lane_tag;
    logic [24*LANES-1:0] lane_a;
    logic [24*LANES-1:0] lane_b;
    logic [16*LANES-1:0] lane_coef;
    logic                lane_busy;
    logic [LANES-1:0]    res_valid;
    logic [12*LANES-1:0] res_tag;
    logic [24*LANES-1:0] res_data;
    logic [48*LANES-1:0] res_acc;

    // scalar unit
    logic         sc_start;
    logic [1:0]   sc_op;
    logic [47:0]  sc_x;
    logic [47:0]  sc_y;
    logic         sc_busy;
    logic         sc_done;
    logic [31:0]  sc_result;

    // unit requests
    logic         mdct_pcm_en;
    logic [8:0]   mdct_pcm_addr;
    logic         mdct_win_en;
    logic [8:0]   mdct_win_addr;
    logic [3:0]   mdct_bank_en;
    logic [3:0]   mdct_bank_we;
    logic [31:0]  mdct_bank_addr;
    logic [191:0] mdct_bank_wdata;
    logic [7:0]   mdct_bank_wmask;
    logic [LANES-1:0]    mdct_lane_valid;
    logic [2*LANES-1:0]  mdct_lane_pre;
    logic [2*LANES-1:0]  mdct_lane_acc;
    logic [LANES-1:0]    mdct_lane_last;
    logic [6*LANES-1:0]  mdct_lane_shift;
    logic [12*LANES-1:0] mdct_lane_tag;
    logic [24*LANES-1:0] mdct_lane_a;
    logic [24*LANES-1:0] mdct_lane_b;
    logic [16*LANES-1:0] mdct_lane_coef;

    logic [3:0]   sns_bank_en;
    logic [3:0]   sns_bank_we;
    logic [31:0]  sns_bank_addr;
    logic [191:0] sns_bank_wdata;
    logic [7:0]   sns_bank_wmask;
    logic         sns_freq_en;
    logic [8:0]   sns_freq_addr;
    logic         sns_bits_en;
    logic [8:0]   sns_bits_addr;
    logic [LANES-1:0]    sns_lane_valid;
    logic [2*LANES-1:0]  sns_lane_pre;
    logic [2*LANES-1:0]  sns_lane_acc;
    logic [LANES-1:0]    sns_lane_last;
    logic [6*LANES-1:0]  sns_lane_shift;
    logic [12*LANES-1:0] sns_lane_tag;
    logic [24*LANES-1:0] sns_lane_a;
    logic [24*LANES-1:0] sns_lane_b;
    logic [16*LANES-1:0] sns_lane_coef;
    logic         sns_sc_start;
    logic [1:0]   sns_sc_op;
    logic [47:0]  sns_sc_x;
    logic [47:0]  sns_sc_y;

    logic [3:0]   tns_bank_en;
    logic [3:0]   tns_bank_we;
    logic [31:0]  tns_bank_addr;
    logic [191:0] tns_bank_wdata;
    logic [7:0]   tns_bank_wmask;
    logic         tns_bits_en;
    logic [8:0]   tns_bits_addr;
    logic [LANES-1:0]    tns_lane_valid;
    logic [2*LANES-1:0]  tns_lane_pre;
    logic [2*LANES-1:0]  tns_lane_acc;
    logic [LANES-1:0]    tns_lane_last;
    logic [6*LANES-1:0]  tns_lane_shift;
    logic [12*LANES-1:0] tns_lane_tag;
    logic [24*LANES-1:0] tns_lane_a;
    logic [24*LANES-1:0] tns_lane_b;
    logic [16*LANES-1:0] tns_lane_coef;
    logic         tns_sc_start;
    logic [1:0]   tns_sc_op;
    logic [47:0]  tns_sc_x;
    logic [47:0]  tns_sc_y;

    logic         ltpf_pcm_en;
    logic [8:0]   ltpf_pcm_addr;
    logic [1:0]   ltpf_pitch_en;
    logic [1:0]   ltpf_pitch_we;
    logic [17:0]  ltpf_pitch_addr;
    logic [31:0]  ltpf_pitch_wdata;
    logic         ltpf_win_en;
    logic [8:0]   ltpf_win_addr;
    logic [LANES-1:0]    ltpf_lane_valid;
    logic [2*LANES-1:0]  ltpf_lane_pre;
    logic [2*LANES-1:0]  ltpf_lane_acc;
    logic [LANES-1:0]    ltpf_lane_last;
    logic [6*LANES-1:0]  ltpf_lane_shift;
    logic [12*LANES-1:0] ltpf_lane_tag;
    logic [24*LANES-1:0] ltpf_lane_a;
    logic [24*LANES-1:0] ltpf_lane_b;
    logic [16*LANES-1:0] ltpf_lane_coef;
    logic         ltpf_sc_start;
    logic [1:0]   ltpf_sc_op;
    logic [47:0]  ltpf_sc_x;
    logic [47:0]  ltpf_sc_y;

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
    logic         packer_fb_en;
    logic [7:0]   packer_fb_addr;
    logic [31:0]  packer_fb_wdata;

    logic         fc_pitch_clear;

    // gated clocks
    logic lane_clk;
    logic mdct_clk;
    logic sns_clk;
    logic tns_clk;
    logic ltpf_clk;
    logic scalar_clk;
    logic rate_clk;
    logic coder_clk;
    logic packer_clk;

    // ========================================================================
    // Clock gates
    // ========================================================================

    clock_gate u_cg_lane (
        .clk(clk_core), .enable(lane_busy | (|lane_valid)), .test_enable(test_mode), .gclk(lane_clk)
    );
    clock_gate u_cg_mdct (
        .clk(clk_core), .enable(mdct_start | mdct_busy), .test_enable(test_mode), .gclk(mdct_clk)
    );
    clock_gate u_cg_sns (
        .clk(clk_core), .enable(sns_start | sns_busy), .test_enable(test_mode), .gclk(sns_clk)
    );
    clock_gate u_cg_tns (
        .clk(clk_core), .enable(tns_start | tns_busy), .test_enable(test_mode), .gclk(tns_clk)
    );
    clock_gate u_cg_ltpf (
        .clk(clk_core), .enable(ltpf_start | ltpf_busy), .test_enable(test_mode), .gclk(ltpf_clk)
    );
    clock_gate u_cg_scalar (
        .clk(clk_core), .enable(sc_start | sc_busy), .test_enable(test_mode), .gclk(scalar_clk)
    );
    clock_gate u_cg_rate (
        .clk(clk_core), .enable(rate_start | rate_busy), .test_enable(test_mode), .gclk(rate_clk)
    );
    clock_gate u_cg_coder (
        .clk(clk_core), .enable(coder_start | coder_busy), .test_enable(test_mode), .gclk(coder_clk)
    );
    clock_gate u_cg_packer (
        .clk(clk_core), .enable(packer_start | side_start | packer_busy), .test_enable(test_mode),
        .gclk(packer_clk)
    );

    // ========================================================================
    // Stream input
    // ========================================================================

    stream_in #(.DESC_BITS(DESC_BITS)) u_stream_in (
        .clk(clk_core),
        .test_mode(test_mode),
        .rst_n(core_rst_sync_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .pcm_en(si_pcm_en),
        .pcm_addr(si_pcm_addr),
        .pcm_half(si_pcm_half),
        .pcm_data0(si_pcm_data0),
        .pcm_data1(si_pcm_data1),
        .pcm_ready(si_pcm_ready),
        .tbl_en(si_tbl_en),
        .tbl_sel(si_tbl_sel),
        .tbl_addr(si_tbl_addr),
        .tbl_wdata(si_tbl_wdata),
        .stat_en(si_stat_en),
        .stat_addr(si_stat_addr),
        .stat_wdata(si_stat_wdata),
        .stat_ready(si_stat_ready),
        .desc_push(si_desc_push),
        .desc(si_desc),
        .desc_ready(si_desc_ready),
        .handoff_ready(handoff_ready),
        .frame_valid(frame_valid),
        .frame_base(frame_base),
        .frame_budget0(frame_budget0),
        .frame_budget1(frame_budget1),
        .frame_taken(frame_taken),
        .frame_release(frame_release),
        .frame_dropped(frame_dropped),
        .frame_flushed(frame_flushed),
        .encoder_idle(encoder_idle),
        .commit_start(commit_start),
        .commit_done(commit_done),
        .perf_counts(perf_counts)
    );

    // ========================================================================
    // Frame control
    // ========================================================================

    frame_ctrl #(.DESC_BITS(DESC_BITS)) u_frame_ctrl (
        .clk(clk_core),
        .test_mode(test_mode),
        .rst_n(core_rst_sync_n),
        .frame_valid(frame_valid),
        .frame_base(frame_base),
        .frame_budget0(frame_budget0),
        .frame_budget1(frame_budget1),
        .frame_taken(frame_taken),
        .frame_release(frame_release),
        .frame_dropped(frame_dropped),
        .frame_flushed(frame_flushed),
        .encoder_idle(encoder_idle),
        .commit_start(commit_start),
        .commit_done(commit_done),
        .perf_counts(perf_counts),
        .handoff_ready(handoff_ready),
        .slot_busy(slot_busy),
        .desc_push(fc_desc_push),
        .desc(fc_desc),
        .desc_ready(fc_desc_ready),
        .channel(channel),
        .pcm_base(pcm_base),
        .nbytes(nbytes),
        .slot(slot),
        .pcm_clear(fc_pcm_clear),
        .pitch_clear(fc_pitch_clear),
        .clear_addr(fc_clear_addr),
        .mdct_start(mdct_start),
        .mdct_done(mdct_done),
        .sns_start(sns_start),
        .sns_done(sns_done),
        .tns_start(tns_start),
        .tns_done(tns_done),
        .ltpf_start(ltpf_start),
        .ltpf_done(ltpf_done),
        .rate_start(rate_start),
        .rate_done(rate_done),
        .coder_done(coder_done),
        .packer_start(packer_start),
        .side_start(side_start),
        .packer_done(packer_done),
        .packer_bytes(packer_bytes)
    );

    // ========================================================================
    // Lane array and scalar unit
    // ========================================================================

    // The four stages drive the lanes in turn, so each lane takes the
    // command of whichever stage marks it valid.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_valid[lane] = mdct_lane_valid[lane] | sns_lane_valid[lane]
                             | tns_lane_valid[lane] | ltpf_lane_valid[lane];
            lane_pre[lane*2 +: 2] = ({2{mdct_lane_valid[lane]}} & mdct_lane_pre[lane*2 +: 2])
                                  | ({2{sns_lane_valid[lane]}} & sns_lane_pre[lane*2 +: 2])
                                  | ({2{tns_lane_valid[lane]}} & tns_lane_pre[lane*2 +: 2])
                                  | ({2{ltpf_lane_valid[lane]}} & ltpf_lane_pre[lane*2 +: 2]);
            lane_acc[lane*2 +: 2] = ({2{mdct_lane_valid[lane]}} & mdct_lane_acc[lane*2 +: 2])
                                  | ({2{sns_lane_valid[lane]}} & sns_lane_acc[lane*2 +: 2])
                                  | ({2{tns_lane_valid[lane]}} & tns_lane_acc[lane*2 +: 2])
                                  | ({2{ltpf_lane_valid[lane]}} & ltpf_lane_acc[lane*2 +: 2]);
            lane_last[lane] = (mdct_lane_valid[lane] & mdct_lane_last[lane])
                            | (sns_lane_valid[lane] & sns_lane_last[lane])
                            | (tns_lane_valid[lane] & tns_lane_last[lane])
                            | (ltpf_lane_valid[lane] & ltpf_lane_last[lane]);
            lane_shift[lane*6 +: 6] = ({6{mdct_lane_valid[lane]}} & mdct_lane_shift[lane*6 +: 6])
                                    | ({6{sns_lane_valid[lane]}} & sns_lane_shift[lane*6 +: 6])
                                    | ({6{tns_lane_valid[lane]}} & tns_lane_shift[lane*6 +: 6])
                                    | ({6{ltpf_lane_valid[lane]}} & ltpf_lane_shift[lane*6 +: 6]);
            lane_tag[lane*12 +: 12] = ({12{mdct_lane_valid[lane]}} & mdct_lane_tag[lane*12 +: 12])
                                    | ({12{sns_lane_valid[lane]}} & sns_lane_tag[lane*12 +: 12])
                                    | ({12{tns_lane_valid[lane]}} & tns_lane_tag[lane*12 +: 12])
                                    | ({12{ltpf_lane_valid[lane]}} & ltpf_lane_tag[lane*12 +: 12]);
            lane_a[lane*24 +: 24] = ({24{mdct_lane_valid[lane]}} & mdct_lane_a[lane*24 +: 24])
                                  | ({24{sns_lane_valid[lane]}} & sns_lane_a[lane*24 +: 24])
                                  | ({24{tns_lane_valid[lane]}} & tns_lane_a[lane*24 +: 24])
                                  | ({24{ltpf_lane_valid[lane]}} & ltpf_lane_a[lane*24 +: 24]);
            lane_b[lane*24 +: 24] = ({24{mdct_lane_valid[lane]}} & mdct_lane_b[lane*24 +: 24])
                                  | ({24{sns_lane_valid[lane]}} & sns_lane_b[lane*24 +: 24])
                                  | ({24{tns_lane_valid[lane]}} & tns_lane_b[lane*24 +: 24])
                                  | ({24{ltpf_lane_valid[lane]}} & ltpf_lane_b[lane*24 +: 24]);
            lane_coef[lane*16 +: 16] = ({16{mdct_lane_valid[lane]}} & mdct_lane_coef[lane*16 +: 16])
                                     | ({16{sns_lane_valid[lane]}} & sns_lane_coef[lane*16 +: 16])
                                     | ({16{tns_lane_valid[lane]}} & tns_lane_coef[lane*16 +: 16])
                                     | ({16{ltpf_lane_valid[lane]}} & ltpf_lane_coef[lane*16 +: 16]);
        end
    end

    lane_array #(.LANES(LANES)) u_lane_array (
        .clk(lane_clk),
        .test_mode(test_mode),
        .rst_n(core_rst_sync_n),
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

    // scalar requests, one stage at a time
    assign sc_start = sns_sc_start | tns_sc_start | ltpf_sc_start;
    assign sc_op = ({2{sns_sc_start}} & sns_sc_op)
                 | ({2{tns_sc_start}} & tns_sc_op)
                 | ({2{ltpf_sc_start}} & ltpf_sc_op);
    assign sc_x = ({48{sns_sc_start}} & sns_sc_x)
                | ({48{tns_sc_start}} & tns_sc_x)
                | ({48{ltpf_sc_start}} & ltpf_sc_x);
    assign sc_y = ({48{sns_sc_start}} & sns_sc_y)
                | ({48{tns_sc_start}} & tns_sc_y)
                | ({48{ltpf_sc_start}} & ltpf_sc_y);

    scalar_unit u_scalar_unit (
        .clk(scalar_clk),
        .rst_n(core_rst_sync_n),
        .sc_start(sc_start),
        .sc_op(sc_op),
        .sc_x(sc_x),
        .sc_y(sc_y),
        .busy(sc_busy),
        .sc_done(sc_done),
        .sc_result(sc_result)
    );

    // ========================================================================
    // Transform and shaping stages
    // ========================================================================

    mdct #(.LANES(LANES)) u_mdct (
        .clk(mdct_clk),
        .test_mode(test_mode),
        .rst_n(core_rst_sync_n),
        .start(mdct_start),
        .channel(channel),
        .busy(mdct_busy),
        .done(mdct_done),
        .pcm_base(pcm_base),
        .pcm_en(mdct_pcm_en),
        .pcm_addr(mdct_pcm_addr),
        .pcm_rdata(channel ? pcm_rdata[63:32] : pcm_rdata[31:0]),
        .win_en(mdct_win_en),
        .win_addr(mdct_win_addr),
        .win_rdata(win_rdata),
        .bank_en(mdct_bank_en),
        .bank_we(mdct_bank_we),
        .bank_addr(mdct_bank_addr),
        .bank_wdata(mdct_bank_wdata),
        .bank_wmask(mdct_bank_wmask),
        .bank_rdata(spec_rdata),
        .lane_valid(mdct_lane_valid),
        .lane_pre(mdct_lane_pre),
        .lane_acc(mdct_lane_acc),
        .lane_last(mdct_lane_last),
        .lane_shift(mdct_lane_shift),
        .lane_tag(mdct_lane_tag),
        .lane_a(mdct_lane_a),
        .lane_b(mdct_lane_b),
        .lane_coef(mdct_lane_coef),
        .res_valid(res_valid),
        .res_tag(res_tag),
        .res_data(res_data),
        .res_acc(res_acc)
    );

    sns #(.LANES(LANES)) u_sns (
        .clk(sns_clk),
        .rst_n(core_rst_sync_n),
        .start(sns_start),
        .channel(channel),
        .busy(sns_busy),
        .done(sns_done),
        .bank_en(sns_bank_en),
        .bank_we(sns_bank_we),
        .bank_addr(sns_bank_addr),
        .bank_wdata(sns_bank_wdata),
        .bank_wmask(sns_bank_wmask),
        .bank_rdata(spec_rdata),
        .freq_en(sns_freq_en),
        .freq_addr(sns_freq_addr),
        .freq_rdata(freq_rdata),
        .bits_en(sns_bits_en),
        .bits_addr(sns_bits_addr),
        .bits_rdata(bits_rdata),
        .lane_valid(sns_lane_valid),
        .lane_pre(sns_lane_pre),
        .lane_acc(sns_lane_acc),
        .lane_last(sns_lane_last),
        .lane_shift(sns_lane_shift),
        .lane_tag(sns_lane_tag),
        .lane_a(sns_lane_a),
        .lane_b(sns_lane_b),
        .lane_coef(sns_lane_coef),
        .res_valid(res_valid),
        .res_tag(res_tag),
        .res_data(res_data),
        .res_acc(res_acc),
        .sc_start(sns_sc_start),
        .sc_op(sns_sc_op),
        .sc_x(sns_sc_x),
        .sc_y(sns_sc_y),
        .sc_done(sc_done),
        .sc_result(sc_result),
        .sns_vq(sns_vq)
    );

    tns #(.LANES(LANES)) u_tns (
        .clk(tns_clk),
        .test_mode(test_mode),
        .rst_n(core_rst_sync_n),
        .start(tns_start),
        .channel(channel),
        .busy(tns_busy),
        .done(tns_done),
        .bank_en(tns_bank_en),
        .bank_we(tns_bank_we),
        .bank_addr(tns_bank_addr),
        .bank_wdata(tns_bank_wdata),
        .bank_wmask(tns_bank_wmask),
        .bank_rdata(spec_rdata),
        .bits_en(tns_bits_en),
        .bits_addr(tns_bits_addr),
        .bits_rdata(bits_rdata),
        .lane_valid(tns_lane_valid),
        .lane_pre(tns_lane_pre),
        .lane_acc(tns_lane_acc),
        .lane_last(tns_lane_last),
        .lane_shift(tns_lane_shift),
        .lane_tag(tns_lane_tag),
        .lane_a(tns_lane_a),
        .lane_b(tns_lane_b),
        .lane_coef(tns_lane_coef),
        .res_valid(res_valid),
        .res_tag(res_tag),
        .res_data(res_data),
        .res_acc(res_acc),
        .sc_start(tns_sc_start),
        .sc_op(tns_sc_op),
        .sc_x(tns_sc_x),
        .sc_y(tns_sc_y),
        .sc_done(sc_done),
        .sc_result(sc_result),
        .tns_active(tns_active),
        .tns_coef(tns_coef)
    );

    ltpf #(.LANES(LANES)) u_ltpf (
        .clk(ltpf_clk),
        .test_mode(test_mode),
        .rst_n(core_rst_sync_n),
        .start(ltpf_start),
        .channel(channel),
        .busy(ltpf_busy),
        .done(ltpf_done),
        .pcm_base(pcm_base),
        .pcm_en(ltpf_pcm_en),
        .pcm_addr(ltpf_pcm_addr),
        .pcm_rdata(channel ? pcm_rdata[63:32] : pcm_rdata[31:0]),
        .pitch_en(ltpf_pitch_en),
        .pitch_we(ltpf_pitch_we),
        .pitch_addr(ltpf_pitch_addr),
        .pitch_wdata(ltpf_pitch_wdata),
        .pitch_rdata(pitch_rdata),
        .win_en(ltpf_win_en),
        .win_addr(ltpf_win_addr),
        .win_rdata(win_rdata),
        .lane_valid(ltpf_lane_valid),
        .lane_pre(ltpf_lane_pre),
        .lane_acc(ltpf_lane_acc),
        .lane_last(ltpf_lane_last),
        .lane_shift(ltpf_lane_shift),
        .lane_tag(ltpf_lane_tag),
        .lane_a(ltpf_lane_a),
        .lane_b(ltpf_lane_b),
        .lane_coef(ltpf_lane_coef),
        .res_valid(res_valid),
        .res_tag(res_tag),
        .res_data(res_data),
        .res_acc(res_acc),
        .sc_start(ltpf_sc_start),
        .sc_op(ltpf_sc_op),
        .sc_x(ltpf_sc_x),
        .sc_y(ltpf_sc_y),
        .sc_done(sc_done),
        .sc_result(sc_result),
        .ltpf_active(ltpf_active),
        .pitch_index(pitch_index)
    );

    // ========================================================================
    // Rate loop, coder and packer
    // ========================================================================

    rate_loop u_rate_loop (
        .clk(rate_clk),
        .rst_n(core_rst_sync_n),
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
        .rst_n(core_rst_sync_n),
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
        .rst_n(core_rst_sync_n),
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
        .fb_en(packer_fb_en),
        .fb_addr(packer_fb_addr),
        .fb_wdata(packer_fb_wdata)
    );

    // ========================================================================
    // Hand-off and stream output
    // ========================================================================

    frame_handoff #(.DESC_BITS(DESC_BITS)) u_frame_handoff (
        .clk_core(clk_core),
        .test_mode(test_mode),
        .core_rst_n(core_rst_sync_n),
        .clk_link(clk_link),
        .link_rst_n(link_rst_sync_n),
        .fc_push(fc_desc_push),
        .fc_desc(fc_desc),
        .fc_ready(fc_desc_ready),
        .si_push(si_desc_push),
        .si_desc(si_desc),
        .si_ready(si_desc_ready),
        .handoff_ready(handoff_ready),
        .slot_busy(slot_busy),
        .desc_valid(so_desc_valid),
        .desc(so_desc),
        .desc_pop(so_desc_pop)
    );

    stream_out #(.DESC_BITS(DESC_BITS)) u_stream_out (
        .clk(clk_link),
        .rst_n(link_rst_sync_n),
        .desc_valid(so_desc_valid),
        .desc(so_desc),
        .desc_pop(so_desc_pop),
        .fb_en(fbb_en),
        .fb_addr(fbb_addr),
        .fb_rdata(fbb_rdata),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready)
    );

    // ========================================================================
    // Memory requests
    // ========================================================================

    // PCM history: the encoder and the history clear take priority, and the
    // stream input waits while either memory is busy.
    logic mdct_pcm_hit;
    logic ltpf_pcm_hit;

    assign mdct_pcm_hit = mdct_pcm_en;
    assign ltpf_pcm_hit = ltpf_pcm_en;
    assign si_pcm_ready = ~(mdct_pcm_hit | ltpf_pcm_hit | fc_pcm_clear);

    always_comb begin
        for (int ram = 0; ram < 2; ram++) begin
            pcm_en[ram] = ((mdct_pcm_en | ltpf_pcm_en) & (channel == ram[0])) | fc_pcm_clear
                        | (si_pcm_en & si_pcm_ready);
            pcm_we[ram] = fc_pcm_clear | (si_pcm_en & si_pcm_ready);
            pcm_addr[ram*9 +: 9] = ({9{mdct_pcm_en}} & mdct_pcm_addr)
                                 | ({9{ltpf_pcm_en}} & ltpf_pcm_addr)
                                 | ({9{fc_pcm_clear}} & fc_clear_addr)
                                 | ({9{si_pcm_en & si_pcm_ready}} & si_pcm_addr);
            pcm_wmask[ram*2 +: 2] = fc_pcm_clear ? 2'b11 : {si_pcm_half, ~si_pcm_half};
        end
        pcm_wdata[31:0] = fc_pcm_clear ? 32'd0 : {si_pcm_data0, si_pcm_data0};
        pcm_wdata[63:32] = fc_pcm_clear ? 32'd0 : {si_pcm_data1, si_pcm_data1};
    end

    // pitch memories: the LTPF, or the history clear
    assign pitch_en = ltpf_pitch_en | {2{fc_pitch_clear}};
    assign pitch_we = ltpf_pitch_we | {2{fc_pitch_clear}};
    assign pitch_addr = fc_pitch_clear ? {fc_clear_addr, fc_clear_addr} : ltpf_pitch_addr;
    assign pitch_wdata = fc_pitch_clear ? 32'd0 : ltpf_pitch_wdata;

    bank_xbar u_bank_xbar (
        .mdct_en(mdct_bank_en),
        .mdct_we(mdct_bank_we),
        .mdct_addr(mdct_bank_addr),
        .mdct_wdata(mdct_bank_wdata),
        .mdct_wmask(mdct_bank_wmask),
        .sns_en(sns_bank_en),
        .sns_we(sns_bank_we),
        .sns_addr(sns_bank_addr),
        .sns_wdata(sns_bank_wdata),
        .sns_wmask(sns_bank_wmask),
        .tns_en(tns_bank_en),
        .tns_we(tns_bank_we),
        .tns_addr(tns_bank_addr),
        .tns_wdata(tns_bank_wdata),
        .tns_wmask(tns_bank_wmask),
        .rate_en(rate_bank_en),
        .rate_we(rate_bank_we),
        .rate_addr(rate_bank_addr),
        .rate_wdata(rate_bank_wdata),
        .rate_wmask(rate_bank_wmask),
        .ram_en(spec_en),
        .ram_we(spec_we),
        .ram_addr(spec_addr),
        .ram_wdata(spec_wdata),
        .ram_wmask(spec_wmask)
    );

    // table memories: the stream input writes them only while the encoder
    // is idle, and the stages read them in turn
    logic [3:0] tbl_write;

    always_comb begin
        for (int table_index = 0; table_index < 4; table_index++) begin
            tbl_write[table_index] = si_tbl_en & (si_tbl_sel == table_index[1:0]);
        end
    end

    assign win_en = mdct_win_en | ltpf_win_en | tbl_write[0];
    assign win_we = tbl_write[0];
    assign win_addr = ({9{mdct_win_en}} & mdct_win_addr)
                    | ({9{ltpf_win_en}} & ltpf_win_addr)
                    | ({9{tbl_write[0]}} & si_tbl_addr);
    assign win_wdata = si_tbl_wdata;

    assign ctx_en = coder_ctx_en | tbl_write[1];
    assign ctx_we = tbl_write[1];
    assign ctx_addr = ({9{coder_ctx_en}} & coder_ctx_addr)
                    | ({9{tbl_write[1]}} & si_tbl_addr);
    assign ctx_wdata = si_tbl_wdata;

    assign freq_en = sns_freq_en | coder_freq_en | tbl_write[2];
    assign freq_we = tbl_write[2];
    assign freq_addr = ({9{sns_freq_en}} & sns_freq_addr)
                     | ({9{coder_freq_en}} & coder_freq_addr)
                     | ({9{tbl_write[2]}} & si_tbl_addr);
    assign freq_wdata = si_tbl_wdata;

    assign bits_en = sns_bits_en | tns_bits_en | rate_bits_en | coder_bits_en | tbl_write[3];
    assign bits_we = tbl_write[3];
    assign bits_addr = ({9{sns_bits_en}} & sns_bits_addr)
                     | ({9{tns_bits_en}} & tns_bits_addr)
                     | ({9{rate_bits_en}} & rate_bits_addr)
                     | ({9{coder_bits_en}} & coder_bits_addr)
                     | ({9{tbl_write[3]}} & si_tbl_addr);
    assign bits_wdata = si_tbl_wdata;

    // quantized spectrum
    assign qspec_en = rate_qspec_en | coder_qspec_en | packer_qspec_en;
    assign qspec_we = rate_qspec_en & rate_qspec_we;
    assign qspec_addr = ({8{rate_qspec_en}} & rate_qspec_addr)
                      | ({8{coder_qspec_en}} & coder_qspec_addr)
                      | ({8{packer_qspec_en}} & packer_qspec_addr);
    assign qspec_wdata = rate_qspec_wdata;

    // frame buffers, port A: the packer writes its channel's buffer, and
    // status packets go to buffer 0 when the packer leaves it free
    assign si_stat_ready = ~(packer_fb_en & ~channel);
    assign fba_en[0] = (packer_fb_en & ~channel) | (si_stat_en & si_stat_ready);
    assign fba_en[1] = packer_fb_en & channel;
    assign fba_addr[7:0] = (packer_fb_en & ~channel) ? packer_fb_addr : si_stat_addr;
    assign fba_addr[15:8] = packer_fb_addr;
    assign fba_wdata[31:0] = (packer_fb_en & ~channel) ? packer_fb_wdata : si_stat_wdata;
    assign fba_wdata[63:32] = packer_fb_wdata;

    // ========================================================================
    // Memories
    // ========================================================================

    sram_1p #(.WORDS(512), .BITS(32), .MASKS(2)) u_pcm_ram0 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(pcm_en[0]), .we(pcm_we[0]), .addr(pcm_addr[8:0]), .wdata(pcm_wdata[31:0]),
        .wmask(pcm_wmask[1:0]), .rdata(pcm_rdata[31:0])
    );
    sram_1p #(.WORDS(512), .BITS(32), .MASKS(2)) u_pcm_ram1 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(pcm_en[1]), .we(pcm_we[1]), .addr(pcm_addr[17:9]), .wdata(pcm_wdata[63:32]),
        .wmask(pcm_wmask[3:2]), .rdata(pcm_rdata[63:32])
    );

    sram_1p #(.WORDS(512), .BITS(16)) u_pitch_ram0 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(pitch_en[0]), .we(pitch_we[0]), .addr(pitch_addr[8:0]), .wdata(pitch_wdata[15:0]),
        .wmask(1'b1), .rdata(pitch_rdata[15:0])
    );
    sram_1p #(.WORDS(512), .BITS(16)) u_pitch_ram1 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(pitch_en[1]), .we(pitch_we[1]), .addr(pitch_addr[17:9]), .wdata(pitch_wdata[31:16]),
        .wmask(1'b1), .rdata(pitch_rdata[31:16])
    );

    sram_1p #(.WORDS(256), .BITS(48), .MASKS(2)) u_spec_ram0 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(spec_en[0]), .we(spec_we[0]), .addr(spec_addr[7:0]), .wdata(spec_wdata[47:0]),
        .wmask(spec_wmask[1:0]), .rdata(spec_rdata[47:0])
    );
    sram_1p #(.WORDS(256), .BITS(48), .MASKS(2)) u_spec_ram1 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(spec_en[1]), .we(spec_we[1]), .addr(spec_addr[15:8]), .wdata(spec_wdata[95:48]),
        .wmask(spec_wmask[3:2]), .rdata(spec_rdata[95:48])
    );
    sram_1p #(.WORDS(256), .BITS(48), .MASKS(2)) u_spec_ram2 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(spec_en[2]), .we(spec_we[2]), .addr(spec_addr[23:16]), .wdata(spec_wdata[143:96]),
        .wmask(spec_wmask[5:4]), .rdata(spec_rdata[143:96])
    );
    sram_1p #(.WORDS(256), .BITS(48), .MASKS(2)) u_spec_ram3 (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(spec_en[3]), .we(spec_we[3]), .addr(spec_addr[31:24]), .wdata(spec_wdata[191:144]),
        .wmask(spec_wmask[7:6]), .rdata(spec_rdata[191:144])
    );

    sram_1p #(.WORDS(512), .BITS(64)) u_win_ram (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(win_en), .we(win_we), .addr(win_addr), .wdata(win_wdata),
        .wmask(1'b1), .rdata(win_rdata)
    );
    sram_1p #(.WORDS(512), .BITS(64)) u_ctx_ram (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(ctx_en), .we(ctx_we), .addr(ctx_addr), .wdata(ctx_wdata),
        .wmask(1'b1), .rdata(ctx_rdata)
    );
    sram_1p #(.WORDS(512), .BITS(64)) u_freq_ram (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(freq_en), .we(freq_we), .addr(freq_addr), .wdata(freq_wdata),
        .wmask(1'b1), .rdata(freq_rdata)
    );
    sram_1p #(.WORDS(512), .BITS(64)) u_bits_ram (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(bits_en), .we(bits_we), .addr(bits_addr), .wdata(bits_wdata),
        .wmask(1'b1), .rdata(bits_rdata)
    );

    sram_1p #(.WORDS(256), .BITS(32)) u_qspec_ram (
        .clk(clk_core), .test_mode(test_mode), .mem_clear(core_mem_clear),
        .en(qspec_en), .we(qspec_we), .addr(qspec_addr), .wdata(qspec_wdata),
        .wmask(1'b1), .rdata(qspec_rdata)
    );

    sram_2p u_fbuf_ram0 (
        .clk_a(clk_core), .test_mode(test_mode), .mem_clear_a(core_mem_clear),
        .a_en(fba_en[0]), .a_addr(fba_addr[7:0]), .a_wdata(fba_wdata[31:0]),
        .clk_b(clk_link), .mem_clear_b(link_mem_clear),
        .b_en(fbb_en[0]), .b_addr(fbb_addr[7:0]), .b_rdata(fbb_rdata[31:0])
    );
    sram_2p u_fbuf_ram1 (
        .clk_a(clk_core), .test_mode(test_mode), .mem_clear_a(core_mem_clear),
        .a_en(fba_en[1]), .a_addr(fba_addr[15:8]), .a_wdata(fba_wdata[63:32]),
        .clk_b(clk_link), .mem_clear_b(link_mem_clear),
        .b_en(fbb_en[1]), .b_addr(fbb_addr[15:8]), .b_rdata(fbb_rdata[63:32])
    );

endmodule
