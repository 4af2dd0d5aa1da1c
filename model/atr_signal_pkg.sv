// ------------------------------------------------------------------
// atr_signal_pkg.sv      Tag bursts and hydrophone signals
// ------------------------------------------------------------------
package atr_signal_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    import atr_model_pkg::*;

    localparam real PI = 3.14159265358979323846;

    // ------------------------------------------------------------------
    // Noise generator
    // ------------------------------------------------------------------
    // Each word hashes the seed, a stream and an index, so it depends on
    // no call order. $urandom is not used, because each simulator draws
    // its own numbers for a seed, and the cases chosen with the model
    // under noise must hold in every simulator.
    localparam int STREAM_NOISE   = 0;
    localparam int STREAM_RAW     = 4;
    localparam int STREAM_GARBAGE = 6;

    function automatic int unsigned noise_word(int seed, int stream, int index);
        longint unsigned state;
        state = {32'(seed), 32'(index)} ^ (64'(stream) << 56);
        state = state + 64'h9E37_79B9_7F4A_7C15;
        state = (state ^ (state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        state = (state ^ (state >> 27)) * 64'h94D0_49BB_1331_11EB;
        state = state ^ (state >> 31);
        return state[63:32];
    endfunction

    // Uniform from -1 to 1 in steps of 1/1000
    function automatic real noise_uniform(int seed, int stream, int index);
        return real'(noise_word(seed, stream, index) % 2001) / 1000.0 - 1.0;
    endfunction

    // ------------------------------------------------------------------
    // One burst
    // ------------------------------------------------------------------
    // start is the baseband sample index (accepted samples since reset)
    // of burst sample 0, delay a fraction of a sample added to it, and
    // doppler the carrier offset in bins of the 2,048-point transform.
    class atr_tag;
        int           hydro;
        int           id;
        int           start;
        real          delay;
        real          doppler;
        real          amplitude;
        real          phase;
        logic [126:0] pre_code;
        logic [30:0]  data_code;
        int           symbol[DATA_BITS];

        function new(int hydro, int id, int start, real delay, real doppler, real amplitude, real phase = 0.0);
            int level = 1;
            this.hydro     = hydro;
            this.id        = id;
            this.start     = start;
            this.delay     = delay;
            this.doppler   = doppler;
            this.amplitude = amplitude;
            this.phase     = phase;
            pre_code       = default_pre_code();
            data_code      = default_data_code();
            for (int b = 0; b < DATA_BITS; b++) begin
                if (id[15 - b])
                    level = -level;
                symbol[b] = level;
            end
        endfunction

        function int chip_at(int sample);
            int chip;
            if (sample < 0 || sample >= BURST)
                return 0;
            chip = sample >> 1;
            if (chip < PRE_CHIPS)
                return pre_code[chip] ? 1 : -1;
            chip -= PRE_CHIPS;
            return symbol[chip / DATA_CHIPS] * (data_code[chip % DATA_CHIPS] ? 1 : -1);
        endfunction

        // Complex baseband value at sample index j
        function void value(int j, output real re, output real im);
            int  offset = j - start;
            real level;
            real angle;
            level = (1.0 - delay) * chip_at(offset) + delay * chip_at(offset - 1);
            if (level == 0.0) begin
                re = 0.0;
                im = 0.0;
                return;
            end
            angle = 2.0 * PI * doppler * offset / 2048.0 + phase;
            re = amplitude * level * $cos(angle);
            im = amplitude * level * $sin(angle);
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Scene of bursts and noise
    // ------------------------------------------------------------------
    class atr_scene;
        atr_tag tags[$];
        real    noise;
        int     seed;

        function new(int seed = 1, real noise = 0.0);
            this.seed  = seed;
            this.noise = noise;
        endfunction

        function atr_tag add(int hydro, int id, int start, real delay, real doppler, real amplitude,
                             real phase = 0.0);
            atr_tag tag = new(hydro, id, start, delay, doppler, amplitude, phase);
            tags.push_back(tag);
            return tag;
        endfunction

        function void clear();
            tags.delete();
        endfunction

        function void baseband(int hydro, int j, output real re, output real im);
            re = 0.0;
            im = 0.0;
            foreach (tags[k]) begin
                if (tags[k].hydro == hydro) begin
                    real tag_re;
                    real tag_im;
                    tags[k].value(j, tag_re, tag_im);
                    re += tag_re;
                    im += tag_im;
                end
            end
            if (noise > 0.0) begin
                re += noise * noise_uniform(seed, STREAM_NOISE + 2 * hydro, j);
                im += noise * noise_uniform(seed, STREAM_NOISE + 2 * hydro + 1, j);
            end
        endfunction

        // ADC value that the capture setting turns into the baseband value
        // plus an image 512 bins away: twice the real part of the value
        // turned forward by the mixer phase m.
        function logic [15:0] capture_value(int hydro, int j, int mixer_phase);
            real re;
            real im;
            real x;
            int  value;
            baseband(hydro, j, re, im);
            x = 2.0 * (re * $cos(PI * mixer_phase / 4.0) - im * $sin(PI * mixer_phase / 4.0));
            value = int'(x);
            if (value > 32767)
                value = 32767;
            if (value < -32768)
                value = -32768;
            return 16'(value);
        endfunction

        // Wide-band value for decimated periods, which only has to be
        // reproduced by the front end model.
        function logic [15:0] raw_value(int hydro, int frame);
            return 16'(int'(noise_word(seed, STREAM_RAW + hydro, frame) % 20001) - 10000);
        endfunction
    endclass

endpackage
