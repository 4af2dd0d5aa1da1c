// ------------------------------------------------------------------
// atr_pps_tb.sv      PPS time base at full scale
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module atr_pps_tb;

    localparam real    PERIOD_NS  = 8.333;
    localparam longint SECOND     = 120_000_000;
    localparam longint PULSE      = 12_000_000;
    localparam longint CEILING    = (longint'(1) << 27) - 1;
    localparam longint RELEASE    = 10;
    localparam longint FIRST_RISE = 2_000;
    localparam int     ERROR_STOP = 10;

    // The receiver's output is low for PULSE cycles from the start of
    // each second. Second 0 starts before the bench does, so that the
    // first rise comes soon after the release.
    localparam longint ORIGIN = FIRST_RISE - PULSE;

    // ------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------
    logic        clk      = 1'b0;
    logic        rst_n    = 1'b0;
    logic        pps;
    logic        pps_fall = 1'b0;
    logic [15:0] pps_seconds;
    logic [26:0] pps_cycles;
    logic [26:0] pps_last_len;

    atr_host_pps dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pps          (pps),
        .pps_fall     (pps_fall),
        .pps_seconds  (pps_seconds),
        .pps_cycles   (pps_cycles),
        .pps_last_len (pps_last_len)
    );

    initial begin
        #1;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------
    // edge_index counts the rising clk edges. Inputs change on falling
    // edges, so the level set after edge n is sampled at edge n + 1.
    longint edge_index = 0;

    function automatic longint fall_edge(int second);
        return ORIGIN + longint'(second) * SECOND;
    endfunction

    function automatic longint rise_edge(int second);
        return fall_edge(second) + PULSE;
    endfunction

    function automatic logic pps_level(longint index);
        return ((index - ORIGIN) % SECOND) >= PULSE;
    endfunction

    initial pps = pps_level(1);

    always @(posedge clk)
        edge_index++;

    always @(negedge clk)
        pps = pps_level(edge_index + 1);

    // ------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------
    int    errors = 0;
    int    passes = 0;
    string step   = "reset";

    function automatic string column(string name);
        string padded = name;
        while (padded.len() < 18)
            padded = {padded, " "};
        return padded;
    endfunction

    function automatic void finish_run();
        $display("pps bench: %0d cycles, %0d checks passed, %0d errors", edge_index, passes, errors);
        if (errors == 0)
            $display("PPS BENCH PASS");
        else
            $display("PPS BENCH FAIL %0d errors", errors);
        $finish;
    endfunction

    function automatic void fail(string name, string text);
        errors++;
        $error("FAIL  %s %s", column(name), text);
        if (errors >= ERROR_STOP)
            finish_run();
    endfunction

    function automatic void pass(string name, string text);
        passes++;
        $display("PASS  %s %s", column(name), text);
    endfunction

    // ------------------------------------------------------------------
    // Reference time base
    // ------------------------------------------------------------------
    // The rules of the specification, cycle by cycle: the level sampled
    // at edge k - 2 is s and the one at k - 3 is p, the counted edge is
    // (s ^ f) & ~(p ^ f) with f the PPS_FALL that edge k sees, and p
    // counts as high at the first active edge, so a level already high
    // at the release is not an edge.
    logic [3:0] samples      = '0;
    bit         first_active = 1'b1;
    int         model_seconds;
    longint     model_cycles;
    longint     model_length;
    bit         counted;
    logic       level_s;
    logic       level_p;

    always @(posedge clk) begin
        samples = {samples[2:0], pps};
        if (!rst_n) begin
            first_active  = 1'b1;
            model_seconds = 0;
            model_cycles  = 0;
            model_length  = 0;
        end else begin
            level_s      = samples[2];
            level_p      = first_active ? 1'b1 : samples[3];
            first_active = 1'b0;
            counted      = (level_s ^ pps_fall) & ~(level_p ^ pps_fall);
            if (counted) begin
                model_seconds = (model_seconds + 1) % 65536;
                model_length  = (model_cycles < CEILING) ? model_cycles + 1 : CEILING;
                model_cycles  = 0;
            end else if (model_cycles < CEILING) begin
                model_cycles++;
            end
        end
    end

    // Every cycle out of reset
    always @(negedge clk) begin
        if (rst_n) begin
            if (pps_seconds != 16'(model_seconds))
                fail(step, $sformatf("edge %0d: PPS_SECONDS %0d, expected %0d", edge_index, pps_seconds,
                                     model_seconds));
            if (pps_cycles != 27'(model_cycles))
                fail(step, $sformatf("edge %0d: cycle count %0d, expected %0d", edge_index, pps_cycles,
                                     model_cycles));
            if (pps_last_len != 27'(model_length))
                fail(step, $sformatf("edge %0d: PPS_LEN %0d, expected %0d", edge_index, pps_last_len,
                                     model_length));
        end
    end

    // ------------------------------------------------------------------
    // Case steps
    // ------------------------------------------------------------------
    // seconds and taken_edge follow the cases: the seconds expected and
    // the clk edge at which the last counted edge was taken.
    int     seconds    = 0;
    longint taken_edge = RELEASE;

    function automatic longint clamped(longint length);
        return (length < CEILING) ? length : CEILING;
    endfunction

    // Returns at the falling clk edge after edge index
    task automatic wait_edge(longint index);
        if (edge_index >= index)
            $fatal(1, "case steps out of order: edge %0d asked at edge %0d", index, edge_index);
        while (edge_index < index)
            @(negedge clk);
    endtask

    // A pps transition sampled first at edge sample must be taken at
    // edge sample + 2, no earlier, with the length given.
    task automatic expect_step(string name, longint sample, longint length);
        step = name;
        wait_edge(sample + 1);
        if (pps_seconds != 16'(seconds))
            fail(name, $sformatf("PPS_SECONDS %0d one cycle before the edge is taken, expected %0d",
                                 pps_seconds, seconds));
        wait_edge(sample + 2);
        seconds++;
        taken_edge = sample + 2;
        if (pps_seconds != 16'(seconds) || pps_cycles != 27'd0 || pps_last_len != 27'(clamped(length)))
            fail(name, $sformatf("PPS_SECONDS %0d, cycle count %0d, PPS_LEN %0d, expected %0d, 0, %0d",
                                 pps_seconds, pps_cycles, pps_last_len, seconds, clamped(length)));
        else
            pass(name, $sformatf("PPS_SECONDS %0d, PPS_LEN %0d", pps_seconds, pps_last_len));
    endtask

    // A transition that must not count. The cycle count goes on across
    // it from the last counted edge.
    task automatic expect_no_step(string name, longint sample);
        step = name;
        wait_edge(sample + 4);
        if (pps_seconds != 16'(seconds) || pps_cycles != 27'(clamped(edge_index - taken_edge)))
            fail(name, $sformatf("PPS_SECONDS %0d, cycle count %0d, expected %0d, %0d",
                                 pps_seconds, pps_cycles, seconds, clamped(edge_index - taken_edge)));
        else
            pass(name, $sformatf("transition at edge %0d not counted", sample));
    endtask

    // A write of PPS_FALL after edge index, with pps at level. No edge
    // may follow from the write alone.
    task automatic write_polarity(string name, longint index, bit value, logic level);
        step = name;
        wait_edge(index);
        if (pps_level(index - 4) !== level || pps_level(index + 4) !== level)
            $fatal(1, "%s: pps is not %0d around edge %0d", name, level, index);
        pps_fall = value;
        wait_edge(index + 4);
        if (pps_seconds != 16'(seconds) || pps_cycles != 27'(clamped(edge_index - taken_edge)))
            fail(name, $sformatf("PPS_SECONDS %0d, cycle count %0d after the write, expected %0d, %0d",
                                 pps_seconds, pps_cycles, seconds, clamped(edge_index - taken_edge)));
        else
            pass(name, $sformatf("PPS_FALL %0d written with pps %0s, no edge", value, level ? "high" : "low"));
    endtask

    // A write of PPS_FALL and back, 1,000 cycles apart, at one level
    task automatic write_and_back(string name, longint index, bit value, logic level);
        write_polarity(name, index, value, level);
        write_polarity(name, index + 1_000, !value, level);
    endtask

    // The ceiling, reached CEILING cycles after the last counted edge
    task automatic expect_ceiling(string name);
        step = name;
        wait_edge(taken_edge + CEILING - 1);
        if (pps_cycles != 27'(CEILING - 1))
            fail(name, $sformatf("cycle count %0d one cycle before the ceiling", pps_cycles));
        wait_edge(taken_edge + CEILING + 1_000);
        if (pps_cycles != 27'(CEILING))
            fail(name, $sformatf("cycle count %0d, expected the ceiling %0d", pps_cycles, CEILING));
        else
            pass(name, $sformatf("cycle count held at %0d", pps_cycles));
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------
    initial begin
        wait_edge(RELEASE);
        rst_n = 1'b1;

        // Rising edges with PPS_FALL 0, as in release 1.4, and writes
        // both ways with pps high and low that make no edge
        expect_step("first_rise", rise_edge(0), rise_edge(0) + 2 - RELEASE);
        write_and_back("rise_write_high", rise_edge(0) + SECOND / 4, 1'b1, 1'b1);
        expect_no_step("rise_fall", fall_edge(1));
        write_and_back("rise_write_low", fall_edge(1) + PULSE / 2, 1'b1, 1'b0);
        expect_step("rise_period", rise_edge(1), SECOND);

        // The host's sequence from 0 to 1: written 0.5 s after the
        // step, the interval runs from the rise to the next fall
        write_polarity("host_to_fall", rise_edge(1) + SECOND / 2, 1'b1, 1'b1);
        expect_step("host_to_fall", fall_edge(2), SECOND - PULSE);
        write_and_back("fall_write_low", rise_edge(2) - PULSE / 4, 1'b0, 1'b0);
        expect_no_step("fall_rise", rise_edge(2));
        write_and_back("fall_write_high", rise_edge(2) + SECOND / 4, 1'b0, 1'b1);
        expect_step("fall_period", fall_edge(3), SECOND);

        // The host's sequence from 1 to 0: written 0.5 s after the
        // step, after the rise, the interval runs to the next rise
        write_polarity("host_to_rise", fall_edge(3) + SECOND / 2, 1'b0, 1'b1);
        expect_no_step("host_to_rise", fall_edge(4));
        expect_step("host_to_rise", rise_edge(4), SECOND + PULSE);
        expect_step("rise_period_again", rise_edge(5), SECOND);

        // PPS_FALL written 1 inside the pulse: the interval from the
        // last rise to the next counted fall is 1.9 s, so the count
        // stops at the ceiling and PPS_LEN reads it
        expect_no_step("fall_before_write", fall_edge(6));
        write_polarity("write_in_pulse", fall_edge(6) + PULSE / 2, 1'b1, 1'b0);
        expect_no_step("write_in_pulse", rise_edge(6));
        expect_ceiling("write_in_pulse");
        expect_step("write_in_pulse", fall_edge(7), 2 * SECOND - PULSE);

        // Back to 0 inside the pulse that was just counted: the count
        // starts again from 0, and the rise ends the pulse's 0.1 s
        write_polarity("back_in_pulse", fall_edge(7) + PULSE / 2, 1'b0, 1'b0);
        expect_step("back_in_pulse", rise_edge(7), PULSE);

        wait_edge(edge_index + 100);
        finish_run();
    end

endmodule
