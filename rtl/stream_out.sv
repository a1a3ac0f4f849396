// ============================================================================
// stream_out.sv : output stream, packets read from the frame buffers
// ============================================================================

module stream_out #(
    parameter int DESC_BITS = 42
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 desc_valid,
    input  logic [DESC_BITS-1:0] desc,
    output logic                 desc_pop,

    output logic [1:0]           fb_en,
    output logic [15:0]          fb_addr,
    input  logic [63:0]          fb_rdata,

    output logic [31:0]          m_axis_tdata,
    output logic [3:0]           m_axis_tkeep,
    output logic                 m_axis_tuser,
    output logic                 m_axis_tlast,
    output logic                 m_axis_tvalid,
    input  logic                 m_axis_tready
);

    // ========================================================================
    // Packet descriptor
    // ========================================================================

    logic        busy;
    logic        start;
    logic        status;
    logic        buffer;
    logic [7:0]  base;
    logic [6:0]  words;
    logic [8:0]  bytes;
    logic [15:0] info;
    logic [4:0]  sequence_status;
    logic [4:0]  sequence_frame0;
    logic [4:0]  sequence_frame1;
    logic [4:0]  sequence_number;

    assign start = ~busy & desc_valid;

    always_ff @(posedge clk) begin
        if (start) begin
            status <= desc[DESC_BITS-1];
            buffer <= desc[DESC_BITS-2];
            base <= desc[DESC_BITS-3 -: 8];
            words <= desc[31:25];
            bytes <= desc[24:16];
            info <= desc[15:0];
        end
    end

    always_comb begin
        if (status) begin
            sequence_number = sequence_status;
        end else if (buffer) begin
            sequence_number = sequence_frame1;
        end else begin
            sequence_number = sequence_frame0;
        end
    end

    // ========================================================================
    // Frame-buffer reads
    // ========================================================================

    logic [6:0]  read_index;
    logic        read_issue;
    logic        read_buffer;
    logic [7:0]  read_address;
    logic [2:0]  read_stage;
    logic [31:0] read_word;
    logic [31:0] skid [4];
    logic [1:0]  skid_write;
    logic [1:0]  skid_read;
    logic [2:0]  skid_count;
    logic        skid_pop;
    logic        skid_empty;
    logic        word_ready;
    logic [31:0] word_data;
    logic [2:0]  in_flight;

    // A read may issue only when the skid buffer can hold every word still
    // in the three-cycle read pipeline, so no word is ever lost to a stall.
    assign in_flight = {2'd0, read_stage[0]} + {2'd0, read_stage[1]} + {2'd0, read_stage[2]};
    // The first word is read straight from the descriptor in the cycle in
    // which it is taken, so the header can leave three cycles after the start.
    assign read_issue = start
                      | (busy & (read_index != words) & ((skid_count + in_flight - {2'd0, skid_pop}) <= 3'd3));
    assign read_buffer = start ? desc[DESC_BITS-2] : buffer;
    assign read_address = start ? desc[DESC_BITS-3 -: 8] : base + {1'b0, read_index};

    assign fb_en = {read_issue & read_buffer, read_issue & ~read_buffer};
    assign fb_addr = {2{read_address}};
    assign read_word = buffer ? fb_rdata[63:32] : fb_rdata[31:0];

    always_ff @(posedge clk) begin
        if (read_stage[2]) begin
            skid[skid_write] <= read_word;
        end
    end

    // ========================================================================
    // Output registers
    // ========================================================================

    logic        output_free;
    logic        header_pending;
    logic [6:0]  sent_words;
    logic        last_word;
    logic [3:0]  last_keep;
    logic [3:0]  word_keep;
    logic [31:0] keep_mask;
    logic        packet_end;

    assign output_free = ~m_axis_tvalid | m_axis_tready;
    assign last_word = (sent_words + 7'd1) == words;
    assign packet_end = m_axis_tvalid & m_axis_tready & m_axis_tlast;

    always_comb begin
        case (bytes[1:0])
            2'd1:    last_keep = 4'b0001;
            2'd2:    last_keep = 4'b0011;
            2'd3:    last_keep = 4'b0111;
            default: last_keep = 4'b1111;
        endcase
    end

    assign word_keep = last_word ? last_keep : 4'b1111;
    assign keep_mask = {{8{word_keep[3]}}, {8{word_keep[2]}}, {8{word_keep[1]}}, {8{word_keep[0]}}};

    // A word that leaves the read pipeline while the skid buffer is empty
    // passes on to the output registers in the same cycle.
    assign skid_empty = skid_count == 3'd0;
    assign word_ready = ~skid_empty | read_stage[2];
    assign word_data = skid_empty ? read_word : skid[skid_read];
    assign skid_pop = busy & ~header_pending & output_free & word_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            header_pending <= 1'b0;
            read_index <= 7'd0;
            read_stage <= 3'd0;
            skid_write <= 2'd0;
            skid_read <= 2'd0;
            skid_count <= 3'd0;
            sent_words <= 7'd0;
            sequence_status <= 5'd0;
            sequence_frame0 <= 5'd0;
            sequence_frame1 <= 5'd0;
            m_axis_tdata <= 32'd0;
            m_axis_tkeep <= 4'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_tvalid <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                header_pending <= 1'b1;
                sent_words <= 7'd0;
            end else if (packet_end) begin
                busy <= 1'b0;
            end

            if (start) begin
                read_index <= 7'd1;
            end else if (read_issue) begin
                read_index <= read_index + 7'd1;
            end
            read_stage <= {read_stage[1:0], read_issue};

            skid_write <= skid_write + {1'b0, read_stage[2]};
            skid_read <= skid_read + {1'b0, skid_pop};
            skid_count <= skid_count + {2'd0, read_stage[2]} - {2'd0, skid_pop};

            if (output_free) begin
                m_axis_tvalid <= 1'b0;
            end
            // The header waits until the first data word is a cycle from the
            // output, so that a packet, once started, has no idle cycle of its own.
            if (busy & header_pending & output_free & (word_ready | read_stage[1])) begin
                header_pending <= 1'b0;
                m_axis_tdata <= {status, buffer & ~status, sequence_number, bytes, info};
                m_axis_tkeep <= 4'b1111;
                m_axis_tuser <= status;
                m_axis_tlast <= 1'b0;
                m_axis_tvalid <= 1'b1;
                if (status) begin
                    sequence_status <= sequence_status + 5'd1;
                end else if (buffer) begin
                    sequence_frame1 <= sequence_frame1 + 5'd1;
                end else begin
                    sequence_frame0 <= sequence_frame0 + 5'd1;
                end
            end
            if (skid_pop) begin
                sent_words <= sent_words + 7'd1;
                m_axis_tdata <= word_data & keep_mask;
                m_axis_tkeep <= word_keep;
                m_axis_tuser <= status;
                m_axis_tlast <= last_word;
                m_axis_tvalid <= 1'b1;
            end
        end
    end

    assign desc_pop = packet_end;

endmodule
