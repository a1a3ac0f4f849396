// ============================================================================
// lane_array.sv : multiply-accumulate lanes shared by the stages
// ============================================================================

module lane_array #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [LANES-1:0]    lane_valid,
    input  logic [2*LANES-1:0]  lane_pre,
    input  logic [2*LANES-1:0]  lane_acc,
    input  logic [LANES-1:0]    lane_last,
    input  logic [6*LANES-1:0]  lane_shift,
    input  logic [12*LANES-1:0] lane_tag,
    input  logic [24*LANES-1:0] lane_a,
    input  logic [24*LANES-1:0] lane_b,
    input  logic [16*LANES-1:0] lane_coef,
    output logic                busy,
    output logic [LANES-1:0]    res_valid,
    output logic [12*LANES-1:0] res_tag,
    output logic [24*LANES-1:0] res_data,
    output logic [48*LANES-1:0] res_acc
);

    logic [LANES-1:0] operand_valid;
    logic [LANES-1:0] product_valid;
    logic [LANES-1:0] sum_valid;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane++) begin : g_lane

            // ----------------------------------------------------------------
            // Stage 1: operand add or subtract, saturated to 24 bits
            // ----------------------------------------------------------------

            logic signed [23:0] a;
            logic signed [23:0] b;
            logic signed [24:0] operand_sum;
            logic signed [23:0] operand_next;

            assign a = lane_a[lane*24 +: 24];
            assign b = lane_b[lane*24 +: 24];

            always_comb begin
                case (lane_pre[lane*2 +: 2])
                    2'd0:    operand_sum = {a[23], a};
                    2'd1:    operand_sum = {a[23], a} + {b[23], b};
                    2'd2:    operand_sum = {a[23], a} - {b[23], b};
                    default: operand_sum = {b[23], b} - {a[23], a};
                endcase
                if (operand_sum[24] != operand_sum[23]) begin
                    operand_next = operand_sum[24] ? 24'sh800000 : 24'sh7fffff;
                end else begin
                    operand_next = operand_sum[23:0];
                end
            end

            logic signed [23:0] operand;
            logic signed [15:0] coef;
            logic [1:0]         operand_acc;
            logic               operand_last;
            logic [5:0]         operand_shift;
            logic [11:0]        operand_tag;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    operand_valid[lane] <= 1'b0;
                end else begin
                    operand_valid[lane] <= lane_valid[lane];
                end
            end

            always_ff @(posedge clk) begin
                if (lane_valid[lane]) begin
                    operand <= operand_next;
                    coef <= lane_coef[lane*16 +: 16];
                    operand_acc <= lane_acc[lane*2 +: 2];
                    operand_last <= lane_last[lane];
                    operand_shift <= lane_shift[lane*6 +: 6];
                    operand_tag <= lane_tag[lane*12 +: 12];
                end
            end

            // ----------------------------------------------------------------
            // Stage 2: 24 x 16 product
            // ----------------------------------------------------------------

            logic signed [39:0] product;
            logic [1:0]         product_acc;
            logic               product_last;
            logic [5:0]         product_shift;
            logic [11:0]        product_tag;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_valid[lane] <= 1'b0;
                end else begin
                    product_valid[lane] <= operand_valid[lane];
                end
            end

            always_ff @(posedge clk) begin
                if (operand_valid[lane]) begin
                    product <= operand * coef;
                    product_acc <= operand_acc;
                    product_last <= operand_last;
                    product_shift <= operand_shift;
                    product_tag <= operand_tag;
                end
            end

            // ----------------------------------------------------------------
            // Stage 3: 48-bit accumulate, wrapping
            // ----------------------------------------------------------------

            logic signed [47:0] product_wide;
            logic signed [47:0] sum_next;
            logic signed [47:0] sum;
            logic               sum_last;
            logic [5:0]         sum_shift;
            logic [11:0]        sum_tag;

            assign product_wide = {{8{product[39]}}, product};

            always_comb begin
                case (product_acc)
                    2'd0:    sum_next = product_wide;
                    2'd1:    sum_next = sum + product_wide;
                    2'd2:    sum_next = sum - product_wide;
                    default: sum_next = -product_wide;
                endcase
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_valid[lane] <= 1'b0;
                end else begin
                    sum_valid[lane] <= product_valid[lane];
                end
            end

            always_ff @(posedge clk) begin
                if (product_valid[lane]) begin
                    sum <= sum_next;
                    sum_last <= product_last;
                    sum_shift <= product_shift;
                    sum_tag <= product_tag;
                end
            end

            // ----------------------------------------------------------------
            // Stage 4: round, shift and saturate
            // ----------------------------------------------------------------

            // (acc + 2^(shift-1)) >> shift equals (acc >> shift) plus bit
            // shift - 1 of acc, so only a 24-bit increment follows the
            // shifter. The range is judged on the shifted value, where only
            // 2^23 - 1 and -2^23 - 1 change sides with the increment.
            logic signed [47:0] shifted;
            logic               round_bit;
            logic [23:0]        incremented;
            logic               high_zero;
            logic               high_one;
            logic               low_one;
            logic signed [23:0] data_next;

            assign shifted = sum >>> sum_shift;
            assign round_bit = (sum_shift != 6'd0) & sum[sum_shift - 6'd1];
            assign incremented = shifted[23:0] + {23'd0, round_bit};
            assign high_zero = ~(|shifted[47:24]);
            assign high_one = &shifted[47:24];
            assign low_one = &shifted[22:0];

            always_comb begin
                if (high_zero & ~shifted[23]) begin
                    if (round_bit & low_one) begin
                        data_next = 24'sh7fffff;
                    end else begin
                        data_next = incremented;
                    end
                end else if (high_one & shifted[23]) begin
                    data_next = incremented;
                end else if (high_one & ~shifted[23] & round_bit & low_one) begin
                    data_next = 24'sh800000;
                end else begin
                    data_next = shifted[47] ? 24'sh800000 : 24'sh7fffff;
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    res_valid[lane] <= 1'b0;
                end else begin
                    res_valid[lane] <= sum_valid[lane] & sum_last;
                end
            end

            always_ff @(posedge clk) begin
                if (sum_valid[lane] & sum_last) begin
                    res_data[lane*24 +: 24] <= data_next;
                    res_acc[lane*48 +: 48] <= sum;
                    res_tag[lane*12 +: 12] <= sum_tag;
                end
            end

        end
    endgenerate

    // The gated clock must keep running until the result valid has cleared.
    assign busy = (|operand_valid) | (|product_valid) | (|sum_valid) | (|res_valid);

endmodule
