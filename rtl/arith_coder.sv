// ============================================================================
// arith_coder.sv : context-adaptive range coder of the spectrum
// ============================================================================

module arith_coder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    output logic        busy,
    output logic        done,
    input  logic [8:0]  nbytes,
    input  logic [1:0]  tns_active,
    input  logic [7:0]  lastnz,
    input  logic        lsb_mode,
    output logic        ctx_en,
    output logic [8:0]  ctx_addr,
    input  logic [63:0] ctx_rdata,
    output logic        freq_en,
    output logic [8:0]  freq_addr,
    input  logic [63:0] freq_rdata,
    output logic        bits_en,
    output logic [8:0]  bits_addr,
    input  logic [63:0] bits_rdata,
    output logic        qspec_en,
    output logic [7:0]  qspec_addr,
    input  logic [31:0] qspec_rdata,
    output logic        fwd_valid,
    output logic [7:0]  fwd_byte,
    output logic        bwd_valid,
    output logic [4:0]  bwd_count,
    output logic [15:0] bwd_bits
);

    localparam int SYMBOL_DEPTH = 7;
    localparam int TUPLE_DEPTH = 3;

    typedef enum logic [2:0] {
        IDLE,
        RUN,
        TERMINATE,
        FINAL,
        FINISHED
    } phase_t;

    phase_t phase;

    // the bit estimates are for the rate loop only
    assign bits_en = 1'b0;
    assign bits_addr = '0;

    // ========================================================================
    // Tuple fetch
    // ========================================================================

    logic [7:0]  fetch_tuple;
    logic [2:0]  fetch_reserved;
    logic        fetch_issue;
    logic [2:0]  read_valid;
    logic [15:0] fetch_a;
    logic [15:0] fetch_b;
    logic [31:0] tuple_fifo [TUPLE_DEPTH];
    logic [31:0] tuple_head;
    logic [1:0]  tuple_read;
    logic [1:0]  tuple_write;
    logic [2:0]  tuple_count;
    logic        tuple_push;
    logic        tuple_pop;

    // A tuple holds its place from the read until its last symbol, and a
    // place freed in a cycle can be taken in the same cycle.
    assign fetch_issue = (phase == RUN) & (fetch_tuple < lastnz) & (fetch_reserved < 3'(TUPLE_DEPTH) + {2'd0, tuple_pop});
    assign tuple_push = read_valid[2];
    assign fetch_a = qspec_rdata[15] ? (~qspec_rdata[15:0] + 16'd1) : qspec_rdata[15:0];
    assign fetch_b = qspec_rdata[31] ? (~qspec_rdata[31:16] + 16'd1) : qspec_rdata[31:16];

    assign qspec_en = fetch_issue;
    assign qspec_addr = fetch_issue ? fetch_tuple : 8'd0;

    always_ff @(posedge clk) begin
        if (tuple_push) begin
            tuple_fifo[tuple_write] <= {qspec_rdata[31], qspec_rdata[15], fetch_b[14:0], fetch_a[14:0]};
        end
    end

    // ========================================================================
    // Symbols and states
    // ========================================================================

    logic        tuple_valid;
    logic [14:0] tuple_a;
    logic [14:0] tuple_b;
    logic        tuple_sign_a;
    logic        tuple_sign_b;
    logic [3:0]  tuple_levels;
    logic [3:0]  tuple_level;
    logic [7:0]  tuple_index;
    logic [3:0]  context_m1;
    logic [3:0]  context_m2;
    logic        symbol_last;
    logic [5:0]  weighted;
    logic [6:0]  state;
    logic [4:0]  symbol;
    logic [1:0]  backward_count;
    logic [1:0]  backward_value;
    logic [1:0]  shifted_a;
    logic [1:0]  shifted_b;
    logic        nonzero_a;
    logic        nonzero_b;
    logic [15:0] tuple_sum;
    logic [3:0]  tuple_class;
    logic [3:0]  symbol_reserved;
    logic        symbol_fire;
    logic        update_fire;
    logic        symbol_pop;

    assign symbol_last = tuple_level == tuple_levels;
    assign weighted = {1'b0, context_m1, 1'b0} + {2'b00, context_m2};
    assign shifted_a = 2'(tuple_a >> tuple_levels);
    assign shifted_b = 2'(tuple_b >> tuple_levels);
    assign nonzero_a = tuple_a != '0;
    assign nonzero_b = tuple_b != '0;
    assign tuple_sum = {1'b0, tuple_a} + {1'b0, tuple_b};
    assign tuple_class = (tuple_sum > 16'd15) ? 4'd15 : tuple_sum[3:0];
    // A symbol holds a place in the symbol queue from its context read until
    // its interval update, so the queue never overflows. A place that is freed
    // in a cycle can be taken in the same cycle.
    assign symbol_fire = tuple_valid & (symbol_reserved < 4'(SYMBOL_DEPTH) + {3'd0, update_fire});
    assign tuple_valid = tuple_count != '0;
    assign tuple_pop = symbol_fire & symbol_last;
    assign {tuple_sign_b, tuple_sign_a, tuple_b, tuple_a} = tuple_head;

    // Neither queue has a power-of-two depth, so each head is picked by a
    // loop that gives place 0 for the unused pointer values.
    always_comb begin
        tuple_head = tuple_fifo[0];
        for (int place = 1; place < TUPLE_DEPTH; place++) begin
            if (tuple_read == 2'(place)) begin
                tuple_head = tuple_fifo[place];
            end
        end
    end

    always_comb begin
        tuple_levels = '0;
        for (int bit_index = 2; bit_index < 15; bit_index++) begin
            if (tuple_a[bit_index] | tuple_b[bit_index]) begin
                tuple_levels = 4'(bit_index - 1);
            end
        end
    end

    always_comb begin
        if (tuple_level == '0) begin
            state = {1'b0, tuple_index[7:6], (weighted > 6'd15) ? 4'd15 : weighted[3:0]};
        end else if (tuple_level > 4'd3) begin
            state = 7'd67;
        end else begin
            state = 7'd63 + {3'd0, tuple_level};
        end
        if (symbol_last) begin
            symbol = {1'b0, shifted_b[1:0], shifted_a[1:0]};
            backward_count = {1'b0, nonzero_a} + {1'b0, nonzero_b};
            backward_value = nonzero_a ? {tuple_sign_a & nonzero_b, nonzero_b ? tuple_sign_b : tuple_sign_a}
                                       : {1'b0, tuple_sign_b};
        end else begin
            symbol = 5'd16;
            backward_count = 2'd2;
            backward_value = {1'(tuple_a >> tuple_level), 1'(tuple_b >> tuple_level)};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_tuple <= '0;
            fetch_reserved <= '0;
            tuple_read <= '0;
            tuple_write <= '0;
            tuple_count <= '0;
            tuple_index <= '0;
            tuple_level <= '0;
            context_m1 <= '0;
            context_m2 <= '0;
            read_valid <= '0;
        end else if (start) begin
            fetch_tuple <= '0;
            fetch_reserved <= '0;
            tuple_read <= '0;
            tuple_write <= '0;
            tuple_count <= '0;
            tuple_index <= '0;
            tuple_level <= '0;
            context_m1 <= '0;
            context_m2 <= '0;
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[1:0], fetch_issue};
            if (fetch_issue) begin
                fetch_tuple <= fetch_tuple + 8'd1;
            end
            fetch_reserved <= fetch_reserved + {2'd0, fetch_issue} - {2'd0, tuple_pop};
            if (tuple_push) begin
                tuple_write <= (tuple_write == 2'(TUPLE_DEPTH - 1)) ? 2'd0 : tuple_write + 2'd1;
            end
            if (tuple_pop) begin
                tuple_read <= (tuple_read == 2'(TUPLE_DEPTH - 1)) ? 2'd0 : tuple_read + 2'd1;
            end
            tuple_count <= tuple_count + {2'd0, tuple_push} - {2'd0, tuple_pop};
            if (symbol_fire & symbol_last) begin
                tuple_index <= tuple_index + 8'd1;
                context_m2 <= context_m1;
                context_m1 <= tuple_class;
            end
            if (tuple_pop) begin
                tuple_level <= '0;
            end else if (symbol_fire) begin
                tuple_level <= tuple_level + 4'd1;
            end
        end
    end

    // backward bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bwd_valid <= 1'b0;
            bwd_count <= '0;
            bwd_bits <= '0;
        end else begin
            bwd_valid <= symbol_fire & (backward_count != '0);
            bwd_count <= symbol_fire ? {3'd0, backward_count} : 5'd0;
            bwd_bits <= symbol_fire ? {14'd0, backward_value} : 16'd0;
        end
    end

    // ========================================================================
    // Context and frequency reads
    // ========================================================================

    logic [2:0]  lookup_valid;
    logic [1:0]  lookup_lane [3];
    logic [4:0]  lookup_symbol [3];
    logic [2:0]  entry_valid;
    logic [2:0]  entry_odd;
    logic [15:0] freq_base;
    logic [31:0] entry_half;

    assign ctx_en = symbol_fire;
    assign ctx_addr = symbol_fire ? {4'd0, state[6:2]} : 9'd0;
    assign freq_base = ctx_rdata[16 * lookup_lane[2] +: 16];
    assign freq_en = lookup_valid[2];
    assign freq_addr = lookup_valid[2] ? (freq_base[8:0] + {5'd0, lookup_symbol[2][4:1]}) : 9'd0;
    assign entry_half = entry_odd[2] ? freq_rdata[63:32] : freq_rdata[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= '0;
            entry_valid <= '0;
        end else begin
            lookup_valid <= {lookup_valid[1:0], symbol_fire};
            entry_valid <= {entry_valid[1:0], lookup_valid[2]};
        end
    end

    always_ff @(posedge clk) begin
        lookup_lane[0] <= state[1:0];
        lookup_symbol[0] <= symbol;
        entry_odd[0] <= lookup_symbol[2][0];
        for (int stage = 1; stage < 3; stage++) begin
            lookup_lane[stage] <= lookup_lane[stage - 1];
            lookup_symbol[stage] <= lookup_symbol[stage - 1];
            entry_odd[stage] <= entry_odd[stage - 1];
        end
    end

    // ========================================================================
    // Symbol queue and interval update
    // ========================================================================

    logic [19:0] symbol_fifo [SYMBOL_DEPTH];
    logic [19:0] symbol_head;
    logic [2:0]  symbol_read;
    logic [2:0]  symbol_write;
    logic [3:0]  symbol_count;
    logic        head_valid;
    logic [9:0]  head_cum;
    logic [9:0]  head_freq;
    logic [24:0] low;
    logic [23:0] range;
    logic [13:0] step;
    logic [24:0] low_sum;
    logic [23:0] cum_product;
    logic [23:0] range_product;
    logic [2:0]  queue_count;
    logic [1:0]  push_count;
    logic [8:0]  push_first;
    logic [8:0]  push_second;
    logic [1:0]  staged_count;
    logic [8:0]  staged_first;
    logic [8:0]  staged_second;
    logic [2:0]  queue_used;

    assign head_valid = symbol_count != '0;
    assign symbol_pop = update_fire;
    assign {head_freq, head_cum} = symbol_head;

    always_comb begin
        symbol_head = symbol_fifo[0];
        for (int place = 1; place < SYMBOL_DEPTH; place++) begin
            if (symbol_read == 3'(place)) begin
                symbol_head = symbol_fifo[place];
            end
        end
    end

    assign queue_used = queue_count + {1'b0, staged_count};
    assign update_fire = head_valid & (queue_used < 3'd3);
    assign step = range[23:10];
    assign cum_product = step * head_cum;
    assign low_sum = low + {1'b0, cum_product};
    assign range_product = step * head_freq;

    always_ff @(posedge clk) begin
        if (entry_valid[2]) begin
            symbol_fifo[symbol_write] <= {entry_half[25:16], entry_half[9:0]};
        end
    end

    logic        terminate_fire;
    logic        flush_two;
    logic [24:0] flush_round;
    logic [24:0] flush_low;

    assign terminate_fire = (phase == TERMINATE) & (queue_used < 3'd3);
    assign flush_two = range < 24'h020000;
    assign flush_round = flush_two ? 25'h0000FF : 25'h00FFFF;
    assign flush_low = (low + flush_round) & ~flush_round;

    always_comb begin
        push_count = '0;
        push_first = '0;
        push_second = '0;
        if (update_fire & (range_product < 24'h000100)) begin
            push_count = 2'd2;
            push_first = low_sum[24:16];
            push_second = {1'b0, low_sum[15:8]};
        end else if (update_fire & (range_product < 24'h010000)) begin
            push_count = 2'd1;
            push_first = low_sum[24:16];
        end else if (terminate_fire) begin
            push_count = flush_two ? 2'd2 : 2'd1;
            push_first = flush_low[24:16];
            push_second = {1'b0, flush_low[15:8]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_read <= '0;
            symbol_write <= '0;
            symbol_count <= '0;
            symbol_reserved <= '0;
            low <= '0;
            range <= 24'hFFFFFF;
        end else if (start) begin
            symbol_read <= '0;
            symbol_write <= '0;
            symbol_count <= '0;
            symbol_reserved <= '0;
            low <= '0;
            range <= 24'hFFFFFF;
        end else begin
            if (entry_valid[2]) begin
                symbol_write <= (symbol_write == 3'(SYMBOL_DEPTH - 1)) ? 3'd0 : symbol_write + 3'd1;
            end
            if (symbol_pop) begin
                symbol_read <= (symbol_read == 3'(SYMBOL_DEPTH - 1)) ? 3'd0 : symbol_read + 3'd1;
            end
            symbol_count <= symbol_count + {3'd0, entry_valid[2]} - {3'd0, symbol_pop};
            symbol_reserved <= symbol_reserved + {3'd0, symbol_fire} - {3'd0, symbol_pop};
            if (update_fire) begin
                if (range_product < 24'h000100) begin
                    low <= {1'b0, low_sum[7:0], 16'd0};
                    range <= {range_product[7:0], 16'd0};
                end else if (range_product < 24'h010000) begin
                    low <= {1'b0, low_sum[15:0], 8'd0};
                    range <= {range_product[15:0], 8'd0};
                end else begin
                    low <= low_sum;
                    range <= range_product;
                end
            end
        end
    end

    // ========================================================================
    // Byte queue and carry resolution
    // ========================================================================

    logic [8:0]  byte_queue [4];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic        queue_pop;
    logic [8:0]  raw;
    logic        cache_valid;
    logic [7:0]  cache;
    logic [8:0]  run_count;
    logic        run_emit;
    logic [8:0]  pending;
    logic [8:0]  run_left;
    logic [7:0]  run_value;
    logic        final_sent;

    // One counter counts the held 0xFF bytes and then the carried run.
    assign pending = run_emit ? 9'd0 : run_count;
    assign run_left = run_emit ? run_count : 9'd0;
    assign queue_pop = (queue_count != '0) & (run_left == '0);
    assign raw = byte_queue[queue_read];

    // The shifted-out bytes are staged for one cycle, which keeps the queue
    // writes out of the interval update's path.
    always_ff @(posedge clk) begin
        staged_first <= push_first;
        staged_second <= push_second;
        if (staged_count != '0) begin
            byte_queue[queue_write] <= staged_first;
        end
        if (staged_count == 2'd2) begin
            byte_queue[queue_write + 2'd1] <= staged_second;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_count <= '0;
            queue_read <= '0;
            queue_write <= '0;
            queue_count <= '0;
            cache_valid <= 1'b0;
            cache <= '0;
            run_count <= '0;
            run_emit <= 1'b0;
            run_value <= '0;
            final_sent <= 1'b0;
            fwd_valid <= 1'b0;
            fwd_byte <= '0;
        end else if (start) begin
            staged_count <= '0;
            queue_read <= '0;
            queue_write <= '0;
            queue_count <= '0;
            cache_valid <= 1'b0;
            run_count <= '0;
            run_emit <= 1'b0;
            final_sent <= 1'b0;
            fwd_valid <= 1'b0;
        end else begin
            staged_count <= push_count;
            queue_write <= queue_write + staged_count;
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {1'b0, staged_count} - {2'd0, queue_pop};
            fwd_valid <= 1'b0;
            if (run_left != '0) begin
                fwd_valid <= 1'b1;
                fwd_byte <= run_value;
                run_count <= run_count - 9'd1;
            end else if (queue_pop) begin
                if ((raw[7:0] != 8'hFF) | raw[8]) begin
                    fwd_valid <= cache_valid;
                    fwd_byte <= cache + {7'd0, raw[8]};
                    run_count <= pending;
                    run_emit <= 1'b1;
                    run_value <= raw[8] ? 8'h00 : 8'hFF;
                    cache <= raw[7:0];
                    cache_valid <= 1'b1;
                end else begin
                    run_count <= pending + 9'd1;
                    run_emit <= 1'b0;
                end
            end else if ((phase == FINAL) & ~final_sent & (staged_count == '0)) begin
                fwd_valid <= cache_valid;
                fwd_byte <= cache;
                run_count <= pending;
                run_emit <= 1'b1;
                run_value <= 8'hFF;
                cache_valid <= 1'b0;
                final_sent <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    logic symbols_done;

    assign symbols_done = (fetch_tuple == lastnz) & (fetch_reserved == '0) & ~tuple_valid
                        & (symbol_reserved == '0) & ~head_valid;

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
        end else begin
            done <= 1'b0;
            unique case (phase)
                IDLE: begin
                    running <= start;
                    if (start) begin
                        phase <= RUN;
                    end
                end
                RUN: begin
                    if (symbols_done & ~read_valid[2]) begin
                        phase <= TERMINATE;
                    end
                end
                TERMINATE: begin
                    if (terminate_fire) begin
                        phase <= FINAL;
                    end
                end
                FINAL: begin
                    if (final_sent & (run_left == '0)) begin
                        phase <= FINISHED;
                        done <= 1'b1;
                    end
                end
                FINISHED: begin
                    phase <= IDLE;
                    running <= 1'b0;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

endmodule
