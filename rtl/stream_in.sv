// ============================================================================
// stream_in.sv : input stream, PCM writes, configuration and status
// ============================================================================

module stream_in #(
    parameter int DESC_BITS = 42
) (
    input  logic                 clk,
    input  logic                 test_mode,
    input  logic                 rst_n,

    input  logic [31:0]          s_axis_tdata,
    input  logic                 s_axis_tuser,
    input  logic                 s_axis_tlast,
    input  logic                 s_axis_tvalid,
    output logic                 s_axis_tready,

    output logic                 pcm_en,
    output logic [8:0]           pcm_addr,
    output logic                 pcm_half,
    output logic [15:0]          pcm_data0,
    output logic [15:0]          pcm_data1,
    input  logic                 pcm_ready,

    output logic                 tbl_en,
    output logic [1:0]           tbl_sel,
    output logic [8:0]           tbl_addr,
    output logic [63:0]          tbl_wdata,

    output logic                 stat_en,
    output logic [7:0]           stat_addr,
    output logic [31:0]          stat_wdata,
    input  logic                 stat_ready,

    output logic                 desc_push,
    output logic [DESC_BITS-1:0] desc,
    input  logic                 desc_ready,
    input  logic                 handoff_ready,

    output logic                 frame_valid,
    output logic [8:0]           frame_base,
    output logic [8:0]           frame_budget0,
    output logic [8:0]           frame_budget1,
    input  logic                 frame_taken,
    input  logic                 frame_release,
    input  logic                 frame_dropped,
    input  logic                 frame_flushed,
    input  logic                 encoder_idle,
    output logic                 commit_start,
    input  logic                 commit_done,
    input  logic [95:0]          perf_counts
);

    localparam logic [2:0] S_DISCARD = 3'd0;
    localparam logic [2:0] S_START   = 3'd1;
    localparam logic [2:0] S_PCM     = 3'd2;
    localparam logic [2:0] S_PAYLOAD = 3'd3;
    localparam logic [2:0] S_COMMIT  = 3'd4;
    localparam logic [2:0] S_STATUS  = 3'd5;
    localparam logic [2:0] S_PUSH    = 3'd6;

    localparam logic [3:0] OP_TABLE  = 4'd0;
    localparam logic [3:0] OP_BUDGET = 4'd1;
    localparam logic [3:0] OP_COMMIT = 4'd2;
    localparam logic [3:0] OP_STATS  = 4'd3;

    localparam logic [7:0] CODE_DONE    = 8'h00;
    localparam logic [7:0] CODE_HEADER  = 8'h01;
    localparam logic [7:0] CODE_COUNT   = 8'h02;
    localparam logic [7:0] CODE_LENGTH  = 8'h03;
    localparam logic [7:0] CODE_RANGE   = 8'h04;

    localparam logic [8:0] BUDGET_RESET = 9'd100;
    localparam logic [7:0] STATUS_FIRST = 8'd200;
    localparam logic [7:0] STATUS_LAST  = 8'd248;

    // ========================================================================
    // Pin registers and input buffer
    // ========================================================================

    logic [31:0] pin_data;
    logic        pin_user;
    logic        pin_last;
    logic        pin_valid;
    logic        pin_ready;
    logic        pin_beat;

    always_ff @(posedge clk) begin
        pin_data <= s_axis_tdata;
        pin_user <= s_axis_tuser;
        pin_last <= s_axis_tlast;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= s_axis_tvalid;
            pin_ready <= s_axis_tready;
        end
    end

    assign pin_beat = pin_valid & pin_ready;

    logic [33:0] buffer_entry [4];
    logic [1:0]  buffer_write;
    logic [1:0]  buffer_read;
    logic [2:0]  buffer_count;
    logic [2:0]  buffer_count_next;
    logic        pop;
    logic        head_valid;
    logic [31:0] head_data;
    logic        head_user;
    logic        head_last;

    logic buffer_clk;

    clock_gate u_cg_buffer (
        .clk(clk), .enable(pin_beat), .test_enable(test_mode), .gclk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        if (pin_beat) begin
            buffer_entry[buffer_write] <= {pin_user, pin_last, pin_data};
        end
    end

    assign head_valid = (buffer_count != 3'd0);
    assign head_user = buffer_entry[buffer_read][33];
    assign head_last = buffer_entry[buffer_read][32];
    assign head_data = buffer_entry[buffer_read][31:0];

    assign buffer_count_next = buffer_count + {2'd0, pin_beat} - {2'd0, pop};

    // A beat taken in this cycle and one more in the next are still to
    // come, so the ready decision keeps room for both.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
            s_axis_tready <= 1'b0;
        end else begin
            buffer_write <= buffer_write + {1'b0, pin_beat};
            buffer_read <= buffer_read + {1'b0, pop};
            buffer_count <= buffer_count_next;
            s_axis_tready <= ({1'b0, buffer_count_next} + {3'd0, s_axis_tready}) <= 4'd3;
        end
    end

    // ========================================================================
    // Header decode
    // ========================================================================

    logic [3:0]  head_op;
    logic [1:0]  head_target;
    logic [8:0]  head_address;
    logic [10:0] head_count;
    logic        head_reserved;
    logic        head_bad_op;
    logic        head_bad_count;
    logic [9:0]  head_table_end;
    logic [7:0]  head_code;

    assign head_op = head_data[31:28];
    assign head_target = head_data[25:24];
    assign head_address = head_data[20:12];
    assign head_count = head_data[10:0];
    assign head_reserved = (head_data[27:26] != 2'd0) | (head_data[23:21] != 3'd0) | head_data[11];
    assign head_bad_op = head_reserved | (head_op > OP_STATS);
    assign head_table_end = {1'b0, head_address} + head_count[10:1];

    always_comb begin
        case (head_op)
            OP_TABLE:  head_bad_count = head_count[0] | (head_count == 11'd0)
                                      | (head_table_end > 10'd512);
            OP_BUDGET: head_bad_count = (head_count != 11'd1) | head_target[1]
                                      | (head_address != 9'd0);
            default:   head_bad_count = (head_count != 11'd0) | (head_target != 2'd0)
                                      | (head_address != 9'd0);
        endcase
    end

    always_comb begin
        if (head_bad_op) begin
            head_code = CODE_HEADER;
        end else if (head_bad_count) begin
            head_code = CODE_COUNT;
        end else begin
            head_code = CODE_DONE;
        end
    end

    // ========================================================================
    // Packet state
    // ========================================================================

    logic [2:0]  state;
    logic        committed;
    logic [31:0] header;
    logic [7:0]  result;
    logic        discard_after;
    logic [10:0] remaining;
    logic        table_high;
    logic [31:0] table_low;
    logic [8:0]  table_address;
    logic [8:0]  budget0;
    logic [8:0]  budget1;
    logic [8:0]  start_budget0;
    logic [8:0]  start_budget1;
    logic [8:0]  write_base;
    logic [8:0]  sample;
    logic        frame_pending;
    logic        frame_ending;
    logic        frame_open;
    logic [15:0] dropped_count;
    logic [15:0] coded_count;
    logic [2:0]  status_word;
    logic [2:0]  status_last;
    logic [7:0]  status_base;
    logic        own_drop;
    logic        write_free;
    logic        config_clear;
    logic        pcm_wait;
    logic        payload_long;
    logic        payload_short;
    logic        budget_in_range;
    logic        stat_write;
    logic        table_write;

    assign write_free = ~pcm_en | pcm_ready;

    // Configuration waits for the encoder, so that its status counts every
    // earlier frame and its packet follows theirs on the output.
    assign config_clear = encoder_idle & ~frame_pending & ~pcm_en & ~frame_ending & ~frame_valid;

    assign pcm_wait = ~write_free | (frame_pending & (sample >= 9'd64));
    assign payload_long = ~head_last & (remaining == 11'd1);
    assign payload_short = head_last & (remaining != 11'd1);
    assign budget_in_range = (head_data >= 32'd20) & (head_data <= 32'd400);
    assign stat_write = (state == S_STATUS) & handoff_ready;

    always_comb begin
        pop = 1'b0;
        if (head_valid) begin
            case (state)
                S_DISCARD: pop = 1'b1;
                S_START:   pop = head_user ? config_clear : (~committed | (write_free & ~frame_open));
                S_PCM:     pop = ~pcm_wait;
                S_PAYLOAD: pop = 1'b1;
                default:   pop = 1'b0;
            endcase
        end
    end

    assign table_write = pop & (state == S_PAYLOAD) & head_user & table_high
                       & (header[31:28] == OP_TABLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_DISCARD;
            committed <= 1'b0;
            result <= CODE_DONE;
            discard_after <= 1'b0;
            remaining <= 11'd0;
            table_high <= 1'b0;
            budget0 <= BUDGET_RESET;
            budget1 <= BUDGET_RESET;
            start_budget0 <= BUDGET_RESET;
            start_budget1 <= BUDGET_RESET;
            write_base <= 9'd0;
            sample <= 9'd0;
            commit_start <= 1'b0;
            status_word <= 3'd0;
            status_last <= 3'd3;
            status_base <= STATUS_FIRST;
            own_drop <= 1'b0;
        end else begin
            commit_start <= 1'b0;
            own_drop <= 1'b0;
            case (state)
                S_DISCARD: begin
                    if (pop & head_last) begin
                        state <= S_START;
                    end
                end

                S_START: begin
                    if (pop & ~head_user & ~committed & ~head_last) begin
                        state <= S_DISCARD;
                    end
                    if (pop & ~head_user & committed) begin
                        start_budget0 <= budget0;
                        start_budget1 <= budget1;
                        sample <= 9'd1;
                        if (head_last) begin
                            own_drop <= 1'b1;
                        end else begin
                            state <= S_PCM;
                        end
                    end
                    if (pop & head_user) begin
                        result <= head_code;
                        status_word <= 3'd0;
                        status_last <= 3'd3;
                        remaining <= head_count;
                        table_high <= 1'b0;
                        discard_after <= ~head_last;
                        if (head_code != CODE_DONE) begin
                            state <= S_STATUS;
                        end else if (head_count == 11'd0) begin
                            if (~head_last) begin
                                result <= CODE_LENGTH;
                                state <= S_STATUS;
                            end else if (head_op == OP_COMMIT) begin
                                commit_start <= 1'b1;
                                state <= S_COMMIT;
                            end else begin
                                status_last <= 3'd6;
                                state <= S_STATUS;
                            end
                        end else if (head_last) begin
                            result <= CODE_LENGTH;
                            state <= S_STATUS;
                        end else begin
                            state <= S_PAYLOAD;
                        end
                    end
                end

                S_PCM: begin
                    if (pop) begin
                        sample <= sample + 9'd1;
                        if (head_user) begin
                            own_drop <= 1'b1;
                            state <= head_last ? S_START : S_DISCARD;
                        end else if (head_last) begin
                            own_drop <= (sample != 9'd479);
                            state <= S_START;
                        end else if (sample == 9'd479) begin
                            own_drop <= 1'b1;
                            state <= S_DISCARD;
                        end
                        if (~head_user & head_last & (sample == 9'd479)) begin
                            write_base <= write_base + 9'd240;
                        end
                    end
                end

                S_PAYLOAD: begin
                    if (pop) begin
                        remaining <= remaining - 11'd1;
                        discard_after <= ~head_last;
                        if (head_user) begin
                            table_high <= ~table_high;
                        end
                        if (~head_user | payload_long | payload_short) begin
                            result <= CODE_LENGTH;
                            state <= S_STATUS;
                        end else if (head_last) begin
                            state <= S_STATUS;
                            if (header[31:28] == OP_BUDGET) begin
                                if (~budget_in_range) begin
                                    result <= CODE_RANGE;
                                end else if (header[24]) begin
                                    budget1 <= head_data[8:0];
                                end else begin
                                    budget0 <= head_data[8:0];
                                end
                            end
                        end
                    end
                end

                S_COMMIT: begin
                    if (commit_done) begin
                        committed <= 1'b1;
                        write_base <= 9'd0;
                        state <= S_STATUS;
                    end
                end

                S_STATUS: begin
                    if (stat_write & stat_ready) begin
                        status_word <= status_word + 3'd1;
                        if (status_word == status_last) begin
                            state <= S_PUSH;
                        end
                    end
                end

                S_PUSH: begin
                    if (desc_ready) begin
                        status_base <= (status_base == STATUS_LAST) ? STATUS_FIRST : status_base + 8'd8;
                        state <= discard_after ? S_DISCARD : S_START;
                    end
                end

                default: state <= S_DISCARD;
            endcase
            // A frame that the encoder drops gives its place back. The
            // next frame's first beat waits for this decision.
            if (frame_dropped) begin
                write_base <= frame_base;
            end
        end
    end

    // The header, table and table write registers load only on a
    // configuration word or a table write.
    logic table_clk;

    clock_gate u_cg_table (
        .clk(clk), .enable((pop & head_user) | table_write), .test_enable(test_mode), .gclk(table_clk)
    );

    // header and table words have no reset, because each is written
    // before it is used
    always_ff @(posedge table_clk) begin
        if (pop & head_user & (state == S_START)) begin
            header <= head_data;
            table_address <= head_address;
        end
        if (pop & head_user & (state == S_PAYLOAD) & ~table_high) begin
            table_low <= head_data;
        end
        if (table_write) begin
            table_address <= table_address + 9'd1;
        end
    end

    // ========================================================================
    // Table writes
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_en <= 1'b0;
        end else begin
            tbl_en <= table_write;
        end
    end

    always_ff @(posedge table_clk) begin
        if (table_write) begin
            tbl_sel <= header[25:24];
            tbl_addr <= table_address;
            tbl_wdata <= {head_data, table_low};
        end
    end

    // ========================================================================
    // PCM writes and frame hand-over
    // ========================================================================

    logic pcm_load;
    logic pcm_final;
    logic frame_accept;

    assign pcm_load = pop & ~head_user & committed & ((state == S_START) | (state == S_PCM));
    assign frame_accept = pop & ~head_user & head_last & (state == S_PCM) & (sample == 9'd479);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pcm_en <= 1'b0;
            pcm_final <= 1'b0;
            frame_valid <= 1'b0;
            frame_ending <= 1'b0;
            frame_open <= 1'b0;
            frame_pending <= 1'b0;
            frame_base <= 9'd0;
            frame_budget0 <= BUDGET_RESET;
            frame_budget1 <= BUDGET_RESET;
        end else begin
            if (pcm_load) begin
                pcm_en <= 1'b1;
                pcm_final <= frame_accept;
            end else if (pcm_ready) begin
                pcm_en <= 1'b0;
                pcm_final <= 1'b0;
            end
            frame_valid <= pcm_en & pcm_ready & pcm_final;
            frame_ending <= frame_accept | (frame_ending & ~(pcm_en & pcm_ready & pcm_final));
            frame_pending <= frame_valid | (frame_pending & ~frame_release & ~frame_dropped);
            frame_open <= frame_accept | (frame_open & ~frame_taken & ~frame_dropped);
            if (frame_accept) begin
                frame_base <= write_base;
                frame_budget0 <= start_budget0;
                frame_budget1 <= start_budget1;
            end
        end
    end

    // The frame's first beat is written at the new base in the same cycle
    // in which the base register takes it.
    logic [8:0] pcm_sample;
    logic [8:0] pcm_word;

    assign pcm_sample = (state == S_START) ? 9'd0 : sample;
    assign pcm_word = write_base + {1'b0, pcm_sample[8:1]};

    logic pcm_clk;

    clock_gate u_cg_pcm (
        .clk(clk), .enable(pcm_load), .test_enable(test_mode), .gclk(pcm_clk)
    );

    always_ff @(posedge pcm_clk) begin
        if (pcm_load) begin
            pcm_addr <= pcm_word;
            pcm_half <= pcm_sample[0];
            pcm_data0 <= head_data[15:0];
            pcm_data1 <= head_data[31:16];
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    logic [1:0]  drop_events;
    logic [16:0] dropped_sum;

    assign drop_events = {1'b0, own_drop} + {1'b0, frame_dropped | frame_flushed};
    assign dropped_sum = {1'b0, dropped_count} + {15'd0, drop_events};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 16'd0;
            coded_count <= 16'd0;
        end else begin
            if ((state == S_PUSH) & desc_ready) begin
                dropped_count <= 16'd0;
            end else begin
                dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
            end
            if ((state == S_COMMIT) & commit_done) begin
                coded_count <= 16'd0;
            end else begin
                coded_count <= coded_count + {15'd0, frame_release & ~frame_dropped & ~frame_flushed};
            end
        end
    end

    // ========================================================================
    // Discard flag
    // ========================================================================

    logic discard_leaving;
    logic discard_start;
    logic word_one_write;
    logic discard_flag;

    // The flag is set in the cycle after S_DISCARD is entered from S_PCM or
    // S_PUSH, which no status write can follow that soon.
    assign discard_start = discard_leaving & (state == S_DISCARD);
    assign word_one_write = stat_write & stat_ready & (status_word == 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_leaving <= 1'b0;
            discard_flag <= 1'b0;
        end else begin
            discard_leaving <= (state == S_PCM) | (state == S_PUSH);
            if (discard_start) begin
                discard_flag <= 1'b1;
            end else if (word_one_write) begin
                discard_flag <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Status packet
    // ========================================================================

    assign stat_en = stat_write;
    assign stat_addr = status_base | {5'd0, status_word};

    always_comb begin
        case (status_word)
            3'd0:    stat_wdata = header;
            3'd1:    stat_wdata = {result, 6'd0, discard_flag, committed, dropped_count};
            3'd2:    stat_wdata = {7'd0, budget1, 7'd0, budget0};
            3'd3:    stat_wdata = {16'd0, coded_count};
            3'd4:    stat_wdata = perf_counts[31:0];
            3'd5:    stat_wdata = perf_counts[63:32];
            default: stat_wdata = perf_counts[95:64];
        endcase
    end

    logic [6:0] status_words;

    assign status_words = {4'd0, status_last} + 7'd1;
    assign desc_push = (state == S_PUSH);
    assign desc = {1'b1, 1'b0, status_base, status_words, status_words[6:0], 2'b00, header[31:28], 4'd0, result};

endmodule
