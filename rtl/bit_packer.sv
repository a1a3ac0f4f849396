// ============================================================================
// bit_packer.sv : frame assembly into the frame buffer
// ============================================================================

module bit_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        side_start,
    input  logic        channel,
    input  logic        slot,
    input  logic [8:0]  nbytes,
    output logic        busy,
    output logic        done,
    output logic [8:0]  frame_bytes,
    input  logic        coder_done,
    input  logic        fwd_valid,
    input  logic [7:0]  fwd_byte,
    input  logic        bwd_valid,
    input  logic [4:0]  bwd_count,
    input  logic [15:0] bwd_bits,
    output logic        qspec_en,
    output logic [7:0]  qspec_addr,
    input  logic [31:0] qspec_rdata,
    input  logic [15:0] sns_vq,
    input  logic [1:0]  tns_active,
    input  logic [79:0] tns_coef,
    input  logic        ltpf_active,
    input  logic [8:0]  pitch_index,
    input  logic [7:0]  global_gain,
    input  logic [7:0]  lastnz,
    input  logic        lsb_mode,
    input  logic [2:0]  noise_level,
    output logic        fb_en,
    output logic [7:0]  fb_addr,
    output logic [31:0] fb_wdata
);

    typedef enum logic [2:0] {
        IDLE,
        STREAM,
        DRAIN,
        TAIL,
        WAIT_SIDE,
        SIDE,
        HEAD
    } phase_t;

    phase_t phase;

    // string word to frame word: the bits of every byte are reversed
    function automatic logic [31:0] frame_word(input logic [31:0] string_word);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            frame_word[bit_index] = string_word[(bit_index & ~7) + 7 - (bit_index & 7)];
        end
    endfunction

    // ========================================================================
    // Frame geometry
    // ========================================================================

    logic [7:0] base;
    logic [6:0] top;
    logic [4:0] pad;
    logic [7:0] side_length;
    logic [7:0] coder_origin;
    logic [2:0] head_chunk;
    logic [6:0] head_word;
    logic [8:0] last_byte;

    assign last_byte = nbytes - 9'd1;
    assign side_length = (tns_active == 2'b11) ? 8'd129 : (tns_active == 2'b00) ? 8'd49 : 8'd89;
    assign frame_bytes = nbytes;
    assign coder_origin = {3'd0, ~last_byte[1:0], 3'b000} + side_length;

    always_ff @(posedge clk) begin
        if (start) begin
            base <= slot ? 8'd100 : 8'd0;
            top <= last_byte[8:2];
            pad <= {~last_byte[1:0], 3'b000};
            head_chunk <= coder_origin[7:5];
        end
    end

    assign head_word = top - {4'd0, head_chunk};

    // ========================================================================
    // Backward accumulator
    // ========================================================================

    logic        field_valid;
    logic [4:0]  field_count;
    logic [15:0] field_bits;
    logic [47:0] accumulator;
    logic [5:0]  fill;
    logic [6:0]  chunk;
    logic [47:0] shifted;
    logic [5:0]  fill_sum;
    logic        chunk_full;
    logic [31:0] chunk_string;
    logic [31:0] partial_string;
    logic [5:0]  field_place;

    // The accumulator holds its fill bits at the top, zeros below, and a field
    // is placed under them.
    assign fill_sum = fill + {1'b0, field_count};
    assign field_place = 6'd48 - fill_sum;
    assign shifted = accumulator | ({32'd0, field_bits} << field_place);
    assign chunk_full = field_valid & (fill_sum >= 6'd32);
    assign chunk_string = shifted[47:16];
    assign partial_string = accumulator[47:16];

    // ========================================================================
    // Forward bytes and stream writes
    // ========================================================================

    logic [8:0]  forward_count;
    logic [31:0] forward_word;
    logic        forward_take;
    logic        forward_last;
    logic        forward_write;
    logic        forward_pending;
    logic [6:0]  forward_index;
    logic [31:0] forward_data;
    logic        backward_write;
    logic [31:0] head;
    logic        coder_seen;
    logic        side_seen;

    // A backward chunk is written when it fills. A forward word that fills in
    // the same cycle is held in forward_word and written one cycle later. The
    // port is free then because chunks fill at most every other cycle.
    assign forward_take = fwd_valid & (phase == STREAM);
    assign forward_last = forward_take & (forward_count[1:0] == 2'd3);
    assign backward_write = chunk_full & (phase == STREAM) & (chunk != {4'd0, head_chunk});
    assign forward_write = (forward_last & ~backward_write) | forward_pending;
    assign forward_index = forward_count[8:2] - {6'd0, forward_pending};
    assign forward_data = {forward_word[31:24] | (forward_last ? fwd_byte : 8'd0), forward_word[23:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_count <= '0;
            forward_pending <= 1'b0;
        end else if (start) begin
            forward_count <= '0;
            forward_pending <= 1'b0;
        end else begin
            if (forward_take) begin
                forward_count <= forward_count + 9'd1;
            end
            forward_pending <= forward_last & backward_write;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            forward_word <= '0;
        end else if (forward_last) begin
            forward_word <= backward_write ? {fwd_byte, forward_word[23:0]} : 32'd0;
        end else if (forward_take) begin
            forward_word <= (forward_pending ? 32'd0 : forward_word) | ({24'd0, fwd_byte} << {forward_count[1:0], 3'b000});
        end else if (forward_pending) begin
            forward_word <= '0;
        end
    end

    // ========================================================================
    // Tail: forward partial word, residual bits, backward partial word
    // ========================================================================

    logic [6:0]  tail_first;
    logic [6:0]  tail_last;
    logic [7:0]  tail_words;
    logic [12:0] backward_total;
    logic [12:0] gap;
    logic [8:0]  residual_limit;
    logic [8:0]  residual_count;
    logic [7:0]  tail_issue;
    logic [7:0]  tail_index;
    logic [2:0]  tail_valid;
    logic [2:0]  tail_is_count;
    logic [31:0] residual_previous;
    logic [31:0] residual_string;
    logic [13:0] residual_bound;
    logic [31:0] residual_mask;
    logic [6:0]  tail_word;
    logic [31:0] tail_data;
    logic        tail_process;
    logic        tail_reads;

    assign tail_first = forward_count[8:2];
    assign tail_last = top - chunk;
    assign tail_words = {1'b0, tail_last} - {1'b0, tail_first} + 8'd1;
    assign backward_total = {1'b0, chunk, 5'd0} + {7'd0, fill} - {8'd0, pad};
    assign gap = {1'b0, nbytes, 3'b000} - {1'b0, forward_count, 3'b000} - backward_total;
    assign residual_limit = ({4'd0, qspec_rdata[8:0]} > gap) ? gap[8:0] : qspec_rdata[8:0];
    assign tail_reads = (phase == TAIL) & ~tail_words[7] & (tail_issue <= tail_words);
    assign tail_process = tail_valid[2] & ~tail_is_count[2];
    assign tail_word = tail_first + tail_index[6:0];
    assign residual_bound = {5'd0, residual_count} + {9'd0, forward_count[1:0], 3'b000}
                          - {1'b0, tail_index[7:0], 5'd0};

    always_comb begin
        unique case (forward_count[1:0])
            2'd0: residual_string = qspec_rdata;
            2'd1: residual_string = {qspec_rdata[23:0], residual_previous[31:24]};
            2'd2: residual_string = {qspec_rdata[15:0], residual_previous[31:16]};
            default: residual_string = {qspec_rdata[7:0], residual_previous[31:8]};
        endcase
        if (residual_bound[13] | (residual_bound == '0)) begin
            residual_mask = '0;
        end else if (residual_bound >= 14'd32) begin
            residual_mask = '1;
        end else begin
            residual_mask = (32'd1 << residual_bound[4:0]) - 32'd1;
        end
        tail_data = frame_word(residual_string & residual_mask);
        if (tail_word == tail_first) begin
            tail_data = tail_data | forward_word;
        end
        if (tail_word == tail_last) begin
            tail_data = tail_data | frame_word(partial_string);
        end
        if (tail_word == head_word) begin
            tail_data = tail_data | head;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_issue <= '0;
            tail_index <= '0;
            tail_valid <= '0;
            tail_is_count <= '0;
        end else if (phase != TAIL) begin
            tail_issue <= '0;
            tail_index <= '0;
            tail_valid <= '0;
            tail_is_count <= '0;
        end else begin
            if (tail_reads) begin
                tail_issue <= tail_issue + 8'd1;
            end
            tail_valid <= {tail_valid[1:0], tail_reads};
            tail_is_count <= {tail_is_count[1:0], tail_issue == '0};
            if (tail_process) begin
                tail_index <= tail_index + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase != TAIL) begin
            residual_previous <= '0;
        end else if (tail_process) begin
            residual_previous <= qspec_rdata;
        end
        if (tail_valid[2] & tail_is_count[2]) begin
            residual_count <= residual_limit;
        end
    end

    always_comb begin
        qspec_en = tail_reads;
        qspec_addr = '0;
        if (tail_reads) begin
            if (tail_issue == '0) begin
                qspec_addr = 8'd255;
            end else if (tail_issue > 8'd16) begin
                qspec_addr = 8'd255;
            end else begin
                qspec_addr = 8'd239 + tail_issue;
            end
        end
    end

    // ========================================================================
    // Side information
    // ========================================================================

    logic [3:0]  piece;
    logic [4:0]  piece_count;
    logic [15:0] piece_bits;

    always_comb begin
        piece_count = '0;
        piece_bits = '0;
        unique case (piece)
            4'd0: begin
                piece_count = 5'd8;
                piece_bits = {8'd0, lastnz};
            end
            4'd1: begin
                piece_count = 5'd1;
                piece_bits = {15'd0, lsb_mode};
            end
            4'd2: begin
                piece_count = 5'd8;
                piece_bits = {8'd0, global_gain};
            end
            4'd3: begin
                piece_count = 5'd3;
                piece_bits = {13'd0, tns_active, 1'b1};
            end
            4'd4: begin
                piece_count = 5'd16;
                piece_bits = sns_vq;
            end
            4'd5: begin
                piece_count = 5'd10;
                piece_bits = {6'd0, ltpf_active, pitch_index};
            end
            4'd6: begin
                piece_count = 5'd3;
                piece_bits = {13'd0, noise_level};
            end
            4'd7: begin
                piece_count = tns_active[1] ? 5'd8 : 5'd0;
                piece_bits = tns_active[1] ? {8'd0, tns_coef[79:72]} : 16'd0;
            end
            4'd8: begin
                piece_count = tns_active[1] ? 5'd16 : 5'd0;
                piece_bits = tns_active[1] ? tns_coef[71:56] : 16'd0;
            end
            4'd9: begin
                piece_count = tns_active[1] ? 5'd16 : 5'd0;
                piece_bits = tns_active[1] ? tns_coef[55:40] : 16'd0;
            end
            4'd10: begin
                piece_count = tns_active[0] ? 5'd8 : 5'd0;
                piece_bits = tns_active[0] ? {8'd0, tns_coef[39:32]} : 16'd0;
            end
            4'd11: begin
                piece_count = tns_active[0] ? 5'd16 : 5'd0;
                piece_bits = tns_active[0] ? tns_coef[31:16] : 16'd0;
            end
            4'd12: begin
                piece_count = tns_active[0] ? 5'd16 : 5'd0;
                piece_bits = tns_active[0] ? tns_coef[15:0] : 16'd0;
            end
            default: begin
                piece_count = '0;
                piece_bits = '0;
            end
        endcase
    end


    always_comb begin
        if (phase == SIDE) begin
            field_valid = 1'b1;
            field_count = piece_count;
            field_bits = piece_bits;
        end else begin
            field_valid = bwd_valid & (phase == STREAM);
            field_count = bwd_count;
            field_bits = bwd_bits;
        end
    end

    // The coder's bits start behind the side information, so the word that
    // holds backward bit S is kept in head and merged when the side
    // information is written.
    always_ff @(posedge clk) begin
        if (start) begin
            accumulator <= '0;
            fill <= {1'b0, coder_origin[4:0]};
            chunk <= {4'd0, coder_origin[7:5]};
        end else if ((phase == WAIT_SIDE) & side_seen) begin
            accumulator <= '0;
            fill <= {1'b0, pad};
            chunk <= '0;
        end else if (field_valid) begin
            accumulator <= chunk_full ? {shifted[15:0], 32'd0} : shifted;
            fill <= chunk_full ? (fill_sum - 6'd32) : fill_sum;
            if (chunk_full) begin
                chunk <= chunk + 7'd1;
            end
        end
        if (start) begin
            head <= '0;
        end else if (chunk_full & (phase == STREAM) & (chunk == {4'd0, head_chunk})) begin
            head <= frame_word(chunk_string);
        end else if (tail_process & (tail_word == head_word)) begin
            head <= tail_data;
        end
    end

    // ========================================================================
    // Frame-buffer writes
    // ========================================================================

    logic [6:0] fb_word;

    always_comb begin
        fb_en = 1'b0;
        fb_word = '0;
        fb_wdata = '0;
        if (chunk_full & ((phase == SIDE) | backward_write)) begin
            fb_en = 1'b1;
            fb_word = top - chunk;
            fb_wdata = frame_word(chunk_string);
        end else if (forward_write) begin
            fb_en = 1'b1;
            fb_word = forward_index;
            fb_wdata = forward_data;
        end else if (tail_process & (tail_word != head_word)) begin
            fb_en = 1'b1;
            fb_word = tail_word;
            fb_wdata = tail_data;
        end else if (phase == HEAD) begin
            fb_en = 1'b1;
            fb_word = head_word;
            fb_wdata = frame_word(partial_string) | head;
        end
    end

    assign fb_addr = fb_en ? (base + {1'b0, fb_word}) : 8'd0;

    // ========================================================================
    // Sequence
    // ========================================================================

    // The clock gate is held open while the reset is asserted. A reset that
    // is low from power-up has no falling edge, so it clears the unit only
    // at clock edges.
    logic running;

    assign busy = running | ~rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            running <= 1'b0;
            done <= 1'b0;
            coder_seen <= 1'b0;
            side_seen <= 1'b0;
            piece <= '0;
        end else begin
            done <= 1'b0;
            if (coder_done) begin
                coder_seen <= 1'b1;
            end
            if (side_start) begin
                side_seen <= 1'b1;
            end
            unique case (phase)
                IDLE: begin
                    running <= start;
                    coder_seen <= 1'b0;
                    side_seen <= 1'b0;
                    if (start) begin
                        phase <= STREAM;
                    end
                end
                STREAM: begin
                    if (coder_seen | coder_done) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (~forward_pending) begin
                        phase <= TAIL;
                    end
                end
                TAIL: begin
                    if (tail_words[7] | ((tail_index == tail_words) & (tail_valid == '0))) begin
                        phase <= WAIT_SIDE;
                    end
                end
                WAIT_SIDE: begin
                    if (side_seen) begin
                        phase <= SIDE;
                        piece <= '0;
                    end
                end
                SIDE: begin
                    piece <= piece + 4'd1;
                    if (piece == 4'd12) begin
                        phase <= HEAD;
                    end
                end
                HEAD: begin
                    phase <= IDLE;
                    done <= 1'b1;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

endmodule
