// ============================================================================
// axis_checks.sv : AXI4-Stream rules on the output port
// ============================================================================

module axis_checks (
    input logic        clk,
    input logic        rst_n,
    input logic [31:0] tdata,
    input logic [3:0]  tkeep,
    input logic        tuser,
    input logic        tlast,
    input logic        tvalid,
    input logic        tready
);

    // held beat
    property valid_held;
        @(posedge clk) disable iff (!rst_n)
        tvalid && !tready |=> tvalid;
    endproperty

    property beat_stable;
        @(posedge clk) disable iff (!rst_n)
        tvalid && !tready |=> $stable({tdata, tkeep, tuser, tlast});
    endproperty

    assert property (valid_held)
        else $error("m_axis_tvalid fell before the beat was taken");

    assert property (beat_stable)
        else $error("m_axis beat changed while it waited for m_axis_tready");

    // byte enables: every byte until the last beat, then a contiguous low part
    property keep_full;
        @(posedge clk) disable iff (!rst_n)
        tvalid && !tlast |-> tkeep == 4'b1111;
    endproperty

    property keep_contiguous;
        @(posedge clk) disable iff (!rst_n)
        tvalid && tlast |-> tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111};
    endproperty

    assert property (keep_full)
        else $error("m_axis_tkeep is not 1111 before the last beat");

    assert property (keep_contiguous)
        else $error("m_axis_tkeep of the last beat is not a contiguous low part");

    property zero_outside_keep;
        @(posedge clk) disable iff (!rst_n)
        tvalid |-> (tdata & ~{{8{tkeep[3]}}, {8{tkeep[2]}}, {8{tkeep[1]}}, {8{tkeep[0]}}}) == 32'd0;
    endproperty

    assert property (zero_outside_keep)
        else $error("m_axis byte outside m_axis_tkeep is not 0");

    // one idle cycle between packets
    property idle_between;
        @(posedge clk) disable iff (!rst_n)
        tvalid && tready && tlast |=> !tvalid;
    endproperty

    assert property (idle_between)
        else $error("m_axis packet follows the previous one without an idle cycle");

    // known controls
    property valid_known;
        @(posedge clk) disable iff (!rst_n)
        !$isunknown(tvalid);
    endproperty

    assert property (valid_known)
        else $error("m_axis_tvalid is unknown");

endmodule
