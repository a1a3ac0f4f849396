// ============================================================================
// scalar_unit.sv : sequential divider, log2 and inverse square root
// ============================================================================

module scalar_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sc_start,
    input  logic [1:0]  sc_op,
    input  logic [47:0] sc_x,
    input  logic [47:0] sc_y,
    output logic        busy,
    output logic        sc_done,
    output logic [31:0] sc_result
);

    localparam logic [1:0] OP_DIV = 2'd0;
    localparam logic [1:0] OP_LOG2 = 2'd1;
    localparam logic [1:0] OP_ISQRT = 2'd2;
    localparam logic [1:0] OP_NONE = 2'd3;

    // final step of each operation, one cycle ahead of sc_done
    localparam logic [5:0] DIV_LAST = 6'd18;
    localparam logic [5:0] LOG2_LAST = 6'd10;
    localparam logic [5:0] ISQRT_LAST = 6'd56;

    logic [1:0]  op;
    logic [5:0]  step;
    logic        finish;

    logic [47:0] operand;
    logic [47:0] divisor;
    logic [47:0] remainder;
    logic [29:0] quotient;
    logic [5:0]  exponent;
    logic        negative;
    logic        limit;

    logic [47:0] magnitude;
    logic [49:0] div_trial;
    logic [5:0]  msb;
    logic [15:0] normal;
    logic [31:0] square;
    logic [16:0] square_top;
    logic [28:0] root_trial;
    logic [25:0] inv_trial;
    logic [15:0] div_result;

    // ========================================================================
    // Control
    // ========================================================================

    always_comb begin
        case (op)
            OP_DIV:   finish = (step == DIV_LAST);
            OP_LOG2:  finish = (step == LOG2_LAST);
            OP_ISQRT: finish = (step == ISQRT_LAST);
            default:  finish = 1'b0;
        endcase
    end

    // The clock gate is held open while the reset is asserted. A reset that
    // is low from power-up has no falling edge, so it clears the unit only
    // at clock edges.
    logic running;

    assign busy = running | ~rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op <= OP_DIV;
            step <= '0;
            running <= 1'b0;
            sc_done <= 1'b0;
        end else if (sc_start) begin
            op <= sc_op;
            step <= 6'd1;
            running <= 1'b1;
            sc_done <= (sc_op == OP_NONE);
        end else if (running) begin
            step <= step + 6'd1;
            running <= ~sc_done;
            sc_done <= finish;
        end
    end

    // ========================================================================
    // Step arithmetic
    // ========================================================================

    assign magnitude = operand[47] ? (48'd0 - operand) : operand;
    assign div_trial = {1'b0, remainder, 1'b0} - {2'b00, divisor};

    always_comb begin
        msb = '0;
        for (int position = 0; position < 48; position++) begin
            if (operand[position]) begin
                msb = position[5:0];
            end
        end
    end

    // log2 mantissa in [2^15, 2^16), one right shift for either side of 15
    assign normal = 16'({operand, 15'd0} >> exponent);

    assign square = remainder[15:0] * remainder[15:0];
    assign square_top = square[31:15];

    assign root_trial = {1'b0, remainder[25:0], operand[47:46]} - {3'b000, divisor[23:0], 2'b01};
    assign inv_trial = {remainder[23:0], 1'b0} - {2'b00, divisor[23:0]};

    assign div_result = negative ? (16'd0 - {1'b0, quotient[14:0]}) : {1'b0, quotient[14:0]};

    always_ff @(posedge clk) begin
        if (sc_start) begin
            operand <= sc_x;
            divisor <= (sc_op == OP_DIV) ? sc_y : 48'd0;
            remainder <= '0;
            quotient <= '0;
        end else begin
            case (op)
                OP_DIV: begin
                    if (step == 6'd1) begin
                        remainder <= magnitude;
                        negative <= operand[47];
                    end else if (step == 6'd2) begin
                        limit <= (remainder >= divisor);
                    end else if (~div_trial[49]) begin
                        remainder <= div_trial[47:0];
                        quotient <= {quotient[28:0], 1'b1};
                    end else begin
                        remainder <= {remainder[46:0], 1'b0};
                        quotient <= {quotient[28:0], 1'b0};
                    end
                end

                OP_LOG2: begin
                    if (step == 6'd1) begin
                        exponent <= msb;
                        limit <= (operand == 48'd0);
                    end else if (step == 6'd2) begin
                        remainder <= {32'd0, normal};
                    end else if (square_top[16]) begin
                        remainder <= {32'd0, square_top[16:1]};
                        quotient <= {quotient[28:0], 1'b1};
                    end else begin
                        remainder <= {32'd0, square_top[15:0]};
                        quotient <= {quotient[28:0], 1'b0};
                    end
                end

                OP_ISQRT: begin
                    if (step <= 6'd24) begin
                        operand <= {operand[45:0], 2'b00};
                        if (~root_trial[28]) begin
                            remainder <= {20'd0, root_trial[27:0]};
                            divisor <= {divisor[46:0], 1'b1};
                        end else begin
                            remainder <= {20'd0, remainder[25:0], operand[47:46]};
                            divisor <= {divisor[46:0], 1'b0};
                        end
                    end else if (step == 6'd25) begin
                        limit <= (divisor[23:0] <= 24'd128);
                        remainder <= 48'd128;
                    end else if (~inv_trial[25]) begin
                        remainder <= {23'd0, inv_trial[24:0]};
                        quotient <= {quotient[28:0], 1'b1};
                    end else begin
                        remainder <= {23'd0, remainder[23:0], 1'b0};
                        quotient <= {quotient[28:0], 1'b0};
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // ========================================================================
    // Result
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sc_result <= '0;
        end else if (sc_start) begin
            sc_result <= '0;
        end else if (running & finish) begin
            case (op)
                OP_DIV: begin
                    if (limit) begin
                        sc_result <= negative ? 32'hFFFF_8000 : 32'h0000_7FFF;
                    end else begin
                        sc_result <= {{16{div_result[15]}}, div_result};
                    end
                end

                OP_LOG2: begin
                    if (limit) begin
                        sc_result <= '0;
                    end else begin
                        sc_result <= {18'd0, exponent, quotient[6:0], square_top[16]};
                    end
                end

                default: begin
                    if (limit) begin
                        sc_result <= 32'h7FFF_FFFF;
                    end else begin
                        sc_result <= {1'b0, quotient[29:0], ~inv_trial[25]};
                    end
                end
            endcase
        end
    end

endmodule
