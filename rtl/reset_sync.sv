// ============================================================================
// reset_sync.sv : reset synchronizer with two-step clear
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic mem_clear,
    output logic rst_n
);

    logic stage1;
    logic stage2;
    logic delay1;
    logic delay2;

    // Assertion is sampled too, so the clear never lands inside a macro's
    // hold window. The minimum reset length covers the four stages.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
        delay1 <= stage2;
        delay2 <= delay1;
    end

    // first step: macro enables, second step: all other state
    assign mem_clear = test_mode ? ~rst_n_in : ~stage2;
    assign rst_n = test_mode ? rst_n_in : delay2;

endmodule
