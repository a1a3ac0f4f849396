// ============================================================================
// tb_scalar_unit.sv : scalar unit against the model's vectors
// ============================================================================

module tb_scalar_unit;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sc_start = 1'b0;
    logic [1:0]  sc_op = '0;
    logic [47:0] sc_x = '0;
    logic [47:0] sc_y = '0;
    logic        busy;
    logic        sc_done;
    logic [31:0] sc_result;

    scalar_unit dut (
        .clk(clk),
        .rst_n(rst_n),
        .sc_start(sc_start),
        .sc_op(sc_op),
        .sc_x(sc_x),
        .sc_y(sc_y),
        .busy(busy),
        .sc_done(sc_done),
        .sc_result(sc_result)
    );

    always #5 clk = ~clk;

    int vectors;
    int errors = 0;
    int count = 0;
    int op;
    int latency;
    longint x;
    longint y;
    longint expected;
    int cycles;
    int gap;
    string path;

    task automatic fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("FAIL vector %0d: %s", count, message);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= file");
        end
        vectors = $fopen(path, "r");
        if (vectors == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        // inputs change 1 ns after the rising edge
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge clk);
        #1;

        // a start while busy abandons the running operation
        sc_start = 1'b1;
        sc_op = 2'd2;
        sc_x = 48'd12345;
        @(posedge clk);
        #1;
        sc_start = 1'b0;
        repeat (5) @(posedge clk);
        #1;

        while ($fscanf(vectors, "%h %h %h %h %h", op, latency, x, y, expected) == 5) begin
            sc_start = 1'b1;
            sc_op = op[1:0];
            sc_x = x[47:0];
            sc_y = y[47:0];
            @(posedge clk);
            #1;
            sc_start = 1'b0;
            sc_op = 'x;
            sc_x = 'x;
            sc_y = 'x;
            cycles = 1;
            while (!sc_done && cycles < 100) begin
                if (!busy) begin
                    fail("busy low before done");
                end
                @(posedge clk);
                #1;
                cycles++;
            end
            if (!busy) begin
                fail("busy low in the done cycle");
            end
            if (cycles != latency) begin
                fail($sformatf("latency %0d, expected %0d", cycles, latency));
            end
            if (sc_result != expected[31:0]) begin
                fail($sformatf("op %0d x %h y %h: %h, expected %h", op, x, y, sc_result, expected[31:0]));
            end
            gap = $urandom_range(0, 3);
            repeat (gap + 1) begin
                @(posedge clk);
                #1;
                if (busy || sc_done) begin
                    fail("busy or done after the done cycle");
                end
                if (sc_result != expected[31:0]) begin
                    fail("result not held");
                end
            end
            count++;
        end
        $fclose(vectors);

        $display("scalar_unit: %0d vectors, %0d errors", count, errors);
        if (errors != 0 || count == 0) begin
            $fatal(1, "scalar_unit FAILED");
        end
        $display("scalar_unit PASSED");
        $finish;
    end

endmodule
