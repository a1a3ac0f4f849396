// ============================================================================
// sns.sv : spectral noise shaping, scale factors and gains
// ============================================================================

module sns #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                start,
    input  logic                channel,
    output logic                busy,
    output logic                done,

    // spectrum banks
    output logic [3:0]          bank_en,
    output logic [3:0]          bank_we,
    output logic [31:0]         bank_addr,
    output logic [191:0]        bank_wdata,
    output logic [7:0]          bank_wmask,
    input  logic [191:0]        bank_rdata,

    // tables
    output logic                freq_en,
    output logic [8:0]          freq_addr,
    input  logic [63:0]         freq_rdata,
    output logic                bits_en,
    output logic [8:0]          bits_addr,
    input  logic [63:0]         bits_rdata,

    // lane array
    output logic [LANES-1:0]    lane_valid,
    output logic [2*LANES-1:0]  lane_pre,
    output logic [2*LANES-1:0]  lane_acc,
    output logic [LANES-1:0]    lane_last,
    output logic [6*LANES-1:0]  lane_shift,
    output logic [12*LANES-1:0] lane_tag,
    output logic [24*LANES-1:0] lane_a,
    output logic [24*LANES-1:0] lane_b,
    output logic [16*LANES-1:0] lane_coef,
    input  logic [LANES-1:0]    res_valid,
    input  logic [12*LANES-1:0] res_tag,
    input  logic [24*LANES-1:0] res_data,
    input  logic [48*LANES-1:0] res_acc,

    // scalar unit
    output logic                sc_start,
    output logic [1:0]          sc_op,
    output logic [47:0]         sc_x,
    output logic [47:0]         sc_y,
    input  logic                sc_done,
    input  logic [31:0]         sc_result,

    // side information
    output logic [15:0]         sns_vq
);

    // phases
    localparam logic [3:0] P_IDLE = 4'd0;
    localparam logic [3:0] P_ENERGY = 4'd1;
    localparam logic [3:0] P_LOGS = 4'd2;
    localparam logic [3:0] P_FLOOR = 4'd3;
    localparam logic [3:0] P_TILT = 4'd4;
    localparam logic [3:0] P_MEAN = 4'd5;
    localparam logic [3:0] P_VQ1 = 4'd6;
    localparam logic [3:0] P_RESIDUAL = 4'd7;
    localparam logic [3:0] P_VQ2 = 4'd8;
    localparam logic [3:0] P_QUANT = 4'd9;
    localparam logic [3:0] P_SHAPE = 4'd10;
    localparam logic [3:0] P_WAIT = 4'd11;
    localparam logic [3:0] P_DONE = 4'd12;

    // pipeline kinds, also the top bits of the lane tags
    localparam logic [2:0] K_ENERGY = 3'd1;
    localparam logic [2:0] K_GAIN = 3'd2;
    localparam logic [2:0] K_VQ1 = 3'd3;
    localparam logic [2:0] K_VQ2 = 3'd4;
    localparam logic [2:0] K_INTERP = 3'd5;
    localparam logic [2:0] K_SUBTRACT = 3'd6;
    localparam logic [2:0] K_SET = 3'd7;

    localparam logic [8:0] BOOK1_BASE = 9'd256;
    localparam logic [8:0] BOOK2_BASE = 9'd384;
    localparam logic [8:0] GAIN_BASE = 9'd464;
    localparam logic signed [16:0] NOISE_FLOOR = 17'sd3072;
    localparam logic signed [17:0] SCALE_HIGH = 18'sd8191;
    localparam logic signed [17:0] SCALE_LOW = -18'sd8192;
    localparam int DRAIN = 12;

    // steps of the shaping pass
    localparam logic [1:0] S_INTERP = 2'd0;
    localparam logic [1:0] S_WAIT = 2'd1;
    localparam logic [1:0] S_GROUPS = 2'd2;

    // control
    logic [3:0]  phase;
    logic [3:0]  next_phase;
    logic [7:0]  count;
    logic [3:0]  wait_count;

    // band walker for the energy and gain passes
    logic [6:0]  group;
    logic [5:0]  band;
    logic [1:0]  band_position;
    logic [1:0]  band_groups;
    logic        band_end;

    // issue
    logic        issue;
    logic [2:0]  issue_kind;
    logic [7:0]  issue_index;
    logic        issue_first;
    logic        issue_last;
    logic        issue_bank;
    logic        issue_freq;
    logic [8:0]  issue_freq_addr;
    logic        issue_bits;

    // descriptors, aligned with the read data
    logic [2:0]  desc_kind [4];
    logic [7:0]  desc_index [4];
    logic [5:0]  desc_band [4];
    logic        desc_first [4];
    logic        desc_last [4];
    logic [1:0]  desc_select [4];

    logic [2:0]  cmd_kind;
    logic [7:0]  cmd_index;
    logic [5:0]  cmd_band;
    logic        cmd_first;
    logic        cmd_last;
    logic [1:0]  cmd_select;

    // scale factors, sf[0] is the head when the array rotates
    logic signed [15:0] sf [16];
    logic signed [15:0] sf_previous;
    logic signed [15:0] sf_lane [4];
    logic [1:0]  sf_select;
    logic [7:0]  gain_index [2][4];
    logic [1:0]  gain_ready;
    logic [1:0]  shape_step;
    logic [3:0]  block;
    logic [4:0]  interp_block;
    logic        interp_half;
    logic        interp_issue;

    logic [4:0]  log_count;
    logic        log_busy;
    logic signed [15:0] log_max;
    logic [17:0] tilt_total;
    logic [47:0] fifo [2];
    logic        fifo_write;
    logic        fifo_read;
    logic [1:0]  fifo_count;
    logic [1:0]  fifo_pending;
    logic        emitting;
    logic        fifo_push;
    logic [47:0] fifo_value;
    logic        fifo_pop;

    // result pipeline
    logic        sum_valid;
    logic [11:0] sum_tag;
    logic [47:0] lane_sum;
    logic [47:0] down_sum;
    logic [47:0] down_carry;
    logic [31:0] best_distance;
    logic [5:0]  best_entry;
    logic [4:0]  index_a;
    logic [4:0]  index_b;
    logic [5:0]  index_s;

    assign sns_vq = {index_a, index_b, index_s};

    // ========================================================================
    // Sequencing
    // ========================================================================

    assign band_groups = (band < 6'd24) ? 2'd0 : ((band < 6'd48) ? 2'd1 : 2'd2);

    assign band_end = (band_position == band_groups);

    // A group that completes a down-sampled sum waits until the log2 queue
    // has room for it, counting the sums still in the pipeline.
    assign emitting = band_end & (((band[1:0] == 2'd0) & (band != 6'd0)) | (band == 6'd63));

    always_comb begin
        issue = 1'b0;
        issue_kind = K_ENERGY;
        issue_index = count;
        issue_first = 1'b0;
        issue_last = 1'b0;
        issue_bank = 1'b0;
        issue_freq = 1'b0;
        issue_freq_addr = BOOK1_BASE;
        issue_bits = 1'b0;
        case (phase)
            P_ENERGY: begin
                issue = ~emitting | ({1'b0, fifo_count} + {1'b0, fifo_pending} < 3'd2);
                issue_index = {1'b0, group};
                issue_first = (band_position == 2'd0);
                issue_last = band_end;
                issue_bank = issue;
            end
            P_SHAPE: begin
                if (shape_step == S_GROUPS) begin
                    issue = 1'b1;
                    issue_kind = K_GAIN;
                    issue_index = {1'b0, group};
                    issue_bank = 1'b1;
                    issue_bits = 1'b1;
                end else if (shape_step == S_INTERP) begin
                    issue = interp_issue;
                    issue_kind = K_INTERP;
                    issue_index = {3'b000, interp_block[3:0], interp_half};
                end
            end
            P_VQ1: begin
                issue = 1'b1;
                issue_kind = K_VQ1;
                issue_freq = 1'b1;
                issue_freq_addr = BOOK1_BASE + {2'b00, count[6:0]};
            end
            P_VQ2: begin
                issue = 1'b1;
                issue_kind = K_VQ2;
                issue_freq = 1'b1;
                issue_freq_addr = BOOK2_BASE + {2'b00, count[7:1]};
            end
            P_RESIDUAL, P_QUANT: begin
                issue = 1'b1;
                issue_kind = (phase == P_RESIDUAL) ? K_SUBTRACT : K_SET;
                issue_freq = 1'b1;
                case (count[2:0])
                    3'd0, 3'd1: issue_freq_addr = BOOK1_BASE + {3'b000, index_a, count[0]};
                    3'd2, 3'd3: issue_freq_addr = BOOK1_BASE + 9'd64 + {3'b000, index_b, count[0]};
                    default:    issue_freq_addr = BOOK2_BASE + {2'b00, index_s, count[1]};
                endcase
            end
            default: begin
            end
        endcase
    end

    // The clock gate is held open while the reset is asserted. A reset that
    // is low from power-up has no falling edge, so it clears the unit only
    // at clock edges.
    logic running;

    assign busy = running | ~rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= P_IDLE;
            next_phase <= P_IDLE;
            count <= '0;
            wait_count <= '0;
            group <= '0;
            band <= '0;
            band_position <= '0;
            running <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                phase <= P_ENERGY;
                count <= '0;
                group <= '0;
                band <= '0;
                band_position <= '0;
                running <= 1'b1;
            end else begin
                if (done) begin
                    running <= 1'b0;
                end

                // band walker
                if (issue & (issue_kind != K_INTERP) & ((phase == P_ENERGY) | (phase == P_SHAPE))) begin
                    group <= group + 7'd1;
                    if (band_end) begin
                        band <= band + 6'd1;
                        band_position <= '0;
                    end else begin
                        band_position <= band_position + 2'd1;
                    end
                end

                if (issue | (phase == P_FLOOR) | (phase == P_TILT) | (phase == P_MEAN)) begin
                    count <= count + 8'd1;
                end

                case (phase)
                    P_ENERGY: begin
                        if (issue & (group == 7'd119)) begin
                            phase <= P_LOGS;
                        end
                    end
                    P_LOGS: begin
                        if (log_count == 5'd16) begin
                            phase <= P_FLOOR;
                            count <= '0;
                        end
                    end
                    P_FLOOR: begin
                        if (count == 8'd15) begin
                            phase <= P_TILT;
                            count <= '0;
                        end
                    end
                    P_TILT: begin
                        if (count == 8'd15) begin
                            phase <= P_MEAN;
                            count <= '0;
                        end
                    end
                    P_MEAN: begin
                        if (count == 8'd15) begin
                            phase <= P_VQ1;
                            count <= '0;
                        end
                    end
                    P_VQ1: begin
                        if (count == 8'd127) begin
                            phase <= P_WAIT;
                            next_phase <= P_RESIDUAL;
                            wait_count <= 4'(DRAIN);
                        end
                    end
                    P_RESIDUAL: begin
                        if (count == 8'd3) begin
                            phase <= P_VQ2;
                            count <= '0;
                        end
                    end
                    P_VQ2: begin
                        if (count == 8'd255) begin
                            phase <= P_WAIT;
                            next_phase <= P_QUANT;
                            wait_count <= 4'(DRAIN);
                        end
                    end
                    P_QUANT: begin
                        if (count == 8'd7) begin
                            phase <= P_SHAPE;
                            count <= '0;
                            group <= '0;
                            band <= '0;
                            band_position <= '0;
                        end
                    end
                    P_SHAPE: begin
                        if (issue & (issue_kind == K_GAIN) & (group == 7'd119)) begin
                            phase <= P_WAIT;
                            next_phase <= P_DONE;
                            wait_count <= 4'd10;
                        end
                    end
                    P_WAIT: begin
                        wait_count <= wait_count - 4'd1;
                        if (wait_count == 4'd0) begin
                            phase <= next_phase;
                            count <= '0;
                        end
                    end
                    P_DONE: begin
                        phase <= P_IDLE;
                        done <= 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // ========================================================================
    // Requests
    // ========================================================================

    logic [7:0]  gain_head;

    assign gain_head = gain_index[band[2]][band[1:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en <= '0;
            bank_we <= '0;
            freq_en <= 1'b0;
            bits_en <= 1'b0;
        end else begin
            // A gain write-back trails its read by nine cycles, so in any
            // cycle the reads and the writes take different bank pairs.
            for (int bank = 0; bank < 4; bank++) begin
                bank_en[bank] <= (issue & issue_bank & (group[0] == bank[1]))
                               | (res_valid[0] & (res_tag[11:9] == K_GAIN) & (res_tag[0] == bank[1]));
                bank_we[bank] <= res_valid[0] & (res_tag[11:9] == K_GAIN) & (res_tag[0] == bank[1]);
            end
            freq_en <= issue & issue_freq;
            bits_en <= issue & issue_bits;
        end
    end

    // A write follows its result by one cycle, so the write data is the
    // result word of the cycle before. Both bank pairs take it, and only the
    // written pair has its write enable asserted.
    logic [95:0] write_data;

    assign bank_wdata = {write_data, write_data};

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (res_valid[0] & (res_tag[11:9] == K_GAIN) & (res_tag[0] == bank[1])) begin
                bank_addr[bank*8 +: 8] <= {2'b00, res_tag[6:1]};
            end else begin
                bank_addr[bank*8 +: 8] <= {2'b00, group[6:1]};
            end
        end
        write_data <= res_data[95:0];
        freq_addr <= issue_freq_addr;
        bits_addr <= GAIN_BASE + {3'b000, gain_head[7:2]};
    end

    // ========================================================================
    // Descriptors
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 4; stage++) begin
                desc_kind[stage] <= '0;
            end
        end else begin
            desc_kind[0] <= issue ? issue_kind : 3'd0;
            for (int stage = 1; stage < 4; stage++) begin
                desc_kind[stage] <= desc_kind[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        desc_index[0] <= issue_index;
        desc_band[0] <= band;
        desc_first[0] <= issue_first;
        desc_last[0] <= issue_last;
        desc_select[0] <= gain_head[1:0];
        for (int stage = 1; stage < 4; stage++) begin
            desc_index[stage] <= desc_index[stage-1];
            desc_band[stage] <= desc_band[stage-1];
            desc_first[stage] <= desc_first[stage-1];
            desc_last[stage] <= desc_last[stage-1];
            desc_select[stage] <= desc_select[stage-1];
        end
    end

    assign cmd_kind = desc_kind[3];
    assign cmd_index = desc_index[3];
    assign cmd_band = desc_band[3];
    assign cmd_first = desc_first[3];
    assign cmd_last = desc_last[3];
    assign cmd_select = desc_select[3];

    // ========================================================================
    // Lane commands
    // ========================================================================

    always_comb begin
        case (cmd_kind)
            K_VQ1:   sf_select = {cmd_index[6], cmd_index[0]};
            default: sf_select = cmd_index[1:0];
        endcase
        for (int lane = 0; lane < 4; lane++) begin
            sf_lane[lane] = sf[{sf_select, lane[1:0]}];
        end
    end

    logic [23:0]        bin_value [4];
    logic signed [15:0] book1_value [4];
    logic signed [15:0] book2_value [4];
    logic signed [15:0] difference [4];
    logic [15:0]        gain_value;
    logic signed [15:0] interp_operand [4];
    logic [15:0]        interp_weight [4];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            bin_value[lane] = bank_rdata[(cmd_index[0] ? 96 : 0) + lane*24 +: 24];
            book1_value[lane] = freq_rdata[lane*16 +: 16];
            book2_value[lane] = {{6{freq_rdata[(cmd_index[0] ? 32 : 0) + lane*8 + 7]}},
                                 freq_rdata[(cmd_index[0] ? 32 : 0) + lane*8 +: 8], 2'b00};
            // the residual takes stage 1 off, the quantizer adds stage 2 back
            if ((cmd_kind == K_VQ1) | (cmd_kind == K_SUBTRACT)) begin
                difference[lane] = sf_lane[lane] - book1_value[lane];
            end else if (cmd_kind == K_SET) begin
                difference[lane] = sf_lane[lane] + book2_value[lane];
            end else begin
                difference[lane] = sf_lane[lane] - book2_value[lane];
            end
        end
        gain_value = bits_rdata[cmd_select*16 +: 16];
    end

    // interpolation reads sf[0] as the current scale factor
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (~cmd_index[0]) begin
                if (lane < 2) begin
                    interp_operand[lane] = (cmd_index[4:1] == 4'd0) ? sf[0] : sf_previous;
                end else begin
                    interp_operand[lane] = sf[0];
                end
            end else begin
                if (lane < 2) begin
                    interp_operand[lane] = sf[0];
                end else begin
                    interp_operand[lane] = (cmd_index[4:1] == 4'd15) ? sf[0] : sf[1];
                end
            end
        end
        interp_weight[0] = cmd_index[0] ? 16'd5 : 16'd3;
        interp_weight[1] = cmd_index[0] ? 16'd7 : 16'd1;
        interp_weight[2] = cmd_index[0] ? 16'd1 : 16'd7;
        interp_weight[3] = cmd_index[0] ? 16'd3 : 16'd5;
    end

    logic cmd_lanes;

    assign cmd_lanes = (cmd_kind != 3'd0) & (cmd_kind != K_SUBTRACT) & (cmd_kind != K_SET);

    // full words are written, and every operand is A alone
    assign bank_wmask = 8'hFF;
    assign lane_pre = '0;
    assign lane_b = '0;

    // the lanes of one command share its control fields
    logic [1:0]  command_acc;
    logic        command_last;
    logic [5:0]  command_shift;
    logic [11:0] command_tag;

    assign lane_acc = {LANES{command_acc}};
    assign lane_last = {LANES{command_last}};
    assign lane_shift = {LANES{command_shift}};
    assign lane_tag = {LANES{command_tag}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_valid[lane] <= cmd_lanes & (lane < 4);
            end
        end
    end

    always_ff @(posedge clk) begin
        case (cmd_kind)
            K_ENERGY: begin
                command_acc <= cmd_first ? 2'd0 : 2'd1;
                command_last <= cmd_last;
                command_shift <= 6'd0;
                command_tag <= {K_ENERGY, 3'd0, cmd_band};
            end
            K_GAIN: begin
                command_acc <= 2'd0;
                command_last <= 1'b1;
                command_shift <= 6'd12;
                command_tag <= {K_GAIN, 1'b0, cmd_index};
            end
            K_VQ1: begin
                command_acc <= cmd_index[0] ? 2'd1 : 2'd0;
                command_last <= cmd_index[0];
                command_shift <= 6'd0;
                command_tag <= {K_VQ1, 3'd0, cmd_index[6:1]};
            end
            K_VQ2: begin
                command_acc <= (cmd_index[1:0] == 2'd0) ? 2'd0 : 2'd1;
                command_last <= (cmd_index[1:0] == 2'd3);
                command_shift <= 6'd0;
                command_tag <= {K_VQ2, 3'd0, cmd_index[7:2]};
            end
            default: begin
                command_acc <= {1'b0, cmd_index[0]};
                command_last <= cmd_index[0];
                command_shift <= 6'd8;
                command_tag <= {K_INTERP, 5'd0, cmd_index[4:1]};
            end
        endcase

        for (int lane = 0; lane < 4; lane++) begin
            case (cmd_kind)
                K_ENERGY: begin
                    lane_a[lane*24 +: 24] <= bin_value[lane];
                    lane_coef[lane*16 +: 16] <= bin_value[lane][23:8];
                end
                K_GAIN: begin
                    lane_a[lane*24 +: 24] <= bin_value[lane];
                    lane_coef[lane*16 +: 16] <= gain_value;
                end
                K_VQ1, K_VQ2: begin
                    lane_a[lane*24 +: 24] <= {{8{difference[lane][15]}}, difference[lane]};
                    lane_coef[lane*16 +: 16] <= difference[lane];
                end
                default: begin
                    lane_a[lane*24 +: 24] <= {{8{interp_operand[lane][15]}}, interp_operand[lane]};
                    lane_coef[lane*16 +: 16] <= interp_weight[lane];
                end
            endcase
        end
        for (int lane = 4; lane < LANES; lane++) begin
            lane_a[lane*24 +: 24] <= '0;
            lane_coef[lane*16 +: 16] <= '0;
        end
    end

    // ========================================================================
    // Results: sums of the four lanes
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= res_valid[0] & ((res_tag[11:9] == K_ENERGY) | (res_tag[11:9] == K_VQ1)
                                         | (res_tag[11:9] == K_VQ2));
        end
    end

    always_ff @(posedge clk) begin
        sum_tag <= res_tag[11:0];
        lane_sum <= res_acc[47:0] + res_acc[95:48] + res_acc[143:96] + res_acc[191:144];
    end

    // ========================================================================
    // Energies to down-sampled sums
    // ========================================================================

    logic        energy_valid;
    logic        four_times;
    logic        term_valid;
    logic [5:0]  term_band;
    logic [47:0] term_energy;
    logic [47:0] term_scaled;

    assign energy_valid = sum_valid & (sum_tag[11:9] == K_ENERGY);
    assign four_times = (sum_tag[0] ^ sum_tag[1]) | (sum_tag[5:0] == 6'd0) | (sum_tag[5:0] == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= energy_valid;
        end
    end

    always_ff @(posedge clk) begin
        term_band <= sum_tag[5:0];
        term_energy <= lane_sum;
        term_scaled <= four_times ? {lane_sum[45:0], 2'b00} : lane_sum + {lane_sum[46:0], 1'b0};
    end

    // the sum of a finished group goes straight into the queue
    assign fifo_push = term_valid & (((term_band[1:0] == 2'd0) & (term_band != 6'd0))
                                     | (term_band == 6'd63));
    assign fifo_value = (term_band[1:0] == 2'd0) ? down_sum + term_energy : down_sum + term_scaled;

    always_ff @(posedge clk) begin
        if (start) begin
            down_carry <= '0;
        end else if (term_valid) begin
            case (term_band[1:0])
                2'd0: begin
                    down_sum <= down_carry + term_scaled;
                end
                2'd3: begin
                    down_sum <= down_sum + term_scaled;
                    down_carry <= term_energy;
                end
                default: begin
                    down_sum <= down_sum + term_scaled;
                end
            endcase
        end
    end

    // ========================================================================
    // Log2 queue
    // ========================================================================

    assign fifo_pop = ~log_busy & ~sc_start & (fifo_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read <= '0;
            fifo_count <= '0;
            fifo_pending <= '0;
            log_busy <= 1'b0;
            log_count <= '0;
            sc_start <= 1'b0;
        end else if (start) begin
            fifo_write <= '0;
            fifo_read <= '0;
            fifo_count <= '0;
            fifo_pending <= '0;
            log_busy <= 1'b0;
            log_count <= '0;
            sc_start <= 1'b0;
        end else begin
            sc_start <= fifo_pop;
            if (fifo_push) begin
                fifo_write <= ~fifo_write;
            end
            if (fifo_pop) begin
                fifo_read <= ~fifo_read;
                log_busy <= 1'b1;
            end
            fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
            fifo_pending <= fifo_pending + {1'b0, issue & (phase == P_ENERGY) & emitting} - {1'b0, fifo_push};
            if (log_busy & sc_done) begin
                log_busy <= 1'b0;
                log_count <= log_count + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo[fifo_write] <= fifo_value;
        end
    end

    // The popped entry can't be refilled before the scalar unit takes it
    // with sc_start, so the operand is read from the queue itself, one place
    // behind the read pointer.
    assign sc_x = fifo[~fifo_read];

    assign sc_op = 2'd1;
    assign sc_y = '0;

    // ========================================================================
    // Scale factors
    // ========================================================================

    logic signed [16:0] floor_level;
    logic signed [15:0] floored;
    logic signed [15:0] tilted;
    logic signed [17:0] centered;
    logic signed [15:0] clamped;
    logic [17:0]        mean;

    // The pre-emphasis of the 16 factors adds 32 (0 + 1 + ... + 15) = 3840 to
    // their sum, so the sum starts there and takes the floored values.
    assign floored = (17'(sf[0]) > floor_level) ? sf[0] : floor_level[15:0];
    assign tilted = sf[0] + {7'd0, count[3:0], 5'd0};
    assign mean = {4'd0, tilt_total[17:4]};
    assign centered = 18'(sf[0]) - $signed(mean);
    assign clamped = (centered > SCALE_HIGH) ? 16'(SCALE_HIGH)
                   : ((centered < SCALE_LOW) ? 16'(SCALE_LOW) : centered[15:0]);

    always_ff @(posedge clk) begin
        floor_level <= 17'(log_max) - NOISE_FLOOR;
        if (start) begin
            log_max <= '0;
            tilt_total <= 18'd3840;
        end else if (log_busy & sc_done) begin
            // the 16 logarithms shift in at the tail and end in band order
            for (int n = 0; n < 15; n++) begin
                sf[n] <= sf[n+1];
            end
            sf[15] <= sc_result[15:0];
            if ($signed(sc_result[15:0]) > log_max) begin
                log_max <= sc_result[15:0];
            end
        end else if ((phase == P_FLOOR) | (phase == P_TILT) | (phase == P_MEAN)) begin
            for (int n = 0; n < 15; n++) begin
                sf[n] <= sf[n+1];
            end
            if (phase == P_FLOOR) begin
                sf[15] <= floored;
            end else if (phase == P_TILT) begin
                sf[15] <= tilted;
                tilt_total <= tilt_total + 18'(sf[0]);
            end else begin
                sf[15] <= clamped;
            end
        end else if ((cmd_kind == K_SUBTRACT) | (cmd_kind == K_SET)) begin
            for (int lane = 0; lane < 4; lane++) begin
                if ((cmd_kind == K_SET) & ~cmd_index[2]) begin
                    sf[{cmd_index[1:0], lane[1:0]}] <= book1_value[lane];
                end else begin
                    sf[{cmd_index[1:0], lane[1:0]}] <= difference[lane];
                end
            end
        end else if ((cmd_kind == K_INTERP) & cmd_index[0]) begin
            sf_previous <= sf[0];
            for (int n = 0; n < 15; n++) begin
                sf[n] <= sf[n+1];
            end
            sf[15] <= sf[0];
        end
    end

    // ========================================================================
    // Codebook search
    // ========================================================================

    logic        search_valid;
    logic        search_first;
    logic        search_last;
    logic        search_better;
    logic [5:0]  search_entry;
    logic [31:0] search_distance;

    assign search_valid = sum_valid & ((sum_tag[11:9] == K_VQ1) | (sum_tag[11:9] == K_VQ2));
    assign search_entry = sum_tag[5:0];
    assign search_distance = lane_sum[31:0];
    assign search_first = (sum_tag[11:9] == K_VQ1) ? (search_entry[4:0] == 5'd0) : (search_entry == 6'd0);
    assign search_last = (sum_tag[11:9] == K_VQ1) ? (search_entry[4:0] == 5'd31) : (search_entry == 6'd63);
    assign search_better = search_first | (search_distance < best_distance);

    always_ff @(posedge clk) begin
        if (search_valid & search_better) begin
            best_distance <= search_distance;
            best_entry <= search_entry;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_a <= '0;
            index_b <= '0;
            index_s <= '0;
        end else if (search_valid & search_last) begin
            if (sum_tag[11:9] == K_VQ2) begin
                index_s <= search_better ? search_entry : best_entry;
            end else if (search_entry[5]) begin
                index_b <= search_better ? search_entry[4:0] : best_entry[4:0];
            end else begin
                index_a <= search_better ? search_entry[4:0] : best_entry[4:0];
            end
        end
    end

    // ========================================================================
    // Gain indices
    // ========================================================================

    logic [7:0] new_index [4];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic signed [24:0] offset;
            offset = 25'($signed(res_data[lane*24 +: 24])) + 25'sd48;
            if (offset < 0) begin
                new_index[lane] = 8'd0;
            end else if (offset > 25'sd191) begin
                new_index[lane] = 8'd191;
            end else begin
                new_index[lane] = offset[7:0];
            end
        end
    end

    // Interpolation runs one block of four bands ahead of the gain pass, so
    // two blocks of gain indices are enough.
    assign interp_issue = (interp_block <= {1'b0, block} + 5'd1) & ~interp_block[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shape_step <= S_INTERP;
            block <= '0;
            interp_block <= '0;
            interp_half <= 1'b0;
            gain_ready <= '0;
        end else if (phase != P_SHAPE) begin
            shape_step <= S_INTERP;
            block <= '0;
            interp_block <= '0;
            interp_half <= 1'b0;
            gain_ready <= '0;
        end else begin
            if (res_valid[0] & (res_tag[11:9] == K_INTERP)) begin
                gain_ready[res_tag[0]] <= 1'b1;
            end
            case (shape_step)
                S_INTERP: begin
                    if (interp_issue) begin
                        interp_half <= ~interp_half;
                        if (interp_half) begin
                            interp_block <= interp_block + 5'd1;
                        end
                    end else begin
                        shape_step <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    if (gain_ready[block[0]]) begin
                        shape_step <= S_GROUPS;
                    end
                end
                default: begin
                    if (band_end & (band[1:0] == 2'd3)) begin
                        gain_ready[block[0]] <= 1'b0;
                        block <= block + 4'd1;
                        shape_step <= S_INTERP;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (res_valid[0] & (res_tag[11:9] == K_INTERP)) begin
            for (int lane = 0; lane < 4; lane++) begin
                gain_index[res_tag[0]][lane] <= new_index[lane];
            end
        end
    end

endmodule
