// ------------------------------------------------------------------
// atr_fe.sv      Front end: mixer, CIC decimator and FIR
// ------------------------------------------------------------------
module atr_fe (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        adc_valid,
    input  logic [15:0] adc_sample,
    input  logic        adc_capture,
    input  logic        adc_restart,

    output logic        fe_valid,
    output logic [31:0] fe_sample
);

    localparam logic [15:0] MIX_FACTOR = 16'd23170;
    localparam logic [17:0] MIX_ROUND  = 18'd16384;

    // ==============================================================
    // Sample accept and mixer product
    // ==============================================================

    logic [2:0]  phase;
    logic [4:0]  index;
    logic [2:0]  accept_phase;
    logic [4:0]  accept_index;
    logic        accept_decimate;

    logic [15:0] x;
    logic [17:0] product;
    logic [17:0] product_addend;
    logic [17:0] product_next;
    logic [4:0]  mix_count;
    logic        multiply;
    logic        mix;
    logic [2:0]  sample_phase;
    logic        sample_capture;
    logic        sample_restart;
    logic        sample_decimate;

    logic        x_clk;
    logic        product_clk;

    assign accept_phase    = adc_restart ? 3'd0 : phase;
    assign accept_index    = adc_restart ? 5'd0 : index;
    assign accept_decimate = (accept_index == 5'd29) & ~adc_capture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
            index <= 5'd0;
        end else if (adc_valid) begin
            phase <= accept_phase + 3'd3;
            index <= (accept_index == 5'd29) ? 5'd0 : accept_index + 5'd1;
        end
    end

    atr_clock_gate u_x_gate (
        .clk       (clk),
        .enable    (adc_valid),
        .scan_en   (scan_en),
        .gated_clk (x_clk)
    );

    always_ff @(posedge x_clk or negedge rst_n) begin
        if (!rst_n) begin
            x               <= '0;
            sample_phase    <= 3'd0;
            sample_capture  <= 1'b0;
            sample_restart  <= 1'b0;
            sample_decimate <= 1'b0;
        end else begin
            x               <= adc_sample;
            sample_phase    <= accept_phase;
            sample_capture  <= adc_capture;
            sample_restart  <= adc_restart;
            sample_decimate <= accept_decimate;
        end
    end

    // Steps 1 to 15 form floor((x * 23170 + 16384) / 32768) by a right
    // shift per multiplier bit. Step 16 is the mixer.
    assign multiply       = (mix_count != 5'd0) && (mix_count != 5'd16);
    assign mix            = (mix_count == 5'd16);
    assign product_addend = MIX_FACTOR[mix_count[3:0] - 4'd1] ? {{2{x[15]}}, x} : 18'd0;
    assign product_next   = ($signed(product) + $signed(product_addend)) >>> 1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_count <= 5'd0;
        end else if (adc_valid) begin
            mix_count <= 5'd1;
        end else if (mix) begin
            mix_count <= 5'd0;
        end else if (multiply) begin
            mix_count <= mix_count + 5'd1;
        end
    end

    atr_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (adc_valid | multiply),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else if (adc_valid) begin
            product <= MIX_ROUND;
        end else begin
            product <= product_next;
        end
    end

    // ==============================================================
    // Mixer
    // ==============================================================

    logic [16:0] source;
    logic        i_zero;
    logic        i_negate;
    logic        q_zero;
    logic        q_negate;

    // Odd phases take the rounded product, even phases x itself. The
    // signs of cos(m pi/4) and -sin(m pi/4) are applied downstream.
    assign source   = sample_phase[0] ? product[16:0] : {x[15], x};
    assign i_zero   = (sample_phase[1:0] == 2'b10);
    assign i_negate = (sample_phase == 3'd3) || (sample_phase == 3'd4) || (sample_phase == 3'd5);
    assign q_zero   = (sample_phase[1:0] == 2'b00);
    assign q_negate = (sample_phase == 3'd1) || (sample_phase == 3'd2) || (sample_phase == 3'd3);

    // ==============================================================
    // CIC pass
    // ==============================================================

    logic        pass_start;
    logic        pass_active;
    logic [4:0]  pass_count;
    logic        pass_end;
    logic [16:0] source_shift;
    logic        pass_i_zero;
    logic        pass_i_negate;
    logic        pass_q_zero;
    logic        pass_q_negate;
    logic        pass_fresh;
    logic        pass_decimate;
    logic        comb_fresh;
    logic        first_bit;
    logic        y_bit_i;
    logic        y_bit_q;

    logic        source_clk;
    logic        integ_clk;
    logic        comb_clk;

    assign pass_start = mix & ~sample_capture;
    assign pass_end   = pass_active && (pass_count == 5'd30);
    assign first_bit  = (pass_count == 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            pass_count  <= 5'd0;
        end else if (pass_start) begin
            pass_active <= 1'b1;
            pass_count  <= 5'd0;
        end else if (pass_end) begin
            pass_active <= 1'b0;
            pass_count  <= 5'd0;
        end else if (pass_active) begin
            pass_count <= pass_count + 5'd1;
        end
    end

    atr_clock_gate u_source_gate (
        .clk       (clk),
        .enable    (pass_start | pass_active),
        .scan_en   (scan_en),
        .gated_clk (source_clk)
    );

    always_ff @(posedge source_clk or negedge rst_n) begin
        if (!rst_n) begin
            source_shift  <= '0;
            pass_i_zero   <= 1'b0;
            pass_i_negate <= 1'b0;
            pass_q_zero   <= 1'b0;
            pass_q_negate <= 1'b0;
            pass_fresh    <= 1'b0;
            pass_decimate <= 1'b0;
        end else if (pass_start) begin
            source_shift  <= source;
            pass_i_zero   <= i_zero;
            pass_i_negate <= i_negate;
            pass_q_zero   <= q_zero;
            pass_q_negate <= q_negate;
            pass_fresh    <= sample_restart;
            pass_decimate <= sample_decimate;
        end else begin
            source_shift <= {source_shift[16], source_shift[16:1]};
        end
    end

    // The combs start from zero after a restart, up to the end of the
    // first decimating pass.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_fresh <= 1'b0;
        end else if (adc_valid & adc_restart) begin
            comb_fresh <= 1'b1;
        end else if (pass_end & pass_decimate) begin
            comb_fresh <= 1'b0;
        end
    end

    atr_clock_gate u_integ_gate (
        .clk       (clk),
        .enable    (pass_active),
        .scan_en   (scan_en),
        .gated_clk (integ_clk)
    );

    atr_clock_gate u_comb_gate (
        .clk       (clk),
        .enable    (pass_active & pass_decimate),
        .scan_en   (scan_en),
        .gated_clk (comb_clk)
    );

    atr_fe_cic u_cic_i (
        .integ_clk  (integ_clk),
        .comb_clk   (comb_clk),
        .rst_n      (rst_n),
        .first_bit  (first_bit),
        .source_bit (source_shift[0]),
        .negate     (pass_i_negate),
        .zero       (pass_i_zero),
        .fresh      (pass_fresh),
        .comb_fresh (comb_fresh),
        .y_bit      (y_bit_i)
    );

    atr_fe_cic u_cic_q (
        .integ_clk  (integ_clk),
        .comb_clk   (comb_clk),
        .rst_n      (rst_n),
        .first_bit  (first_bit),
        .source_bit (source_shift[0]),
        .negate     (pass_q_negate),
        .zero       (pass_q_zero),
        .fresh      (pass_fresh),
        .comb_fresh (comb_fresh),
        .y_bit      (y_bit_q)
    );

    // ==============================================================
    // FIR and capture sequence
    // ==============================================================

    logic        fir_insert;
    logic        mac_active;
    logic        mac_path_q;
    logic        mac_last;
    logic        fir_high;
    logic        fir_low;
    logic [2:0]  tap;
    logic [3:0]  coef_bit;
    logic [2:0]  history;
    logic        tap_valid;
    logic        pending;
    logic        capture_accept;
    logic        capture_step_i;
    logic        capture_step_q;
    logic        capture_low;
    logic        capture_step;
    logic [15:0] result;

    logic        ring_i_clk;
    logic        ring_q_clk;
    logic        acc_clk;

    assign capture_accept = adc_valid & adc_capture;
    assign capture_step_i = mix & sample_capture;
    assign capture_step   = capture_step_i | capture_step_q;
    assign tap_valid      = ({1'b0, tap} + {1'b0, history}) >= 4'd5;
    assign mac_last       = mac_active && (tap == 3'd4) && (coef_bit == 4'd0);

    // I runs 65 steps, then Q 65 steps. A capture sample stops any
    // run still in progress, whose output is then dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fir_insert <= 1'b0;
            mac_active <= 1'b0;
            mac_path_q <= 1'b0;
            fir_high   <= 1'b0;
            fir_low    <= 1'b0;
            tap        <= 3'd0;
            coef_bit   <= 4'd0;
        end else begin
            fir_insert <= pass_end & pass_decimate & pending & ~capture_accept;
            fir_high   <= mac_last & ~mac_path_q;
            fir_low    <= mac_last & mac_path_q;
            if (capture_accept) begin
                mac_active <= 1'b0;
            end else if (fir_insert) begin
                mac_active <= 1'b1;
                mac_path_q <= 1'b0;
                tap        <= 3'd0;
                coef_bit   <= 4'd12;
            end else if (mac_active) begin
                if (tap != 3'd4) begin
                    tap <= tap + 3'd1;
                end else if (coef_bit != 4'd0) begin
                    tap      <= 3'd0;
                    coef_bit <= coef_bit - 4'd1;
                end else if (!mac_path_q) begin
                    tap        <= 3'd0;
                    coef_bit   <= 4'd12;
                    mac_path_q <= 1'b1;
                end else begin
                    mac_active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_step_q <= 1'b0;
            capture_low    <= 1'b0;
        end else begin
            capture_step_q <= capture_step_i;
            capture_low    <= capture_step_q;
        end
    end

    // Valid history words since the last restart, up to five
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 3'd0;
        end else if (adc_valid & adc_restart) begin
            history <= 3'd0;
        end else if (fir_insert && (history != 3'd5)) begin
            history <= history + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (adc_valid & accept_decimate) begin
            pending <= 1'b1;
        end else if (capture_accept | fir_low) begin
            pending <= 1'b0;
        end
    end

    atr_clock_gate u_ring_i_gate (
        .clk       (clk),
        .enable    (fir_insert | (mac_active & ~mac_path_q)),
        .scan_en   (scan_en),
        .gated_clk (ring_i_clk)
    );

    atr_clock_gate u_ring_q_gate (
        .clk       (clk),
        .enable    (fir_insert | (mac_active & mac_path_q)),
        .scan_en   (scan_en),
        .gated_clk (ring_q_clk)
    );

    atr_clock_gate u_acc_gate (
        .clk       (clk),
        .enable    (mac_active | capture_step),
        .scan_en   (scan_en),
        .gated_clk (acc_clk)
    );

    atr_fe_fir u_fir (
        .comb_clk      (comb_clk),
        .ring_i_clk    (ring_i_clk),
        .ring_q_clk    (ring_q_clk),
        .acc_clk       (acc_clk),
        .rst_n         (rst_n),
        .y_bit_i       (y_bit_i),
        .y_bit_q       (y_bit_q),
        .insert        (fir_insert),
        .path_q        (mac_path_q),
        .tap           (tap),
        .coef_bit      (coef_bit),
        .tap_valid     (tap_valid),
        .capture_step  (capture_step),
        .source        (source),
        .source_negate (capture_step_q ? q_negate : i_negate),
        .source_zero   (capture_step_q ? q_zero : i_zero),
        .result        (result)
    );

    // ==============================================================
    // Output
    // ==============================================================

    logic        load_high;
    logic        load_low;
    logic        decimated_out;
    logic        high_clk;
    logic        low_clk;
    logic [15:0] out_high;
    logic [15:0] out_low;

    assign load_high     = fir_high | capture_step_q;
    assign load_low      = fir_low | capture_low;
    assign decimated_out = fir_low & pending & ~capture_accept;

    atr_clock_gate u_high_gate (
        .clk       (clk),
        .enable    (load_high),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
    );

    atr_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (load_low),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_high <= '0;
        end else begin
            out_high <= result;
        end
    end

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_low <= '0;
        end else begin
            out_low <= result;
        end
    end

    assign fe_sample = {out_high, out_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_valid <= 1'b0;
        end else begin
            fe_valid <= capture_low | decimated_out;
        end
    end

endmodule
