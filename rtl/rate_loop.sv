// ============================================================================
// rate_loop.sv : global gain, quantization and bit count
// ============================================================================

module rate_loop (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         channel,
    output logic         busy,
    output logic         done,
    input  logic [8:0]   nbytes,
    input  logic [1:0]   tns_active,
    output logic [3:0]   bank_en,
    output logic [3:0]   bank_we,
    output logic [31:0]  bank_addr,
    output logic [191:0] bank_wdata,
    output logic [7:0]   bank_wmask,
    input  logic [191:0] bank_rdata,
    output logic         bits_en,
    output logic [8:0]   bits_addr,
    input  logic [63:0]  bits_rdata,
    output logic         qspec_en,
    output logic         qspec_we,
    output logic [7:0]   qspec_addr,
    output logic [31:0]  qspec_wdata,
    input  logic [31:0]  qspec_rdata,
    output logic         coder_start,
    output logic [7:0]   global_gain,
    output logic [7:0]   lastnz,
    output logic         lsb_mode,
    output logic [2:0]   noise_level
);

    typedef enum logic [3:0] {
        IDLE,
        LEVELS,
        BISECT,
        GAIN,
        QUANT,
        FLUSH,
        COUNT,
        DECIDE,
        NOISE,
        LAUNCH
    } phase_t;

    phase_t phase;
    logic [9:0] step;
    logic [11:0] budget;
    logic requantized;

    // the spectrum banks are only read
    assign bank_we = '0;
    assign bank_wdata = '0;
    assign bank_wmask = '0;

    // ========================================================================
    // Block levels
    // ========================================================================

    logic [9:0]  level_index;
    logic        level_take;
    logic [1:0]  level_word;
    logic [23:0] value_even;
    logic [23:0] value;
    logic [23:0] value_odd;
    logic        peak_valid;
    logic        peak_first;
    logic        peak_last;
    logic [23:0] abs_even;
    logic [23:0] abs_odd;
    logic [23:0] magnitude;
    logic [8:0]  peak;
    logic        peak_done;
    logic [5:0]  block;
    logic [4:0]  magnitude_msb;
    logic [3:0]  magnitude_fraction;
    logic [8:0]  magnitude_level;
    logic        level_write;
    logic [8:0]  level_low;

    assign level_index = step - 10'd3;
    assign level_take = (phase == LEVELS) & (step >= 10'd3) & (step < 10'd243);
    assign level_word = level_index[1:0];
    assign value_even = (phase == QUANT) ? value : bank_rdata[48 * level_word +: 24];
    assign value_odd = bank_rdata[48 * level_word + 24 +: 24];
    assign abs_even = value_even[23] ? (~value_even + 24'd1) : value_even;
    assign abs_odd = value_odd[23] ? (~value_odd + 24'd1) : value_odd;

    // The larger magnitude of a pair, or the quantizer input in QUANT
    always_ff @(posedge clk) begin
        if ((phase != QUANT) & (abs_odd > abs_even)) begin
            magnitude <= abs_odd;
        end else begin
            magnitude <= abs_even;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            peak_first <= 1'b0;
            peak_last <= 1'b0;
            peak_done <= 1'b0;
            peak <= '0;
        end else begin
            peak_valid <= level_take;
            peak_first <= level_word == 2'd0;
            peak_last <= level_word == 2'd3;
            peak_done <= peak_valid & peak_last;
            // The level grows with the magnitude, so the block peak is kept
            // as a level.
            if (peak_valid) begin
                if (peak_first | (magnitude_level > peak)) begin
                    peak <= magnitude_level;
                end
            end
        end
    end

    // leading one and the four bits below it
    always_comb begin
        magnitude_msb = '0;
        magnitude_fraction = '0;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            if (magnitude[bit_index]) begin
                magnitude_msb = bit_index[4:0];
                for (int below = 0; below < 4; below++) begin
                    if (bit_index > below) begin
                        magnitude_fraction[3 - below] = magnitude[bit_index - below - 1];
                    end else begin
                        magnitude_fraction[3 - below] = 1'b0;
                    end
                end
            end
        end
    end

    assign magnitude_level = (magnitude == '0) ? 9'd0 : {magnitude_msb + 5'd1, magnitude_fraction};
    assign level_write = peak_done & block[0];

    always_ff @(posedge clk) begin
        if (peak_done & ~block[0]) begin
            level_low <= peak;
        end
    end

    logic level_store;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block <= '0;
            level_store <= 1'b0;
        end else begin
            level_store <= peak_done & block[0];
            if (start) begin
                block <= '0;
            end else if (peak_done) begin
                block <= block + 6'd1;
            end
        end
    end

    // ========================================================================
    // Gain bisection over the stored levels
    // ========================================================================

    logic [2:0]  bisect_bit;
    logic [7:0]  gain;
    logic [8:0]  candidate2;
    logic [2:0]  read_valid;
    logic [10:0] excess_even;
    logic [10:0] excess_odd;
    logic [9:0]  clip_even;
    logic [9:0]  clip_odd;
    logic [15:0] estimate;

    assign candidate2 = {gain + ((8'd1 << bisect_bit) - 8'd1), 1'b0};
    assign excess_even = {2'b00, qspec_rdata[8:0]} - {2'b00, candidate2};
    assign excess_odd = {2'b00, qspec_rdata[24:16]} - {2'b00, candidate2};

    assign clip_even = excess_even[10] ? 10'd0 : excess_even[9:0];
    assign clip_odd = excess_odd[10] ? 10'd0 : excess_odd[9:0];

    // ========================================================================
    // Quantizer
    // ========================================================================

    logic [15:0] mantissa;
    logic [4:0]  exponent;
    logic [8:0]  value_index;
    logic        value_take;
    logic        q1_valid;
    logic        q1_negative;
    logic [39:0] q1_product;
    logic        q2_valid;
    logic        q2_negative;
    logic [28:0] q2_product;
    logic [28:0] q2_shifted;
    logic        q3_valid;
    logic        q3_negative;
    logic        q3_high;
    logic [18:0] q3_low;
    logic [19:0] q3_scaled;
    logic        q4_valid;
    logic        q4_negative;
    logic [8:0]  q4_index;
    logic [14:0] q4_magnitude;
    logic        q4_residual;
    logic [3:0]  q4_fraction;
    logic [15:0] q4_value;
    logic [15:0] q_even;

    assign value_index = level_index[8:0];
    assign value_take = (phase == QUANT) & (step >= 10'd3) & (step < 10'd483);
    assign value = bank_rdata[48 * value_index[2:1] + 24 * value_index[0] +: 24];
    // The rounding offset 3 << (12 + exponent) has no bits below the shift,
    // so it is added after the shift as 6.
    assign q1_product = magnitude * mantissa;
    assign exponent = gain[7:3];
    assign q2_shifted = q2_product >> exponent;
    assign q3_scaled = {1'b0, q3_low} + 20'd6;
    assign q4_value = q4_negative ? (~{1'b0, q4_magnitude} + 16'd1) : {1'b0, q4_magnitude};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q1_valid <= 1'b0;
            q2_valid <= 1'b0;
            q3_valid <= 1'b0;
            q4_valid <= 1'b0;
        end else begin
            q1_valid <= value_take;
            q2_valid <= q1_valid;
            q3_valid <= q2_valid;
            q4_valid <= q3_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q4_index <= '0;
        end else if (phase == GAIN) begin
            q4_index <= '0;
        end else if (q4_valid) begin
            q4_index <= q4_index + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        q1_negative <= value[23];
        q2_negative <= q1_negative;
        q2_product <= q1_product[39:11];
        q3_negative <= q2_negative;
        q3_high <= q2_shifted[28:19] != '0;
        q3_low <= q2_shifted[18:0];
        q4_negative <= q3_negative;
        q4_magnitude <= (q3_high | q3_scaled[19]) ? 15'd32767 : q3_scaled[18:4];
        q4_residual <= q3_scaled[3];
        q4_fraction <= q3_scaled[3:0];
        if (q4_valid & ~q4_index[0]) begin
            q_even <= q4_value;
        end
    end

    // residual bits and noise sums
    logic [8:0]  residual_count;
    logic [31:0] residual_word;
    logic        residual_pending;
    logic        residual_last;
    logic        residual_direct;
    logic [3:0]  residual_slot;
    logic [31:0] residual_data;
    logic [12:0] noise_sum;
    logic [8:0]  noise_count;
    logic [12:0] run_sum;
    logic [8:0]  run_count;
    logic        q4_nonzero;
    logic        q_write;
    logic        residual_write;
    logic        noise_take;

    // Quantized values are written in pairs on the odd index. A residual
    // word that fills on an odd index is held in residual_word for one cycle
    // and written on the even index that follows.
    assign q4_nonzero = q4_magnitude != '0;
    assign q_write = q4_valid & q4_index[0];
    assign residual_last = q4_valid & q4_nonzero & (residual_count[4:0] == 5'd31);
    assign residual_direct = residual_last & ~q4_index[0];
    assign residual_write = residual_direct | residual_pending;
    assign residual_slot = residual_count[8:5] - {3'd0, residual_pending};
    assign residual_data = {residual_word[31] | (residual_last & q4_residual), residual_word[30:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_count <= '0;
            residual_pending <= 1'b0;
            noise_sum <= '0;
            noise_count <= '0;
            run_sum <= '0;
            run_count <= '0;
        end else if (phase == GAIN) begin
            residual_count <= '0;
            residual_pending <= 1'b0;
            noise_sum <= '0;
            noise_count <= '0;
            run_sum <= '0;
            run_count <= '0;
        end else begin
            residual_pending <= residual_last & q4_index[0];
            if (q4_valid & q4_nonzero) begin
                residual_count <= residual_count + 9'd1;
                noise_sum <= noise_sum + run_sum;
                noise_count <= noise_count + run_count;
                run_sum <= '0;
                run_count <= '0;
            end else if (q4_valid) begin
                run_sum <= run_sum + {9'd0, q4_fraction};
                run_count <= run_count + 9'd1;
            end
            if (noise_take) begin
                noise_sum <= noise_sum - {3'd0, noise_count, 1'b0};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase == GAIN) begin
            residual_word <= '0;
        end else if (residual_last) begin
            residual_word <= q4_index[0] ? {q4_residual, residual_word[30:0]} : 32'd0;
        end else if (q4_valid & q4_nonzero) begin
            residual_word <= (residual_pending ? 32'd0 : residual_word) | ({31'd0, q4_residual} << residual_count[4:0]);
        end else if (residual_pending) begin
            residual_word <= '0;
        end
    end

    // ========================================================================
    // Tuple fetch and symbol generation for the bit count
    // ========================================================================

    logic [7:0]  fetch_tuple;
    logic [2:0]  fetch_reserved;
    logic        fetch_issue;
    logic        tuple_pop;
    logic [15:0] fetch_a;
    logic [15:0] fetch_b;
    logic [14:0] fetch_or;
    logic [3:0]  fetch_levels;
    logic [1:0]  fetch_top_a;
    logic [1:0]  fetch_top_b;
    logic [1:0]  fetch_nonzero;
    logic [4:0]  fetch_low_sum;
    logic [3:0]  fetch_class;
    logic [13:0] fifo_data [3];
    logic [13:0] fifo_head;
    logic [1:0]  fifo_read;
    logic [1:0]  fifo_write;
    logic [2:0]  fifo_count;
    logic        fifo_push;

    // A tuple holds its place from the read until its last symbol, and a
    // place freed in a cycle can be taken in the same cycle.
    assign fetch_issue = (phase == COUNT) & (fetch_tuple < 8'd240) & (fetch_reserved < 3'd3 + {2'd0, tuple_pop});
    assign fifo_push = (phase == COUNT) & read_valid[2];
    assign fetch_a = qspec_rdata[15] ? (~qspec_rdata[15:0] + 16'd1) : qspec_rdata[15:0];
    assign fetch_b = qspec_rdata[31] ? (~qspec_rdata[31:16] + 16'd1) : qspec_rdata[31:16];
    assign fetch_or = fetch_a[14:0] | fetch_b[14:0];

    always_comb begin
        fetch_levels = '0;
        for (int bit_index = 2; bit_index < 15; bit_index++) begin
            if (fetch_or[bit_index]) begin
                fetch_levels = 4'(bit_index - 1);
            end
        end
    end

    // Only the symbol fields of a tuple are queued, the magnitudes are not.
    assign fetch_top_a = 2'(fetch_a >> fetch_levels);
    assign fetch_top_b = 2'(fetch_b >> fetch_levels);
    assign fetch_nonzero = {1'b0, fetch_a[14:0] != '0} + {1'b0, fetch_b[14:0] != '0};
    assign fetch_low_sum = {1'b0, fetch_a[3:0]} + {1'b0, fetch_b[3:0]};
    assign fetch_class = ((fetch_or[14:4] != '0) | fetch_low_sum[4]) ? 4'd15 : fetch_low_sum[3:0];

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo_data[fifo_write] <= {fetch_levels, fetch_top_b, fetch_top_a, fetch_nonzero, fetch_class};
        end
    end

    // current tuple
    logic        tuple_valid;
    logic [1:0]  tuple_top_a;
    logic [1:0]  tuple_top_b;
    logic [3:0]  tuple_levels;
    logic [3:0]  tuple_level;
    logic [7:0]  tuple_index;
    logic [3:0]  context_m1;
    logic [3:0]  context_m2;
    logic        symbol_last;
    logic [5:0]  weighted;
    logic [6:0]  state;
    logic [4:0]  symbol;
    logic [1:0]  tuple_nonzero;
    logic [3:0]  tuple_class;
    logic [10:0] entry;

    assign symbol_last = tuple_level == tuple_levels;
    assign weighted = {1'b0, context_m1, 1'b0} + {2'b00, context_m2};
    assign tuple_valid = fifo_count != '0;
    assign tuple_pop = tuple_valid & symbol_last;
    assign {tuple_levels, tuple_top_b, tuple_top_a, tuple_nonzero, tuple_class} = fifo_head;

    // The queue has three places, so the head is picked by a loop that gives
    // place 0 for the unused read pointer value.
    always_comb begin
        fifo_head = fifo_data[0];
        for (int place = 1; place < 3; place++) begin
            if (fifo_read == 2'(place)) begin
                fifo_head = fifo_data[place];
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
            symbol = {1'b0, tuple_top_b, tuple_top_a};
        end else begin
            symbol = 5'd16;
        end
    end

    assign entry = {state, 4'd0} + {4'd0, state} + {6'd0, symbol};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_tuple <= '0;
            fetch_reserved <= '0;
            fifo_read <= '0;
            fifo_write <= '0;
            fifo_count <= '0;
            tuple_index <= '0;
            tuple_level <= '0;
            context_m1 <= '0;
            context_m2 <= '0;
        end else if (phase != COUNT) begin
            fetch_tuple <= '0;
            fetch_reserved <= '0;
            fifo_read <= '0;
            fifo_write <= '0;
            fifo_count <= '0;
            tuple_index <= '0;
            tuple_level <= '0;
            context_m1 <= '0;
            context_m2 <= '0;
        end else begin
            if (fetch_issue) begin
                fetch_tuple <= fetch_tuple + 8'd1;
            end
            fetch_reserved <= fetch_reserved + {2'd0, fetch_issue} - {2'd0, tuple_pop};
            if (fifo_push) begin
                fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
            end
            if (tuple_pop) begin
                fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, tuple_pop};
            if (tuple_valid & symbol_last) begin
                tuple_index <= tuple_index + 8'd1;
                context_m2 <= context_m1;
                context_m1 <= tuple_class;
            end
            if (tuple_pop) begin
                tuple_level <= '0;
            end else if (tuple_valid) begin
                tuple_level <= tuple_level + 4'd1;
            end
        end
    end

    // ========================================================================
    // Bit count
    // ========================================================================

    logic [2:0]  cost_valid;
    logic [1:0]  cost_lane [3];
    logic [2:0]  cost_last;
    logic [1:0]  cost_nonzero [3];
    logic [2:0]  cost_escape;
    logic [7:0]  cost_tuple;
    logic [15:0] cost;
    logic [20:0] cost_sum;
    logic [8:0]  nonzero_sum;
    logic        escape_seen;
    logic [1:0]  cost_backward;
    logic        prefix_valid;
    logic [20:0] prefix_bits;
    logic        over_budget;
    logic [8:0]  residual_total;
    logic        count_busy;

    assign cost = bits_rdata[16 * cost_lane[2] +: 16];
    assign cost_backward = cost_last[2] ? cost_nonzero[2] : 2'd2;
    // backward bits are added in sixteenths, so one sum gives the rounded total
    assign prefix_bits = {4'd0, cost_sum[20:4]} + {20'd0, cost_sum[3:0] != '0};
    assign count_busy = (fetch_tuple != 8'd240) | (fetch_reserved != '0) | tuple_valid | (cost_valid != '0) | prefix_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_valid <= '0;
        end else begin
            cost_valid <= {cost_valid[1:0], (phase == COUNT) & tuple_valid};
        end
    end

    always_ff @(posedge clk) begin
        cost_lane[0] <= entry[1:0];
        cost_last[0] <= symbol_last;
        cost_nonzero[0] <= tuple_nonzero;
        cost_escape[0] <= tuple_levels != '0;
        for (int stage = 1; stage < 3; stage++) begin
            cost_lane[stage] <= cost_lane[stage - 1];
            cost_last[stage] <= cost_last[stage - 1];
            cost_nonzero[stage] <= cost_nonzero[stage - 1];
            cost_escape[stage] <= cost_escape[stage - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_sum <= '0;
            nonzero_sum <= '0;
            escape_seen <= 1'b0;
            prefix_valid <= 1'b0;
            cost_tuple <= '0;
            over_budget <= 1'b0;
            lastnz <= '0;
            residual_total <= '0;
            lsb_mode <= 1'b0;
        end else if (phase == GAIN) begin
            cost_sum <= '0;
            nonzero_sum <= '0;
            escape_seen <= 1'b0;
            prefix_valid <= 1'b0;
            cost_tuple <= '0;
            over_budget <= 1'b0;
            lastnz <= '0;
            residual_total <= '0;
            lsb_mode <= 1'b0;
        end else begin
            prefix_valid <= 1'b0;
            if (cost_valid[2]) begin
                cost_sum <= cost_sum + {5'd0, cost} + {15'd0, cost_backward, 4'd0};
                if (cost_last[2]) begin
                    nonzero_sum <= nonzero_sum + {7'd0, cost_nonzero[2]};
                    escape_seen <= escape_seen | cost_escape[2];
                    prefix_valid <= cost_nonzero[2] != '0;
                    cost_tuple <= cost_tuple + 8'd1;
                end
            end
            if (prefix_valid) begin
                over_budget <= prefix_bits > {9'd0, budget};
                if (prefix_bits <= {9'd0, budget}) begin
                    lastnz <= cost_tuple;
                    residual_total <= nonzero_sum;
                    lsb_mode <= escape_seen;
                end
            end
        end
    end

    // ========================================================================
    // Noise level
    // ========================================================================

    logic [2:0]  noise_step;

    // The level is found by seven trial subtractions of twice the count from
    // the noise sum.
    assign noise_take = (phase == NOISE) & (noise_count != '0) & ({3'd0, noise_count, 1'b0} <= noise_sum);

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [6:0] side_bits;

    assign side_bits = (tns_active == 2'b11) ? 7'd80 : (tns_active == 2'b00) ? 7'd0 : 7'd40;

    // The clock gate is held open while the reset is asserted. A reset that
    // is low from power-up has no falling edge, so it clears the unit only
    // at clock edges.
    logic running;

    assign busy = running | ~rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            step <= '0;
            running <= 1'b0;
            done <= 1'b0;
            coder_start <= 1'b0;
            budget <= '0;
            requantized <= 1'b0;
            bisect_bit <= '0;
            gain <= '0;
            estimate <= '0;
            read_valid <= '0;
            noise_level <= '0;
            noise_step <= '0;
            mantissa <= '0;
        end else begin
            done <= 1'b0;
            coder_start <= 1'b0;
            step <= step + 10'd1;
            read_valid <= {read_valid[1:0], qspec_en & ~qspec_we};
            unique case (phase)
                IDLE: begin
                    step <= '0;
                    running <= start;
                    if (start) begin
                        phase <= LEVELS;
                        budget <= {nbytes, 3'b000} - 12'd57 - {5'd0, side_bits};
                        requantized <= 1'b0;
                        gain <= '0;
                        bisect_bit <= 3'd7;
                        estimate <= '0;
                    end
                end
                LEVELS: begin
                    if (level_store & (block == 6'd60)) begin
                        phase <= BISECT;
                        step <= '0;
                    end
                end
                BISECT: begin
                    if (read_valid[2]) begin
                        estimate <= estimate + {6'd0, clip_even} + {6'd0, clip_odd};
                    end
                    if (step == 10'd35) begin
                        step <= '0;
                        estimate <= '0;
                        if (({3'd0, estimate} << 3) - {3'd0, estimate} > {4'd0, budget, 3'd0}) begin
                            gain <= gain + (8'd1 << bisect_bit);
                        end
                        bisect_bit <= bisect_bit - 3'd1;
                        if (bisect_bit == 3'd0) begin
                            phase <= GAIN;
                        end
                    end
                end
                GAIN: begin
                    if (step == 10'd3) begin
                        mantissa <= bits_rdata[16 * gain[1:0] +: 16];
                        phase <= QUANT;
                        step <= '0;
                    end
                end
                QUANT: begin
                    if (step == 10'd490) begin
                        phase <= FLUSH;
                        step <= '0;
                    end
                end
                FLUSH: begin
                    if (step == 10'd1) begin
                        phase <= COUNT;
                        step <= '0;
                    end
                end
                COUNT: begin
                    if (~count_busy & (step > 10'd4)) begin
                        phase <= DECIDE;
                        step <= '0;
                    end
                end
                DECIDE: begin
                    if (over_budget & ~requantized & (gain != 8'd255)) begin
                        gain <= gain + 8'd1;
                        requantized <= 1'b1;
                        phase <= GAIN;
                    end else begin
                        phase <= NOISE;
                        noise_level <= '0;
                        noise_step <= 3'd7;
                    end
                    step <= '0;
                end
                NOISE: begin
                    if (noise_take) begin
                        noise_level <= noise_level + 3'd1;
                    end
                    noise_step <= noise_step - 3'd1;
                    if (noise_step == 3'd1) begin
                        phase <= LAUNCH;
                        coder_start <= 1'b1;
                    end
                end
                LAUNCH: begin
                    phase <= IDLE;
                    done <= 1'b1;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    assign global_gain = gain;

    // ========================================================================
    // Memory requests
    // ========================================================================

    logic level_issue;
    logic block_issue;

    assign level_issue = (phase == LEVELS) & (step < 10'd240) & (step[1:0] == 2'd0);
    assign block_issue = (phase == QUANT) & (step < 10'd480) & (step[2:0] == 3'd0);

    always_comb begin
        bank_en = '0;
        bank_addr = '0;
        if (level_issue) begin
            bank_en = 4'hF;
            bank_addr = {4{2'b00, step[7:2]}};
        end else if (block_issue) begin
            bank_en = 4'hF;
            bank_addr = {4{2'b00, step[8:3]}};
        end
    end

    always_comb begin
        bits_en = 1'b0;
        bits_addr = '0;
        if ((phase == GAIN) & (step == 10'd0)) begin
            bits_en = 1'b1;
            bits_addr = 9'd384 + {3'd0, gain[7:2]};
        end else if ((phase == COUNT) & tuple_valid) begin
            bits_en = 1'b1;
            bits_addr = entry[10:2];
        end
    end

    always_comb begin
        qspec_en = 1'b0;
        qspec_we = 1'b0;
        qspec_addr = '0;
        qspec_wdata = '0;
        if (level_write) begin
            qspec_en = 1'b1;
            qspec_we = 1'b1;
            qspec_addr = {3'd0, block[5:1]};
            qspec_wdata = {7'd0, peak, 7'd0, level_low};
        end else if ((phase == BISECT) & (step < 10'd30)) begin
            qspec_en = 1'b1;
            qspec_addr = step[7:0];
        end else if (q_write) begin
            qspec_en = 1'b1;
            qspec_we = 1'b1;
            qspec_addr = q4_index[8:1];
            qspec_wdata = {q4_value, q_even};
        end else if (residual_write) begin
            qspec_en = 1'b1;
            qspec_we = 1'b1;
            qspec_addr = 8'd240 + {4'd0, residual_slot};
            qspec_wdata = residual_data;
        end else if ((phase == FLUSH) & (step == 10'd1) & (residual_count[4:0] != '0)) begin
            qspec_en = 1'b1;
            qspec_we = 1'b1;
            qspec_addr = 8'd240 + {4'd0, residual_count[8:5]};
            qspec_wdata = residual_word;
        end else if (fetch_issue) begin
            qspec_en = 1'b1;
            qspec_addr = fetch_tuple;
        end else if ((phase == NOISE) & (noise_step == 3'd7)) begin
            qspec_en = 1'b1;
            qspec_we = 1'b1;
            qspec_addr = 8'd255;
            qspec_wdata = {23'd0, residual_total};
        end
    end

endmodule
