// ------------------------------------------------------------------
// atr_model_pkg.sv      Bit-exact reference model of Durance-ATR
// ------------------------------------------------------------------
package atr_model_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------
    localparam int WINDOW      = 2048;
    localparam int HOP         = 800;
    localparam int MAX_LAG     = 799;
    localparam int AHEAD_LAG   = 1794;
    localparam int BURST       = 1246;
    localparam int PRE_CHIPS   = 127;
    localparam int DATA_CHIPS  = 31;
    localparam int DATA_BITS   = 16;
    localparam int SEGMENTS    = 20;
    localparam int PEAKS       = 8;
    localparam int QUEUE_SIZE  = 16;
    localparam int NO_FINGER   = 11'h7FF;
    localparam int CHIP_ID     = 16'hDA75;

    // Peak lists: accepted lags 0 to 799, look-ahead lags 800 to 1,794
    localparam int LIST_ACCEPTED = 0;
    localparam int LIST_AHEAD    = 1;
    localparam int LIST_FIRST[2] = '{0, MAX_LAG + 1};
    localparam int LIST_LAST[2]  = '{MAX_LAG, AHEAD_LAG};
    localparam int LIST_SIZE[2]  = '{PEAKS, 4};

    // Front end delay from adc_valid to fe_valid, in cycles
    localparam int DECIMATED_DELAY = 180;
    localparam int CAPTURE_DELAY   = 19;

    // STATUS bit 1 after a reset: one cycle from the first active edge to
    // ctl_start, the preamble operation's 11,357 cycles at one butterfly
    // lane to ctl_done, and one more to the ready flag
    localparam int PREAMBLE_START     = 1;
    localparam int PREAMBLE_OPERATION = 11357;
    localparam int READY_AFTER_RESET  = PREAMBLE_START + PREAMBLE_OPERATION + 1;

    // Register addresses
    localparam int REG_CHIP_ID     = 'h00;
    localparam int REG_CTRL        = 'h01;
    localparam int REG_STATUS      = 'h02;
    localparam int REG_FLAGS       = 'h03;
    localparam int REG_CONV_PERIOD = 'h04;
    localparam int REG_THRESHOLD   = 'h05;
    localparam int REG_SHIFTS      = 'h06;
    localparam int REG_PASSES      = 'h07;
    localparam int REG_COMMIT      = 'h08;
    localparam int REG_THRESH_EXP  = 'h09;
    localparam int REG_PPS_SECONDS = 'h0A;
    localparam int REG_PPS_LEN_HI  = 'h0B;
    localparam int REG_PPS_LEN_LO  = 'h0C;
    localparam int REG_LOOKAHEAD   = 'h0D;
    localparam int REG_DROPPED     = 'h0E;
    localparam int REG_PRE_CODE    = 'h10;
    localparam int REG_DATA_CODE   = 'h18;
    localparam int REG_DOPPLER     = 'h20;
    localparam int REG_REC         = 'h40;
    localparam int REG_REC_POP     = 'h4B;

    localparam int CTRL_RUN      = 1;
    localparam int CTRL_CAPTURE  = 2;
    localparam int CTRL_IRQ_EN   = 4;
    localparam int CTRL_PPS_FALL = 8;

    localparam int PPS_CYCLES_MAX = (1 << 27) - 1;

    typedef struct packed {
        int re;
        int im;
    } cplx_t;

    typedef struct {
        int tag_id;
        int hydro;
        int doppler;
        int arr_sec;
        int arr_cyc;
        int finger[4];
        int mag;
        int exponent;
    } record_t;

    // One burst of the look-ahead store, its bits in tag-ID order
    typedef struct {
        bit full;
        int count;
        int lag[4];
        int doppler;
        int gain[4][2];
        int turn;
        int bits;
    } lookahead_store_t;

    // ------------------------------------------------------------------
    // Integer functions
    // ------------------------------------------------------------------
    function automatic longint saturate(longint value, int bits);
        longint high = (64'sd1 <<< (bits - 1)) - 1;
        longint low  = -(64'sd1 <<< (bits - 1));
        return (value > high) ? high : (value < low) ? low : value;
    endfunction

    function automatic int sat16(longint value);
        return int'(saturate(value, 16));
    endfunction

    function automatic longint round15(longint value);
        return (value + 64'sd16384) >>> 15;
    endfunction

    function automatic int bit_reverse(int value, int width);
        int result = 0;
        for (int index = 0; index < width; index++)
            result |= ((value >> index) & 1) << (width - 1 - index);
        return result;
    endfunction

    function automatic int bit_length(longint value);
        int length = 0;
        while (value > 0) begin
            length++;
            value = value >> 1;
        end
        return length;
    endfunction

    function automatic int wrap31(longint value);
        logic [30:0] low;
        low = value[30:0];
        return int'(signed'({low[30], low}));
    endfunction

    function automatic int sign16(int value);
        return int'(signed'(16'(value)));
    endfunction

    function automatic int sign8(int value);
        return int'(signed'(8'(value)));
    endfunction

    // ------------------------------------------------------------------
    // Default codes
    // ------------------------------------------------------------------
    function automatic logic [126:0] default_pre_code();
        logic [126:0] code;
        for (int chip = 0; chip < 7; chip++)
            code[chip] = 1'b1;
        for (int chip = 7; chip < 127; chip++)
            code[chip] = code[chip - 1] ^ code[chip - 7];
        return code;
    endfunction

    function automatic logic [30:0] default_data_code();
        logic [30:0] code;
        for (int chip = 0; chip < 5; chip++)
            code[chip] = 1'b1;
        for (int chip = 5; chip < 31; chip++)
            code[chip] = code[chip - 2] ^ code[chip - 5];
        return code;
    endfunction

    // ------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------
    class atr_front_end;
        localparam int TAPS[5] = '{125, -624, 3046, -624, 125};

        int n;
        int integrator[2][3];
        int comb[2][3];
        int history[2][4];

        function new();
            restart();
        endfunction

        function void restart();
            n = 0;
            for (int part = 0; part < 2; part++) begin
                for (int k = 0; k < 3; k++) begin
                    integrator[part][k] = 0;
                    comb[part][k] = 0;
                end
                for (int k = 0; k < 4; k++)
                    history[part][k] = 0;
            end
        endfunction

        function void mix(int x, output int mixed[2]);
            int p;
            p = int'((longint'(x) * 23170 + 16384) >>> 15);
            case ((3 * n) % 8)
                0: mixed = '{x, 0};
                1: mixed = '{p, -p};
                2: mixed = '{0, -x};
                3: mixed = '{-p, -p};
                4: mixed = '{-x, 0};
                5: mixed = '{-p, p};
                6: mixed = '{0, x};
                default: mixed = '{p, p};
            endcase
        endfunction

        // Returns 1 with a sample in out when this input completes one.
        function bit step(int x, bit capture, output cplx_t out);
            int  mixed[2];
            int  result[2];
            bit  done;

            mix(x, mixed);
            done = 1'b0;
            if (capture) begin
                out.re = sat16(longint'(mixed[0]));
                out.im = sat16(longint'(mixed[1]));
                done = 1'b1;
            end else begin
                for (int part = 0; part < 2; part++) begin
                    integrator[part][0] = wrap31(longint'(integrator[part][0]) + mixed[part]);
                    integrator[part][1] = wrap31(longint'(integrator[part][1]) + integrator[part][0]);
                    integrator[part][2] = wrap31(longint'(integrator[part][2]) + integrator[part][1]);
                end
                if (n % 30 == 29) begin
                    for (int part = 0; part < 2; part++) begin
                        int stage1;
                        int stage2;
                        int y;
                        int z;
                        longint w;
                        stage1 = wrap31(longint'(integrator[part][2]) - comb[part][0]);
                        stage2 = wrap31(longint'(stage1) - comb[part][1]);
                        y      = wrap31(longint'(stage2) - comb[part][2]);
                        comb[part][0] = integrator[part][2];
                        comb[part][1] = stage1;
                        comb[part][2] = stage2;
                        z = y >>> 15;
                        w = longint'(TAPS[0]) * z;
                        for (int k = 0; k < 4; k++)
                            w += longint'(TAPS[k + 1]) * history[part][k];
                        history[part][3] = history[part][2];
                        history[part][2] = history[part][1];
                        history[part][1] = history[part][0];
                        history[part][0] = z;
                        result[part] = sat16((w + 512) >>> 10);
                    end
                    out.re = result[0];
                    out.im = result[1];
                    done = 1'b1;
                end
            end
            n++;
            return done;
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Correlator
    // ------------------------------------------------------------------
    class atr_correlator;
        int    quarter[513];
        cplx_t work[WINDOW];
        cplx_t spectrum[WINDOW];
        cplx_t preamble[WINDOW];
        int    spectrum_exp;
        int    preamble_exp;
        int    current_exp;

        // Both lists, indexed by LIST_ACCEPTED and LIST_AHEAD
        int    peak_count[2];
        int    peak_mag[2][PEAKS];
        int    peak_lag[2][PEAKS];
        int    peak_shift[2][PEAKS];
        int    peak_exp;

        // Neighbours that an alignment made equal with the higher lag
        // first, which the chip then exchanges, counted since reset
        int    exchanges[2];

        // Magnitudes of the last shift operation as both lists take them
        int    offered[AHEAD_LAG + 2];

        function new();
            for (int k = 0; k <= 512; k++) begin
                real value;
                value = $floor(32768.0 * $cos(3.14159265358979323846 * k / 1024.0) + 0.5);
                quarter[k] = (value > 32767.0) ? 32767 : int'(value);
            end
            peak_count = '{0, 0};
            peak_exp   = 0;
            exchanges  = '{0, 0};
        endfunction

        function cplx_t twiddle(int e);
            cplx_t w;
            if (e < 512) begin
                w.re = quarter[e];
                w.im = -quarter[512 - e];
            end else begin
                w.re = -quarter[1024 - e];
                w.im = -quarter[e - 512];
            end
            return w;
        endfunction

        static function int part_mask(int value);
            return ((value < 0) ? ~value : value) & 16'h7FFF;
        endfunction

        static function int next_sigma(int mask);
            if (mask[14])
                return 2;
            if (mask[13])
                return 1;
            return 0;
        endfunction

        // Butterflies
        static function void dif(cplx_t a, cplx_t b, int sigma, cplx_t w, output cplx_t top, output cplx_t bottom);
            longint ar = a.re >>> sigma;
            longint ai = a.im >>> sigma;
            longint br = b.re >>> sigma;
            longint bi = b.im >>> sigma;
            longint qr = ar - br;
            longint qi = ai - bi;
            top.re    = sat16(ar + br);
            top.im    = sat16(ai + bi);
            bottom.re = sat16(round15(qr * w.re - qi * w.im));
            bottom.im = sat16(round15(qr * w.im + qi * w.re));
        endfunction

        static function void dit(cplx_t a, cplx_t b, int sigma, cplx_t w, output cplx_t top, output cplx_t bottom);
            longint ar = a.re >>> sigma;
            longint ai = a.im >>> sigma;
            longint br = b.re >>> sigma;
            longint bi = b.im >>> sigma;
            longint pr = br * w.re - bi * w.im;
            longint pi = br * w.im + bi * w.re;
            top.re    = sat16(round15((ar <<< 15) + pr));
            top.im    = sat16(round15((ai <<< 15) + pi));
            bottom.re = sat16(round15((ar <<< 15) - pr));
            bottom.im = sat16(round15((ai <<< 15) - pi));
        endfunction

        static function void product(cplx_t s1, cplx_t q1, cplx_t s2, cplx_t q2, output cplx_t top,
                                     output cplx_t bottom);
            longint ar = s1.re >>> 1;
            longint ai = s1.im >>> 1;
            longint br = s2.re >>> 1;
            longint bi = s2.im >>> 1;
            longint r1r = ar * q1.re - ai * q1.im;
            longint r1i = ar * q1.im + ai * q1.re;
            longint r2r = br * q2.re - bi * q2.im;
            longint r2i = br * q2.im + bi * q2.re;
            top.re    = sat16(round15(r1r + r2r));
            top.im    = sat16(round15(r1i + r2i));
            bottom.re = sat16(round15(r1r - r2r));
            bottom.im = sat16(round15(r1i - r2i));
        endfunction

        // Forward transform of work[], in place, bins in bit-reversed order.
        // The block exponent is left in transform_exp.
        int transform_exp;

        function void forward_transform();
            int sigma;
            sigma         = 1;
            transform_exp = 0;
            for (int stage = 0; stage <= 10; stage++) begin
                int half;
                int mask;
                half = 1024 >> stage;
                mask = 0;
                transform_exp += sigma;
                for (int i = 0; i < WINDOW; i++) begin
                    if (((i >> (10 - stage)) & 1) == 0) begin
                        cplx_t top;
                        cplx_t bottom;
                        dif(work[i], work[i + half], sigma, twiddle((i % half) << stage), top, bottom);
                        work[i]        = top;
                        work[i + half] = bottom;
                        mask |= part_mask(top.re) | part_mask(top.im) | part_mask(bottom.re) | part_mask(bottom.im);
                    end
                end
                sigma = next_sigma(mask);
            end
        endfunction

        // Forward operation: window to spectrum, empties both peak lists
        function void forward(cplx_t window[WINDOW]);
            for (int i = 0; i < WINDOW; i++)
                work[i] = window[i];
            forward_transform();
            spectrum_exp = transform_exp;
            for (int i = 0; i < WINDOW; i++)
                spectrum[bit_reverse(i, 11)] = work[i];
            current_exp = spectrum_exp;
            peak_count  = '{0, 0};
            peak_exp    = 0;
        endfunction

        // Preamble operation: code to the conjugate preamble spectrum
        function void load_preamble(logic [126:0] code);
            cplx_t half_spectrum[1025];
            for (int i = 0; i < WINDOW; i++) begin
                work[i].im = 0;
                work[i].re = (i < 254) ? (code[i >> 1] ? 16384 : -16384) : 0;
            end
            forward_transform();
            preamble_exp = transform_exp;
            for (int i = 0; i < WINDOW; i++) begin
                int k = bit_reverse(i, 11);
                if (k <= 1024) begin
                    half_spectrum[k].re = work[i].re;
                    half_spectrum[k].im = sat16(-longint'(work[i].im));
                end
            end
            // Word 0 keeps only the real parts of bins 0 and 1,024.
            half_spectrum[0].im    = 0;
            half_spectrum[1024].im = 0;
            for (int k = 0; k < WINDOW; k++) begin
                if (k <= 1024) begin
                    preamble[k] = half_spectrum[k];
                end else begin
                    preamble[k].re = half_spectrum[2048 - k].re;
                    preamble[k].im = sat16(-longint'(half_spectrum[2048 - k].im));
                end
            end
            current_exp = preamble_exp;
        endfunction

        // Shift operation: product, inverse transform and peak list update
        int inverse_exp;

        function void shift(int doppler, int shift_index);
            int    sigma;
            int    candidate[AHEAD_LAG + 2];

            for (int k = 0; k < 1024; k++) begin
                cplx_t top;
                cplx_t bottom;
                product(spectrum[(k + doppler + 4096) % 2048], preamble[k],
                        spectrum[(k + doppler + 1024 + 4096) % 2048], preamble[k + 1024], top, bottom);
                work[k]        = top;
                work[k + 1024] = bottom;
            end
            inverse_exp = 1;
            sigma       = 0;
            begin
                int mask;
                mask = 0;
                for (int i = 0; i < WINDOW; i++)
                    mask |= part_mask(work[i].re) | part_mask(work[i].im);
                sigma = next_sigma(mask);
            end

            for (int stage = 1; stage <= 10; stage++) begin
                int half;
                int mask;
                half = 1024 >> stage;
                mask = 0;
                inverse_exp += sigma;
                for (int i = 0; i < WINDOW; i++) begin
                    if (((i >> (10 - stage)) & 1) == 0) begin
                        cplx_t top;
                        cplx_t bottom;
                        cplx_t w;
                        w    = twiddle(bit_reverse(i >> (11 - stage), stage) << (10 - stage));
                        w.im = -w.im;
                        dit(work[i], work[i + half], sigma, w, top, bottom);
                        work[i]        = top;
                        work[i + half] = bottom;
                        mask |= part_mask(top.re) | part_mask(top.im) | part_mask(bottom.re) | part_mask(bottom.im);
                    end
                end
                sigma = next_sigma(mask);
            end
            current_exp = spectrum_exp + preamble_exp + inverse_exp;

            for (int lag = 0; lag <= AHEAD_LAG + 1; lag++) begin
                cplx_t c = work[bit_reverse(lag, 11)];
                int    u = (c.re < 0) ? -c.re : c.re;
                int    v = (c.im < 0) ? -c.im : c.im;
                candidate[lag] = ((u > v) ? u : v) + (((u > v) ? v : u) >> 1);
            end
            update_peaks(candidate, shift_index);
        endfunction

        // Both lists take one exponent, aligned once per operation.
        function void update_peaks(int candidate[AHEAD_LAG + 2], int shift_index);
            int new_exp;
            int list_shift;
            int candidate_shift;

            new_exp         = (peak_exp > current_exp) ? peak_exp : current_exp;
            list_shift      = new_exp - peak_exp;
            candidate_shift = new_exp - current_exp;
            peak_exp        = new_exp;
            for (int lag = 0; lag <= AHEAD_LAG + 1; lag++)
                offered[lag] = (candidate_shift >= 16) ? 0 : (candidate[lag] >> candidate_shift);
            update_list(LIST_ACCEPTED, candidate, list_shift, candidate_shift, shift_index);
            update_list(LIST_AHEAD, candidate, list_shift, candidate_shift, shift_index);
        endfunction

        // The lag after a list's last lag only decides whether the last lag
        // is offered. This keeps out the half-amplitude sidelobe of a burst
        // that starts one lag after the list's range.
        function void update_list(int list, int candidate[AHEAD_LAG + 2], int list_shift, int candidate_shift,
                                  int shift_index);
            int first = LIST_FIRST[list];
            int last  = LIST_LAST[list];
            int size  = LIST_SIZE[list];
            int rep_mag[AHEAD_LAG + 1];
            int rep_shift[AHEAD_LAG + 1];
            bit rep_valid[AHEAD_LAG + 1];

            for (int lag = first; lag <= last; lag++) begin
                rep_mag[lag]   = (candidate_shift >= 16) ? 0 : (candidate[lag] >> candidate_shift);
                rep_shift[lag] = shift_index;
                rep_valid[lag] = 1'b1;
            end
            rep_valid[last] = candidate[last] > candidate[last + 1];
            for (int e = 1; e < peak_count[list]; e++) begin
                int held_before = (list_shift >= 16) ? 0 : (peak_mag[list][e - 1] >> list_shift);
                int held        = (list_shift >= 16) ? 0 : (peak_mag[list][e] >> list_shift);
                if (list_shift > 0 && held == held_before && peak_lag[list][e] < peak_lag[list][e - 1])
                    exchanges[list]++;
            end
            for (int e = 0; e < peak_count[list]; e++) begin
                int lag  = peak_lag[list][e];
                int held = (list_shift >= 16) ? 0 : (peak_mag[list][e] >> list_shift);
                if (!rep_valid[lag] || !(rep_mag[lag] > held)) begin
                    rep_mag[lag]   = held;
                    rep_shift[lag] = peak_shift[list][e];
                    rep_valid[lag] = 1'b1;
                end
            end

            // Strongest first, lower lag first on equal magnitudes
            peak_count[list] = 0;
            for (int lag = first; lag <= last; lag++) begin
                int position = peak_count[list];
                if (!rep_valid[lag])
                    continue;
                while (position > 0 && rep_mag[lag] > peak_mag[list][position - 1])
                    position--;
                if (position < size) begin
                    int tail = (peak_count[list] < size) ? peak_count[list] : size - 1;
                    for (int e = tail; e > position; e--) begin
                        peak_mag[list][e]   = peak_mag[list][e - 1];
                        peak_lag[list][e]   = peak_lag[list][e - 1];
                        peak_shift[list][e] = peak_shift[list][e - 1];
                    end
                    peak_mag[list][position]   = rep_mag[lag];
                    peak_lag[list][position]   = lag;
                    peak_shift[list][position] = rep_shift[lag];
                    if (peak_count[list] < size)
                        peak_count[list]++;
                end
            end
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Rotation table of the RAKE and the canceller
    // ------------------------------------------------------------------
    localparam int ROTATION_QUARTER[65] = '{
          0,   6,  13,  19,  25,  31,  38,  44,
         50,  56,  62,  68,  74,  80,  86,  92,
         98, 104, 109, 115, 121, 126, 132, 137,
        142, 147, 152, 157, 162, 167, 172, 177,
        181, 185, 190, 194, 198, 202, 206, 209,
        213, 216, 220, 223, 226, 229, 231, 234,
        237, 239, 241, 243, 245, 247, 248, 250,
        251, 252, 253, 254, 255, 255, 256, 256,
        256
    };

    function automatic int rotation_sine(int index);
        if (index <= 64)
            return ROTATION_QUARTER[index];
        if (index <= 128)
            return ROTATION_QUARTER[128 - index];
        if (index <= 192)
            return -ROTATION_QUARTER[index - 128];
        return -ROTATION_QUARTER[256 - index];
    endfunction

    // round(16384 atan(2^-i) / 2 pi) for i = 2 to 11
    localparam int CORDIC_ANGLE[10] = '{639, 324, 163, 81, 41, 20, 10, 5, 3, 1};

    function automatic int rotation_index(int doppler, int position);
        int phase = ((doppler * position) % 2048 + 2048) % 2048;
        return ((phase + 4) >> 3) % 256;
    endfunction

    // ------------------------------------------------------------------
    // Burst layout
    // ------------------------------------------------------------------
    function automatic int segment_start(int segment);
        if (segment <= 3)
            return 64 * segment;
        if (segment >= SEGMENTS)
            return BURST;
        return 254 + 62 * (segment - 4);
    endfunction

    function automatic int segment_of(int sample);
        if (sample < 192)
            return sample / 64;
        if (sample < 254)
            return 3;
        return 4 + (sample - 254) / 62;
    endfunction

    function automatic int burst_chip(int sample, logic [126:0] pre_code, logic [30:0] data_code);
        int chip = sample >> 1;
        if (chip < PRE_CHIPS)
            return pre_code[chip] ? 1 : -1;
        return data_code[(chip - PRE_CHIPS) % DATA_CHIPS] ? 1 : -1;
    endfunction

    // ------------------------------------------------------------------
    // Host settings
    // ------------------------------------------------------------------
    class atr_settings;
        int           threshold;
        int           thresh_exp;
        int           shifts;
        int           passes;
        logic [126:0] pre_code;
        logic [30:0]  data_code;
        int           doppler[32];

        function new();
            threshold  = 16'h0100;
            thresh_exp = 0;
            shifts     = 32;
            passes     = 4;
            pre_code   = default_pre_code();
            data_code  = default_data_code();
            for (int k = 0; k < 32; k++)
                doppler[k] = (k - 16) & 8'hFF;
        endfunction

        function void copy(atr_settings other);
            threshold  = other.threshold;
            thresh_exp = other.thresh_exp;
            shifts     = other.shifts;
            passes     = other.passes;
            pre_code   = other.pre_code;
            data_code  = other.data_code;
            doppler    = other.doppler;
        endfunction

        function int active_shifts();
            return (shifts == 0) ? 1 : (shifts > 32) ? 32 : shifts;
        endfunction

        function int active_passes();
            return (passes == 0) ? 1 : (passes > 4) ? 4 : passes;
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------
    // step() stands for one active clk edge and leaves the model in the
    // state of the cycle that follows it. Register writes are applied
    // after step() of their edge.
    class atr_chip_model;
        atr_front_end  front_end[2];
        atr_correlator correlator;
        atr_settings   shadow;
        atr_settings   active;

        // Host registers
        int  ctrl;
        int  conv_period;
        int  commit;
        bit  code_written;
        bit  overflow;
        int  dropped;
        record_t queue[$];

        // Frame
        int  frame_count;
        int  frame_period;
        bit  frame_capture;
        bit  previous_capture;
        longint cycle;
        longint reset_cycle;

        // Front end outputs in flight
        longint output_cycle[$];
        cplx_t  output_sample0[$];
        cplx_t  output_sample1[$];
        longint last_decimated_cycle;

        // Residual buffer and windows
        cplx_t  residual[2][WINDOW];
        int     write_pointer;
        int     window_timer;
        int     closes;
        longint accepted;
        bit     loop_active;
        longint loop_close_cycle;
        int     staged;
        longint pending_close;
        longint close_sample_cycle;
        int     window_base;

        // Pass of the next and of the running loop, counted over both
        // hydrophones, in place of which the loop ends at the staging limit
        // (-1 for none)
        int     staging_limit_next;
        int     staging_limit_pass;

        // Time base
        int     pps_seconds;
        int     pps_cycles;
        int     pps_last_len;
        bit     pps_history[3];

        // Look-ahead store and its counts since reset
        lookahead_store_t store;
        int     lookahead_passes;
        int     add_backs;
        int     saturated_positions;
        int     lookahead_offered[AHEAD_LAG + 2];

        // What the checks may not pin down while a loop runs
        int     queue_before_loop;
        bit     overflow_before_loop;
        int     dropped_before_loop;
        int     lookahead_before_loop;
        bit     ready;
        longint ready_cycle;
        bit     ready_pending;
        bit     ready_exact;

        // Log
        int     searched_windows;
        int     errors;
        bit     verbose;

        function new();
            front_end[0] = new();
            front_end[1] = new();
            correlator   = new();
            shadow       = new();
            active       = new();
            verbose      = 1'b0;
            errors       = 0;
            cycle        = 0;
            reset();
        endfunction

        function void fail(string text);
            errors++;
            $display("MODEL ERROR cycle %0d: %s", cycle, text);
        endfunction

        // ------------------------------------------------------------------
        // Reset
        // ------------------------------------------------------------------
        function void reset();
            shadow           = new();
            active           = new();
            ctrl             = 0;
            conv_period      = 250;
            commit           = 0;
            code_written     = 1'b0;
            overflow         = 1'b0;
            dropped          = 0;
            queue.delete();
            frame_count      = 249;
            frame_period     = 250;
            frame_capture    = 1'b0;
            previous_capture = 1'b0;
            front_end[0].restart();
            front_end[1].restart();
            write_edge.delete();
            write_address.delete();
            write_data.delete();
            irq_next         = 1'b0;
            output_cycle.delete();
            output_sample0.delete();
            output_sample1.delete();
            pending_samples.delete();
            pending_positions.delete();
            last_decimated_cycle = -1000;
            write_pointer    = 0;
            window_timer     = 0;
            closes           = 0;
            accepted         = 0;
            loop_active      = 1'b0;
            staged           = 0;
            pending_close    = -1;
            pps_seconds      = 0;
            pps_cycles       = 0;
            pps_last_len     = 0;
            pps_history      = '{1'b1, 1'b1, 1'b1};
            ready            = 1'b0;
            ready_pending    = 1'b1;
            ready_exact      = 1'b1;
            reset_cycle      = -1;
            queue_before_loop     = 0;
            overflow_before_loop  = 1'b0;
            dropped_before_loop   = 0;
            lookahead_before_loop = 0;
            store.full            = 1'b0;
            lookahead_passes      = 0;
            add_backs             = 0;
            saturated_positions   = 0;
            staging_limit_next    = -1;
            staging_limit_pass    = -1;
        endfunction

        // ------------------------------------------------------------------
        // One active edge
        // ------------------------------------------------------------------
        // Register writes wait here for the edge at which the chip takes
        // them.
        longint write_edge[$];
        int     write_address[$];
        int     write_data[$];
        bit     irq_next;

        function void schedule_write(longint edge_cycle, int address, int data);
            write_edge.push_back(edge_cycle);
            write_address.push_back(address);
            write_data.push_back(data);
        endfunction

        // frame_start tells that a conversion frame starts in this cycle,
        // and irq_pin is the level that irq must have in it.
        function void step(longint edge_cycle, bit pps_level, int adc0, int adc1, output bit frame_start,
                           output bit irq_pin);
            cycle = edge_cycle;
            if (reset_cycle < 0) begin
                reset_cycle = cycle;
                ready_cycle = cycle + READY_AFTER_RESET;
                correlator.load_preamble(active.pre_code);
            end
            if (ready_pending && cycle >= ready_cycle && !loop_active) begin
                ready         = 1'b1;
                ready_pending = 1'b0;
            end

            // Time base
            if (pps_edge()) begin
                pps_seconds  = (pps_seconds + 1) & 16'hFFFF;
                pps_last_len = (pps_cycles < PPS_CYCLES_MAX) ? pps_cycles + 1 : PPS_CYCLES_MAX;
                pps_cycles   = 0;
            end else if (pps_cycles < PPS_CYCLES_MAX) begin
                pps_cycles++;
            end
            pps_history[2] = pps_history[1];
            pps_history[1] = pps_history[0];
            pps_history[0] = pps_level;

            // Window close: host load at the edge that ends the win_close cycle
            if (pending_close >= 0 && cycle == pending_close + 2)
                close_window();

            // Frame
            if (frame_count == frame_period - 1) begin
                frame_count      = 0;
                frame_period     = (conv_period < 40) ? 40 : conv_period;
                previous_capture = frame_capture;
                frame_capture    = ctrl[1];
            end else begin
                frame_count++;
            end
            if (frame_count == 37)
                adc_valid(sign16(adc0), sign16(adc1));

            // Front end outputs due in this cycle
            while (output_cycle.size() > 0 && output_cycle[0] == cycle) begin
                cplx_t sample[2];
                sample[0] = output_sample0.pop_front();
                sample[1] = output_sample1.pop_front();
                void'(output_cycle.pop_front());
                accept_sample(sample);
            end

            // Register writes of this edge
            while (write_edge.size() > 0 && write_edge[0] <= cycle) begin
                longint due;
                int     address;
                int     data;
                due     = write_edge.pop_front();
                address = write_address.pop_front();
                data    = write_data.pop_front();
                if (due == cycle)
                    host_write(address, data);
            end

            frame_start = (frame_count == 0);
            irq_pin     = irq_next;
            irq_next    = irq_condition();
        endfunction

        // pps_history holds the pin as sampled at the last three edges, so
        // the synchronized level of this edge is entry 1 and its value one
        // cycle earlier entry 2. PPS_FALL acts with its value before the
        // writes of this edge. The history starts high, so a pulse already
        // high at the release is not an edge.
        function bit pps_edge();
            bit fall     = ctrl[3];
            bit level    = pps_history[1];
            bit previous = pps_history[2];
            return (level ^ fall) & ~(previous ^ fall);
        endfunction

        function void adc_valid(int x0, int x1);
            cplx_t sample[2];
            bit    done;
            bit    capture_start;

            capture_start = frame_capture && !previous_capture;
            if (frame_capture != previous_capture) begin
                front_end[0].restart();
                front_end[1].restart();
                previous_capture = frame_capture;
            end
            // A decimated output still in flight when capture starts is dropped.
            if (capture_start && cycle - last_decimated_cycle < DECIMATED_DELAY) begin
                for (int k = 0; k < output_cycle.size(); k++) begin
                    if (output_cycle[k] == last_decimated_cycle + DECIMATED_DELAY) begin
                        output_cycle.delete(k);
                        output_sample0.delete(k);
                        output_sample1.delete(k);
                        break;
                    end
                end
            end
            done = front_end[0].step(x0, frame_capture, sample[0]);
            void'(front_end[1].step(x1, frame_capture, sample[1]));
            if (done) begin
                output_cycle.push_back(cycle + (frame_capture ? CAPTURE_DELAY : DECIMATED_DELAY));
                output_sample0.push_back(sample[0]);
                output_sample1.push_back(sample[1]);
                if (!frame_capture)
                    last_decimated_cycle = cycle;
            end
        endfunction

        function void accept_sample(cplx_t sample[2]);
            if (cycle < reset_cycle + 520) begin
                if (cycle >= reset_cycle + 505)
                    fail("front end output too close to the end of the clear");
                return;
            end
            if (loop_active)
                staged++;
            if (staging_limit_pass >= 0) begin
                if (staged > 512)
                    fail("sample discarded at the staging limit, which the model does not follow");
            end else if (staged >= 440) begin
                fail("staging store near its limit, the pass starts are not predictable");
            end
            residual_write(sample);
            accepted++;
            if (window_timer == HOP - 1) begin
                window_timer = 0;
                closes++;
                if (ctrl[0] && closes >= 3 && !loop_active) begin
                    pending_close = cycle;
                    stamp_close();
                end else if (ctrl[0] && closes >= 3) begin
                    fail("window closes while the previous loop may still run");
                end
            end else begin
                window_timer++;
            end
        endfunction

        // The loop runs at the close, so later samples simply overwrite
        // the oldest positions, as the move after the loop does.
        function void residual_write(cplx_t sample[2]);
            if (loop_active) begin
                pending_samples.push_back(sample[0]);
                pending_samples.push_back(sample[1]);
                pending_positions.push_back(write_pointer);
            end else begin
                residual[0][write_pointer] = sample[0];
                residual[1][write_pointer] = sample[1];
            end
            write_pointer = (write_pointer + 1) % WINDOW;
        endfunction

        cplx_t pending_samples[$];
        int    pending_positions[$];

        // ------------------------------------------------------------------
        // Host interface
        // ------------------------------------------------------------------
        function void host_write(int address, int data);
            if (address == REG_CTRL)
                ctrl = data & 15;
            else if (address == REG_FLAGS && data[0])
                overflow = 1'b0;
            else if (address == REG_CONV_PERIOD)
                conv_period = data & 8'hFF;
            else if (address == REG_THRESHOLD)
                shadow.threshold = data & 16'hFFFF;
            else if (address == REG_SHIFTS)
                shadow.shifts = data & 6'h3F;
            else if (address == REG_PASSES)
                shadow.passes = data & 4'hF;
            else if (address == REG_COMMIT)
                commit = data & 1;
            else if (address == REG_THRESH_EXP)
                shadow.thresh_exp = data & 6'h3F;
            else if (address >= REG_PRE_CODE && address < REG_PRE_CODE + 8) begin
                for (int b = 0; b < 16; b++) begin
                    int chip = 16 * (address - REG_PRE_CODE) + b;
                    if (chip < 127)
                        shadow.pre_code[chip] = data[b];
                end
                code_written = 1'b1;
            end else if (address >= REG_DATA_CODE && address < REG_DATA_CODE + 2) begin
                for (int b = 0; b < 16; b++) begin
                    int chip = 16 * (address - REG_DATA_CODE) + b;
                    if (chip < 31)
                        shadow.data_code[chip] = data[b];
                end
            end else if (address >= REG_DOPPLER && address < REG_DOPPLER + 32)
                shadow.doppler[address - REG_DOPPLER] = data & 8'hFF;
            else if (address == REG_REC_POP) begin
                if (loop_active)
                    fail("record popped while a loop runs");
                if (queue.size() > 0)
                    void'(queue.pop_front());
            end
        endfunction

        // Expected read value. Bits clear in mask are not checked.
        function void host_read(int address, output int value, output int mask);
            mask  = 16'hFFFF;
            value = 0;
            if (address == REG_CHIP_ID)
                value = CHIP_ID;
            else if (address == REG_CTRL)
                value = ctrl;
            else if (address == REG_STATUS) begin
                value = (loop_active ? 1 : 0) | (ready ? 2 : 0) | ((commit != 0) ? 4 : 0)
                        | (queue.size() << 8) | (overflow ? 16'h2000 : 0);
                if (ready_pending && !ready_exact)
                    mask &= ~2;
                if (loop_active) begin
                    mask &= ~(16'h3F01);
                end else if (pending_close >= 0 && cycle <= pending_close + 3) begin
                    mask &= ~1;
                end
            end else if (address == REG_FLAGS) begin
                value = overflow;
                if (loop_active)
                    mask = 0;
            end else if (address == REG_CONV_PERIOD)
                value = conv_period;
            else if (address == REG_THRESHOLD)
                value = shadow.threshold;
            else if (address == REG_SHIFTS)
                value = shadow.shifts;
            else if (address == REG_PASSES)
                value = shadow.passes;
            else if (address == REG_COMMIT)
                value = commit;
            else if (address == REG_THRESH_EXP)
                value = shadow.thresh_exp;
            else if (address == REG_PPS_SECONDS)
                value = pps_seconds;
            else if (address == REG_PPS_LEN_HI)
                value = pps_last_len >> 16;
            else if (address == REG_PPS_LEN_LO)
                value = pps_last_len & 16'hFFFF;
            else if (address == REG_LOOKAHEAD) begin
                value = lookahead_register();
                if (loop_active)
                    mask = steady_bits(lookahead_before_loop, value);
            end else if (address == REG_DROPPED) begin
                value = dropped;
                if (loop_active)
                    mask = steady_bits(dropped_before_loop, value);
            end else if (address >= REG_PRE_CODE && address < REG_PRE_CODE + 8) begin
                for (int b = 0; b < 16; b++) begin
                    int chip = 16 * (address - REG_PRE_CODE) + b;
                    if (chip < 127)
                        value |= int'(shadow.pre_code[chip]) << b;
                end
            end else if (address >= REG_DATA_CODE && address < REG_DATA_CODE + 2) begin
                for (int b = 0; b < 16; b++) begin
                    int chip = 16 * (address - REG_DATA_CODE) + b;
                    if (chip < 31)
                        value |= int'(shadow.data_code[chip]) << b;
                end
            end else if (address >= REG_DOPPLER && address < REG_DOPPLER + 32)
                value = shadow.doppler[address - REG_DOPPLER];
            else if (address >= REG_REC && address < REG_REC + 11) begin
                if (loop_active && queue_before_loop == 0)
                    mask = 0;
                else if (queue.size() > 0)
                    value = record_word(queue[0], address - REG_REC);
            end
        endfunction

        // Look-ahead passes modulo 256, and saturated positions held at 255
        function int lookahead_register();
            int held = (saturated_positions > 255) ? 255 : saturated_positions;
            return ((lookahead_passes & 8'hFF) << 8) | held;
        endfunction

        // The chip counts at times of its own within a loop. Each byte only
        // counts up, so the bits above the highest one that differs between
        // the counts before and after the loop hold in every cycle of it.
        static function int steady_bits(int start_count, int end_count);
            int mask = 0;
            for (int index = 0; index < 2; index++) begin
                int difference = ((start_count ^ end_count) >> (8 * index)) & 8'hFF;
                mask |= ((8'hFF << bit_length(difference)) & 8'hFF) << (8 * index);
            end
            return mask;
        endfunction

        // Counts since reset for the checks of a run
        function void lookahead_counts(output int passes, output int add_back_count, output int saturated);
            passes         = lookahead_passes;
            add_back_count = add_backs;
            saturated      = saturated_positions;
        endfunction

        static function int record_word(record_t record, int index);
            case (index)
                0:       return record.tag_id;
                1:       return (record.hydro << 15) | (record.doppler & 8'hFF);
                2:       return record.arr_sec;
                3:       return (record.arr_cyc >> 16) & 11'h7FF;
                4:       return record.arr_cyc & 16'hFFFF;
                5, 6, 7, 8: return record.finger[index - 5];
                9:       return record.mag;
                default: return record.exponent;
            endcase
        endfunction

        // irq condition of this cycle, and whether a running loop leaves it open
        function bit irq_condition();
            return ctrl[2] && (queue.size() != 0 || overflow);
        endfunction

        function bit irq_condition_before_loop();
            return ctrl[2] && (queue_before_loop != 0 || overflow_before_loop);
        endfunction

        // The bench saw STATUS bit 0 low, so the loop and its move are over
        // by now.
        function void loop_seen_ended();
            if (!loop_active)
                return;
            loop_active = 1'b0;
            if (ready_pending && cycle >= ready_cycle) begin
                ready         = 1'b1;
                ready_pending = 1'b0;
            end
            while (pending_positions.size() > 0) begin
                int position = pending_positions.pop_front();
                residual[0][position] = pending_samples.pop_front();
                residual[1][position] = pending_samples.pop_front();
            end
            if (staging_limit_pass >= 0 && staged < 448)
                fail($sformatf("loop was to end at the staging limit, but only %0d samples were staged", staged));
            staging_limit_pass = -1;
            staged = 0;
        endfunction

        // A pass has no specified length, so the model cannot tell when 448
        // samples are staged. A run that stages them well inside a known
        // pass of the next loop names that pass here.
        function void end_next_loop_at_staging_limit(int loop_pass);
            staging_limit_next = loop_pass;
        endfunction

        // ------------------------------------------------------------------
        // Window close and pass loop
        // ------------------------------------------------------------------
        function void close_window();
            int  time_cycles;
            int  time_seconds;
            int  time_length;
            int  sample_period;
            bit  code_changed;

            time_seconds  = close_seconds;
            time_cycles   = close_cycles;
            time_length   = close_length;
            sample_period = close_period;
            close_sample_cycle = pending_close;
            pending_close = -1;

            code_changed = 1'b0;
            if (commit != 0) begin
                active.copy(shadow);
                code_changed = code_written;
                code_written = 1'b0;
                commit       = 0;
            end

            searched_windows++;
            window_base           = write_pointer;
            queue_before_loop     = queue.size();
            overflow_before_loop  = overflow;
            dropped_before_loop   = dropped;
            lookahead_before_loop = lookahead_register();
            loop_active           = 1'b1;
            loop_close_cycle      = cycle;
            staged                = 0;
            staging_limit_pass    = staging_limit_next;
            staging_limit_next    = -1;
            if (code_changed) begin
                correlator.load_preamble(active.pre_code);
                ready         = 1'b0;
                ready_pending = 1'b1;
                ready_exact   = 1'b0;
                ready_cycle   = cycle;
            end
            if (verbose)
                $display("MODEL cycle %0d: window %0d searched, base %0d", cycle, searched_windows, window_base);
            run_loop(time_seconds, time_cycles, time_length, sample_period);
        endfunction

        // Sample period of the frame that delivered the closing sample.
        // The time base itself is taken two cycles later, in
        // close_window().
        int close_period;

        int close_seconds;
        int close_cycles;
        int close_length;
        function void stamp_close();
            close_seconds = pps_seconds;
            close_cycles  = pps_cycles;
            close_length  = pps_last_len;
            close_period = frame_capture ? frame_period : 30 * frame_period;
        endfunction

        function void run_loop(int seconds, int cycles, int length, int sample_period);
            int loop_passes = 0;
            bit limit_reached = 1'b0;

            for (int hydro = 0; hydro < 2 && !limit_reached; hydro++) begin
                for (int pass = 0; pass < active.active_passes(); pass++) begin
                    cplx_t   window[WINDOW];
                    record_t record;
                    if (loop_passes == staging_limit_pass) begin
                        limit_reached = 1'b1;
                        if (verbose)
                            $display("MODEL hydrophone %0d pass %0d: loop ends at the staging limit", hydro, pass);
                        break;
                    end
                    loop_passes++;
                    for (int n = 0; n < WINDOW; n++)
                        window[n] = residual[hydro][(window_base + n) % WINDOW];
                    correlator.forward(window);
                    for (int index = 0; index < active.active_shifts(); index++)
                        correlator.shift(sign8(active.doppler[index]), index);
                    if (!tag_found())
                        break;
                    if (lookahead_chosen(pass)) begin
                        lookahead_pass(hydro, pass);
                        continue;
                    end
                    accepted_pass(hydro, record);
                    arrival(record, seconds, cycles, length, sample_period);
                    if (verbose)
                        $display("MODEL hydrophone %0d pass %0d: id %04h lag %0d doppler %0d fingers %0d %0d %0d %0d mag %0d exp %0d",
                                 hydro, pass, record.tag_id, record.finger[0], sign8(record.doppler),
                                 record.finger[0], record.finger[1], record.finger[2], record.finger[3],
                                 record.mag, record.exponent);
                    if (queue.size() < QUEUE_SIZE) begin
                        queue.push_back(record);
                    end else begin
                        overflow = 1'b1;
                        dropped  = (dropped + 1) & 8'hFF;
                    end
                end

                // Add-back before the next hydrophone or the move
                if (store.full)
                    add_back(hydro);
            end
            if (staging_limit_pass >= 0 && !limit_reached)
                fail($sformatf("loop ended after %0d passes, before the staging limit set for pass %0d", loop_passes,
                               staging_limit_pass));
        endfunction

        function void arrival(ref record_t record, input int seconds, input int cycles, input int length,
                              input int sample_period);
            longint arrival_cycles;
            int     arrival_seconds;
            arrival_cycles  = longint'(cycles) - longint'(2047 - record.finger[0]) * sample_period;
            arrival_seconds = seconds;
            while (arrival_cycles < 0) begin
                arrival_cycles += (length != 0) ? length : (1 << 27);
                arrival_seconds = (arrival_seconds - 1) & 16'hFFFF;
            end
            record.arr_cyc = int'(arrival_cycles);
            record.arr_sec = arrival_seconds;
        endfunction

        // ------------------------------------------------------------------
        // Threshold and fingers
        // ------------------------------------------------------------------
        function bit passes_threshold(int mag, int exponent);
            logic [127:0] value;
            logic [127:0] limit;
            value = 128'(mag) << exponent;
            limit = 128'(active.threshold) << active.thresh_exp;
            return value >= limit;
        endfunction

        // The accepted list alone decides whether a tag is found.
        function bit tag_found();
            return correlator.peak_count[LIST_ACCEPTED] > 0
                   && passes_threshold(correlator.peak_mag[LIST_ACCEPTED][0], correlator.peak_exp);
        endfunction

        // A look-ahead burst takes finger 0 only when it is stronger than the
        // accepted tag, lies over it, finds the store empty and leaves at
        // least one pass of this hydrophone after its own.
        function bit lookahead_chosen(int pass);
            int ahead_mag;
            int ahead_lag;
            if (correlator.peak_count[LIST_AHEAD] == 0 || store.full || pass >= active.active_passes() - 1)
                return 0;
            ahead_mag = correlator.peak_mag[LIST_AHEAD][0];
            ahead_lag = correlator.peak_lag[LIST_AHEAD][0];
            return passes_threshold(ahead_mag, correlator.peak_exp)
                   && ahead_mag > correlator.peak_mag[LIST_ACCEPTED][0]
                   && ahead_lag < correlator.peak_lag[LIST_ACCEPTED][0] + BURST;
        endfunction

        // Finger 0 is entry 0 of the list, the others come from the same list.
        function void select_fingers(int list, output int finger_lag[4], output int partner[4], output int fingers,
                                     output int shift0);
            int lag0;

            lag0       = correlator.peak_lag[list][0];
            shift0     = correlator.peak_shift[list][0];
            finger_lag = '{lag0, NO_FINGER, NO_FINGER, NO_FINGER};
            partner    = '{-1, -1, -1, -1};
            fingers    = 1;

            for (int e = 1; e < correlator.peak_count[list] && fingers < 4; e++) begin
                int lag = correlator.peak_lag[list][e];
                int distance = (lag > lag0) ? lag - lag0 : lag0 - lag;
                int neighbours = 0;
                int neighbour = -1;
                if (!passes_threshold(correlator.peak_mag[list][e], correlator.peak_exp))
                    continue;
                if (correlator.peak_shift[list][e] != shift0 || distance > 16)
                    continue;
                for (int f = 0; f < fingers; f++) begin
                    if (finger_lag[f] == lag + 1 || finger_lag[f] == lag - 1) begin
                        neighbours++;
                        neighbour = f;
                    end
                end
                if (neighbours == 0) begin
                    finger_lag[fingers] = lag;
                    fingers++;
                end else if (neighbours == 1 && partner[neighbour] < 0) begin
                    finger_lag[fingers] = lag;
                    partner[fingers]    = neighbour;
                    partner[neighbour]  = fingers;
                    fingers++;
                end
            end
        endfunction

        static function void finger_span(int finger_lag[4], int fingers, output int lag_min, output int lag_max);
            lag_min = finger_lag[0];
            lag_max = finger_lag[0];
            for (int f = 1; f < fingers; f++) begin
                if (finger_lag[f] < lag_min)
                    lag_min = finger_lag[f];
                if (finger_lag[f] > lag_max)
                    lag_max = finger_lag[f];
            end
        endfunction

        // ------------------------------------------------------------------
        // Accepted pass
        // ------------------------------------------------------------------
        function void accepted_pass(int hydro, output record_t record);
            int     finger_lag[4];
            int     partner[4];
            int     fingers;
            int     shift0;
            int     doppler;
            longint despread[4][SEGMENTS][2];
            longint gain[4][SEGMENTS][2];
            longint turn_i;
            longint turn_q;

            select_fingers(LIST_ACCEPTED, finger_lag, partner, fingers, shift0);
            doppler = sign8(active.doppler[shift0]);
            despread_burst(hydro, finger_lag, fingers, doppler, despread);
            record.tag_id = detect_bits(despread, fingers, DATA_BITS, turn_i, turn_q);

            for (int f = 0; f < fingers; f++)
                for (int s = 0; s < SEGMENTS; s++)
                    for (int part = 0; part < 2; part++)
                        gain[f][s][part] = segment_gain(despread, partner, f, s, part);
            void'(regenerate(hydro, finger_lag, fingers, doppler, gain, -1));

            record.hydro    = hydro;
            record.doppler  = doppler & 8'hFF;
            record.finger   = finger_lag;
            record.mag      = correlator.peak_mag[LIST_ACCEPTED][0];
            record.exponent = correlator.peak_exp;
        endfunction

        // ------------------------------------------------------------------
        // Look-ahead pass, store and add-back
        // ------------------------------------------------------------------
        function void lookahead_pass(int hydro, int pass);
            int     finger_lag[4];
            int     partner[4];
            int     fingers;
            int     shift0;
            int     lag_min;
            int     lag_max;
            int     segments;
            int     saturated;
            longint despread[4][SEGMENTS][2];
            longint turn_i;
            longint turn_q;

            select_fingers(LIST_AHEAD, finger_lag, partner, fingers, shift0);
            lookahead_offered = correlator.offered;
            store.doppler = sign8(active.doppler[shift0]);
            despread_burst(hydro, finger_lag, fingers, store.doppler, despread);
            finger_span(finger_lag, fingers, lag_min, lag_max);

            // Segments that start inside the window, the last of them cut
            segments = 0;
            while (segments < SEGMENTS && lag_min + segment_start(segments) <= WINDOW - 1)
                segments++;
            store.bits = detect_bits(despread, fingers, segments - 4, turn_i, turn_q);

            store.full  = 1'b1;
            store.count = fingers;
            store.lag   = finger_lag;
            store.turn  = cordic_turn(turn_i, turn_q);
            for (int f = 0; f < 4; f++) begin
                for (int part = 0; part < 2; part++) begin
                    longint sum = 0;
                    if (f < fingers)
                        for (int s = 0; s < 4; s++)
                            sum += segment_gain(despread, partner, f, s, part);
                    store.gain[f][part] = int'((sum + 2) >>> 2);
                end
            end

            saturated = apply_store(hydro, -1);
            lookahead_passes++;
            if (verbose)
                $display("MODEL hydrophone %0d pass %0d: look-ahead lag %0d doppler %0d fingers %0d %0d %0d %0d segments %0d bits %04h turn %0d gain %0d %0d saturated %0d",
                         hydro, pass, finger_lag[0], store.doppler, finger_lag[0], finger_lag[1], finger_lag[2],
                         finger_lag[3], segments, store.bits, store.turn, store.gain[0][0], store.gain[0][1],
                         saturated);
        endfunction

        function void add_back(int hydro);
            int saturated;
            saturated  = apply_store(hydro, 1);
            store.full = 1'b0;
            add_backs++;
            if (verbose)
                $display("MODEL hydrophone %0d: add-back at lag %0d, saturated %0d", hydro, store.lag[0], saturated);
        endfunction

        // The stored gain of each finger, turned to the segment and given
        // the decided symbol, regenerates the burst for the subtraction
        // (direction -1) and the add-back (+1).
        function int apply_store(int hydro, int direction);
            longint gain[4][SEGMENTS][2];
            int     saturated;

            for (int f = 0; f < store.count; f++) begin
                int symbol = 1;
                for (int s = 0; s < SEGMENTS; s++) begin
                    int     t;
                    int     c;
                    int     sine;
                    longint turned[2];
                    if (s >= 4 && store.bits[15 - (s - 4)])
                        symbol = -symbol;
                    t    = ((store.turn * (2 * s - 3) + 64) >>> 7) & 8'hFF;
                    sine = rotation_sine(t);
                    c    = rotation_sine((t + 64) % 256);
                    turned[0] = (longint'(store.gain[f][0]) * c - longint'(store.gain[f][1]) * sine + 128) >>> 8;
                    turned[1] = (longint'(store.gain[f][1]) * c + longint'(store.gain[f][0]) * sine + 128) >>> 8;
                    gain[f][s][0] = saturate(symbol * turned[0], 18);
                    gain[f][s][1] = saturate(symbol * turned[1], 18);
                end
            end
            saturated = regenerate(hydro, store.lag, store.count, store.doppler, gain, direction);
            saturated_positions += saturated;
            return saturated;
        endfunction

        // Angle of (turn_i, turn_q) in units of 2 pi / 16384, by ten
        // vectoring steps from the third CORDIC angle on
        static function int cordic_turn(longint turn_i, longint turn_q);
            longint x;
            longint y;
            longint z;

            if (turn_i == 0)
                return 0;
            while (!(turn_i < 32768 && turn_q >= -32768 && turn_q < 32768)) begin
                turn_i = turn_i >>> 1;
                turn_q = turn_q >>> 1;
            end
            x = turn_i;
            y = turn_q;
            z = 0;
            for (int i = 2; i <= 11; i++) begin
                longint x_next;
                longint y_next;
                if (y >= 0) begin
                    x_next = x + (y >>> i);
                    y_next = y - (x >>> i);
                    z      = z + CORDIC_ANGLE[i - 2];
                end else begin
                    x_next = x - (y >>> i);
                    y_next = y + (x >>> i);
                    z      = z - CORDIC_ANGLE[i - 2];
                end
                x = x_next;
                y = y_next;
            end
            return int'((z > 511) ? 511 : (z < -512) ? -512 : z);
        endfunction

        // ------------------------------------------------------------------
        // RAKE and canceller
        // ------------------------------------------------------------------
        // Despread values of every finger and segment. A finger sums only
        // the samples up to window position 2,047, which cuts only a
        // look-ahead burst.
        function void despread_burst(int hydro, int finger_lag[4], int fingers, int doppler,
                                     output longint despread[4][SEGMENTS][2]);
            cplx_t v[WINDOW];

            for (int p = 0; p < WINDOW; p++) begin
                cplx_t x;
                int    t;
                int    c;
                int    s;
                x = residual[hydro][(window_base + p) % WINDOW];
                t = rotation_index(doppler, p);
                s = rotation_sine(t);
                c = rotation_sine((t + 64) % 256);
                v[p].re = int'((longint'(x.re) * c + longint'(x.im) * s + 128) >>> 8);
                v[p].im = int'((longint'(x.im) * c - longint'(x.re) * s + 128) >>> 8);
            end

            for (int f = 0; f < 4; f++) begin
                for (int s = 0; s < SEGMENTS; s++) begin
                    despread[f][s][0] = 0;
                    despread[f][s][1] = 0;
                    if (f >= fingers)
                        continue;
                    for (int m = segment_start(s); m < segment_start(s + 1); m++) begin
                        int chip;
                        if (finger_lag[f] + m > WINDOW - 1)
                            break;
                        chip = burst_chip(m, active.pre_code, active.data_code);
                        despread[f][s][0] += chip * v[finger_lag[f] + m].re;
                        despread[f][s][1] += chip * v[finger_lag[f] + m].im;
                    end
                end
            end
        endfunction

        // Differential detection of the first decided bits, in tag-ID order.
        // turn_i and turn_q add up the turn from segment to segment with
        // the data symbol removed.
        function int detect_bits(longint despread[4][SEGMENTS][2], int fingers, int decided, output longint turn_i,
                                 output longint turn_q);
            int bits;
            int shift_bits;

            begin
                longint reference = magnitude_code(despread[0][3][0]);
                longint other     = magnitude_code(despread[0][3][1]);
                int     n         = bit_length((reference > other) ? reference : other);
                shift_bits = (n > 9) ? n - 9 : 0;
            end
            bits   = 0;
            turn_i = 0;
            turn_q = 0;
            for (int b = 0; b < decided; b++) begin
                longint metric = 0;
                longint quadrature = 0;
                int     s = b + 4;
                for (int f = 0; f < fingers; f++) begin
                    longint r[2];
                    longint z[2];
                    for (int part = 0; part < 2; part++) begin
                        r[part] = saturate(despread[f][s - 1][part] >>> shift_bits, 10);
                        z[part] = saturate(despread[f][s][part] >>> shift_bits, 16);
                    end
                    metric += r[0] * z[0] + r[1] * z[1];
                    quadrature += r[0] * z[1] - r[1] * z[0];
                end
                if (metric < 0)
                    bits |= 1 << (15 - b);
                turn_i += ((metric < 0) ? -metric : metric) >>> 8;
                turn_q += ((metric < 0) ? -quadrature : quadrature) >>> 8;
            end
            return bits;
        endfunction

        // Gain of one finger and segment, joint for two partners
        static function longint segment_gain(longint despread[4][SEGMENTS][2], int partner[4], int f, int s, int part);
            int     chips = (s < 3) ? 32 : 31;
            int     k;
            longint w;
            if (partner[f] < 0) begin
                k = (chips == 32) ? 1024 : 1057;
                w = despread[f][s][part];
            end else begin
                k = (chips == 32) ? 683 : 705;
                w = 2 * despread[f][s][part] - despread[partner[f]][s][part];
            end
            return ((w >>> 6) * k + 512) >>> 10;
        endfunction

        // Regenerated burst, turned back by the rotation and taken from
        // (direction -1) or added to (+1) the window up to position 2,047.
        // Returns the positions that saturated.
        function int regenerate(int hydro, int finger_lag[4], int fingers, int doppler,
                                longint gain[4][SEGMENTS][2], int direction);
            int lag_min;
            int lag_max;
            int last;
            int saturated;

            finger_span(finger_lag, fingers, lag_min, lag_max);
            last      = (lag_max + BURST - 1 < WINDOW) ? lag_max + BURST - 1 : WINDOW - 1;
            saturated = 0;
            for (int p = lag_min; p <= last; p++) begin
                longint regen[2];
                int     t;
                int     c;
                int     s;
                longint r_re;
                longint r_im;
                longint sum_re;
                longint sum_im;
                int     position;
                regen = '{0, 0};
                for (int f = 0; f < fingers; f++) begin
                    int m = p - finger_lag[f];
                    if (m >= 0 && m < BURST) begin
                        int chip = burst_chip(m, active.pre_code, active.data_code);
                        regen[0] += chip * gain[f][segment_of(m)][0];
                        regen[1] += chip * gain[f][segment_of(m)][1];
                    end
                end
                t = rotation_index(doppler, p);
                s = rotation_sine(t);
                c = rotation_sine((t + 64) % 256);
                r_re = (regen[0] * c - regen[1] * s + 128) >>> 8;
                r_im = (regen[1] * c + regen[0] * s + 128) >>> 8;
                position = (window_base + p) % WINDOW;
                sum_re   = longint'(residual[hydro][position].re) + direction * r_re;
                sum_im   = longint'(residual[hydro][position].im) + direction * r_im;
                residual[hydro][position].re = sat16(sum_re);
                residual[hydro][position].im = sat16(sum_im);
                if (sat16(sum_re) != sum_re || sat16(sum_im) != sum_im)
                    saturated++;
            end
            return saturated;
        endfunction

        static function longint magnitude_code(longint value);
            return (value >= 0) ? value : -value - 1;
        endfunction
    endclass

endpackage
