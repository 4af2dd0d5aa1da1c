// ------------------------------------------------------------------
// atr_resbuf_tb.sv      Residual buffer positions around the thaw
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module atr_resbuf_tb;

    localparam real PERIOD_NS      = 8.333;
    localparam int  POSITIONS      = 2048;
    localparam int  WORDS          = 1024;
    localparam int  WINDOW_SAMPLES = 800;
    localparam int  SAMPLE_GAP     = 40;
    localparam int  RESET_CYCLES   = 8;
    localparam int  CLEAR_CYCLES   = 512;
    localparam int  CLEAR_MARGIN   = 16;
    localparam int  READ_START     = 8;
    localparam int  READ_LATENCY   = 3;
    localparam int  ANSWER_WAIT    = 64;
    localparam int  FAIL_LINES     = 4;
    localparam int  TIMEOUT_CYCLES = 3_000_000;

    localparam int  STAGED_COUNT = 6;
    localparam int  STAGED [STAGED_COUNT] = '{0, 1, 6, 7, 300, 301};
    localparam int  PHASE_COUNT  = 3;
    localparam string PHASE_NAME [PHASE_COUNT] = '{"before", "thaw", "after"};

    // ------------------------------------------------------------------
    // Residual buffer
    // ------------------------------------------------------------------
    logic        clk        = 1'b0;
    logic        rst_n      = 1'b0;
    logic        fe_valid   = 1'b0;
    logic [31:0] fe0_sample = '0;
    logic [31:0] fe1_sample = '0;
    logic        acq_freeze = 1'b0;
    logic        acq_hydro  = 1'b0;
    logic        res_req    = 1'b0;
    logic [9:0]  res_index  = '0;
    wire         rb_accept;
    wire         rb_idle;
    wire  [9:0]  rb_staged;
    wire         res_valid;
    wire  [63:0] res_data;
    wire  [63:0] rb_rdata;

    atr_resbuf dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .fe0_valid    (fe_valid),
        .fe0_sample   (fe0_sample),
        .fe1_valid    (fe_valid),
        .fe1_sample   (fe1_sample),
        .acq_freeze   (acq_freeze),
        .acq_hydro    (acq_hydro),
        .rb_accept    (rb_accept),
        .rb_idle      (rb_idle),
        .rb_staged    (rb_staged),
        .res_req      (res_req),
        .res_index    (res_index),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .rake_rd      (1'b0),
        .rake_word    (10'd0),
        .cancel_rd    (1'b0),
        .cancel_wr    (1'b0),
        .cancel_word  (10'd0),
        .cancel_wdata (64'd0),
        .rb_rdata     (rb_rdata)
    );

    initial begin
        #1;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Reports and watchdog
    // ------------------------------------------------------------------
    longint cycle      = 0;
    int     errors     = 0;
    int     judged     = 0;
    int     cases      = 0;
    int     case_index = 0;
    int     case_lines = 0;
    string  case_name  = "start";

    function automatic string column(string name);
        string padded = name;
        while (padded.len() < 12)
            padded = {padded, " "};
        return padded;
    endfunction

    function automatic void fail(string text);
        errors++;
        case_lines++;
        if (case_lines <= FAIL_LINES)
            $display("FAIL  %s %s", column(case_name), text);
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (cycle > TIMEOUT_CYCLES) begin
            $display("RESBUF THAW FAIL watchdog after %0d cycles in %s", cycle, case_name);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Reference positions
    // ------------------------------------------------------------------
    // Every accepted sample, written directly or staged and moved, ends
    // at the position that the pointer gives it, the count of accepted
    // samples since the clear modulo 2,048. Positions never written keep
    // the cleared zero.
    logic [31:0] model    [2][POSITIONS];
    logic [31:0] expected [2][POSITIONS];
    logic [31:0] returned [2][POSITIONS];
    int          accepted;
    int          base;

    // Sample values carry the case, the hydrophone and the sample number,
    // so each differs from every other sample of the run and from zero.
    function automatic logic [31:0] sample_value(int hydro, int number);
        return {8'(case_index + 1), 4'(hydro), 4'd0, 16'(number)};
    endfunction

    function automatic logic [31:0] idle_value(int hydro, longint number);
        return {8'hEE, 4'(hydro), 4'd0, 16'(number)};
    endfunction

    function automatic void clear_model();
        for (int hydro = 0; hydro < 2; hydro++)
            for (int position = 0; position < POSITIONS; position++) begin
                model[hydro][position]    = 32'd0;
                returned[hydro][position] = 'x;
            end
        accepted = 0;
    endfunction

    // ------------------------------------------------------------------
    // Cycle driver
    // ------------------------------------------------------------------
    // Inputs change on falling clk edges and are taken at the next rising
    // edge, which ends cycle slot. Registered outputs are read at that
    // falling edge before the inputs change, and rb_accept a quarter
    // period later, once it follows the new inputs.
    longint slot          = 0;
    longint next_sample   = -1;
    bit     reset_level   = 1'b0;
    bit     freeze_level  = 1'b0;
    bit     hydro_level   = 1'b0;
    int     request       = -1;
    bit     waiting_clear = 1'b0;
    bit     idle_now      = 1'b0;
    int     answers       = 0;
    longint request_slot [WORDS];

    task automatic take_answer();
        if (res_valid === 1'b1) begin
            if (answers >= WORDS) begin
                fail($sformatf("hydro %0d answer %0d beyond the 1,024 requests", hydro_level, answers));
            end else begin
                if (slot != request_slot[answers] + READ_LATENCY)
                    fail($sformatf("hydro %0d index %0d answered in cycle %0d, expected %0d",
                                   hydro_level, answers, slot, request_slot[answers] + READ_LATENCY));
                returned[hydro_level][(base + answers) % POSITIONS]         = res_data[31:0];
                returned[hydro_level][(base + answers + WORDS) % POSITIONS] = res_data[63:32];
            end
            answers++;
        end else if (res_valid !== 1'b0) begin
            fail($sformatf("res_valid %b in cycle %0d", res_valid, slot));
        end
    endtask

    task automatic step(bit offer = 1'b0);
        bit sample;

        @(negedge clk);
        slot++;
        take_answer();
        if (waiting_clear && rb_idle === 1'b1) begin
            waiting_clear = 1'b0;
            next_sample   = slot;
        end

        rst_n      = reset_level;
        acq_freeze = freeze_level;
        acq_hydro  = hydro_level;
        res_req    = (request >= 0);
        res_index  = 10'(request);
        if (request >= 0)
            request_slot[request] = slot;

        sample   = (slot == next_sample);
        fe_valid = sample | offer;
        if (sample) begin
            fe0_sample = sample_value(0, accepted);
            fe1_sample = sample_value(1, accepted);
            model[0][accepted % POSITIONS] = fe0_sample;
            model[1][accepted % POSITIONS] = fe1_sample;
            accepted++;
            next_sample = slot + SAMPLE_GAP;
        end else begin
            fe0_sample = idle_value(0, slot);
            fe1_sample = idle_value(1, slot);
        end

        #(PERIOD_NS / 4.0);
        idle_now = (rb_idle === 1'b1);
        if (rb_accept !== sample)
            fail($sformatf("cycle %0d: rb_accept %b, expected %b", slot, rb_accept, sample));
    endtask

    // ------------------------------------------------------------------
    // Judgement
    // ------------------------------------------------------------------
    function automatic void judge_positions();
        int wrong = 0;

        for (int hydro = 0; hydro < 2; hydro++)
            for (int position = 0; position < POSITIONS; position++) begin
                judged++;
                if (returned[hydro][position] !== expected[hydro][position]) begin
                    wrong++;
                    fail($sformatf("hydro %0d position %0d expected %08h, got %08h",
                                   hydro, position, expected[hydro][position], returned[hydro][position]));
                end
            end

        if (wrong == 0 && case_lines == 0)
            $display("PASS  %s %0d positions", column(case_name), 2 * POSITIONS);
        else
            $display("FAIL  %s %0d of %0d positions wrong, %0d errors", column(case_name),
                     wrong, 2 * POSITIONS, case_lines);
    endfunction

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------
    // The freeze lasts only as long as its staged samples need. The
    // buffer's rules do not depend on the length of the loop, and a short
    // freeze keeps the run brief.
    task automatic run_case(int staged, int offset);
        longint release_slot;
        longint close_slot;
        longint fall_slot;

        case_lines = 0;
        clear_model();

        // reset and clear, with samples offered in both
        reset_level   = 1'b0;
        freeze_level  = 1'b0;
        hydro_level   = 1'b0;
        request       = -1;
        next_sample   = -1;
        for (int count = 0; count < RESET_CYCLES; count++)
            step(count == RESET_CYCLES / 2);
        reset_level   = 1'b1;
        release_slot  = slot + 1;
        waiting_clear = 1'b1;
        while (waiting_clear) begin
            if (slot - release_slot > CLEAR_CYCLES + CLEAR_MARGIN) begin
                fail($sformatf("rb_idle still low %0d cycles after reset", slot - release_slot));
                judge_positions();
                return;
            end
            step((slot + 1 - release_slot) % 100 == 50 && slot + 1 - release_slot < 400);
        end

        // direct writes up to the close
        while (accepted < WINDOW_SAMPLES)
            step();
        close_slot = slot;

        // freeze and thaw, the edge sample staged as sample k in every phase
        fall_slot    = close_slot + SAMPLE_GAP * (staged + 1) - offset;
        freeze_level = 1'b1;
        while (slot + 1 < fall_slot)
            step();
        freeze_level = 1'b0;

        // move and direct writes up to the next close
        while (accepted < 2 * WINDOW_SAMPLES)
            step();
        if (!idle_now)
            fail($sformatf("rb_idle low at sample %0d, the move has not ended", accepted));

        // window read of both hydrophones
        expected     = model;
        base         = accepted % POSITIONS;
        freeze_level = 1'b1;
        for (int hydro = 0; hydro < 2; hydro++) begin
            hydro_level = hydro;
            answers     = 0;
            repeat (READ_START)
                step();
            for (int index = 0; index < WORDS; index++) begin
                request = index;
                step();
            end
            request = -1;
            for (int count = 0; count < ANSWER_WAIT && answers < WORDS; count++)
                step();
            if (answers != WORDS)
                fail($sformatf("hydro %0d: %0d answers to 1,024 requests", hydro, answers));
        end

        judge_positions();
        cases++;
    endtask

    initial begin
        for (int index = 0; index < STAGED_COUNT; index++)
            for (int phase = 0; phase < PHASE_COUNT; phase++) begin
                case_name = $sformatf("%s_k%0d", PHASE_NAME[phase], STAGED[index]);
                run_case(STAGED[index], phase - 1);
                case_index++;
            end

        $display("resbuf thaw: %0d cycles, %0d cases, %0d positions judged, %0d errors",
                 cycle, cases, judged, errors);
        if (errors == 0)
            $display("RESBUF THAW PASS");
        else
            $display("RESBUF THAW FAIL %0d errors", errors);
        $finish;
    end

endmodule
