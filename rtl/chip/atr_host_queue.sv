// ------------------------------------------------------------------
// atr_host_queue.sv      Record queue of 16 entries
// ------------------------------------------------------------------
module atr_host_queue #(
    parameter int WIDTH = 134
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,

    output logic [WIDTH-1:0] head,
    output logic             head_valid,
    output logic [4:0]       count,
    output logic             dropped
);

    // Records enter at entry 15 and move down one entry a cycle into
    // any free entry below, so the head is always entry 0 and no
    // entry needs a data multiplexer.
    logic [WIDTH-1:0] entry [16];
    logic [15:0]      valid;
    logic [15:0]      free;
    logic [15:0]      load;
    logic             accept;
    logic             take;

    // ==============================================================
    // Count
    // ==============================================================

    // A push is judged on the count at the start of the cycle, so a
    // push into a full queue is dropped even with a pop.
    assign accept  = push & (count != 5'd16);
    assign take    = pop & valid[0];
    assign dropped = push & (count == 5'd16);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 5'd0;
        end else if (accept & ~take) begin
            count <= count + 5'd1;
        end else if (take & ~accept) begin
            count <= count - 5'd1;
        end
    end

    // ==============================================================
    // Entries
    // ==============================================================

    // An entry is free when it is empty, or when its record leaves in
    // this cycle, taken by the host or moved down.
    assign free[0] = ~valid[0] | take;
    for (genvar slot = 1; slot < 16; slot++) begin : g_free
        assign free[slot] = ~valid[slot] | load[slot-1];
    end

    for (genvar slot = 0; slot < 15; slot++) begin : g_load
        assign load[slot] = valid[slot+1] & free[slot];
    end
    assign load[15] = accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= load | (valid & ~free);
        end
    end

    for (genvar slot = 0; slot < 16; slot++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] value;

        atr_clock_gate u_gate (
            .clk       (clk),
            .enable    (load[slot]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        if (slot == 15) begin : g_tail
            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= push_data;
                end
            end
        end else begin : g_body
            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= entry[slot+1];
                end
            end
        end

        assign entry[slot] = value;
    end

    assign head       = entry[0];
    assign head_valid = valid[0];

endmodule
