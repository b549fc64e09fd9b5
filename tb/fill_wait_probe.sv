// =============================================================================
// fill_wait_probe.sv : offered fill word waits against their definition
// =============================================================================

// Kept out of the sign-off benches, which see the design through the top's
// ports only. Bound into the fill router, it counts each offered word's wait
// as the interface specification defines it (section 5.2: the cycles in
// which the word has been offered and not written, 0 in the cycle after it
// is taken) and checks in every cycle that the router holds the word as due
// exactly when that count has reached 7 (section 5.4).
module fill_wait_probe
    import bgs_pkg::*;
(
    input logic                         clock,
    input logic                         reset_n,
    input logic                         tile_reset,
    input logic [FILL_AHEAD-1:0]        fill_offer,
    input logic                         take,
    input logic [FILL_AHEAD-1:0]        chosen,
    input logic                         fill_accept,
    input logic [FILL_AHEAD-1:0]        fill_accept_word,
    input logic [FILL_AHEAD-1:0][3:0]   word_wait
);

    localparam int DUE_WAIT = 7;

    int     wait_count [FILL_AHEAD];
    longint checked;
    longint due_checked [FILL_AHEAD];

    initial begin
        checked = 0;
        foreach (wait_count[w]) begin
            wait_count[w]  = 0;
            due_checked[w] = 0;
        end
    end

    always @(posedge clock) begin
        if (reset_n && !tile_reset) begin
            for (int w = 0; w < FILL_AHEAD; w++) begin
                if (fill_offer[w]) begin
                    bit due_rule;
                    bit due_held;
                    checked++;
                    due_rule = wait_count[w] >= DUE_WAIT;
                    due_held = 32'(word_wait[w]) >= DUE_WAIT;
                    if (due_rule) due_checked[w]++;
                    if (due_rule != due_held)
                        $error("fill wait probe: the word at place %0d has waited %0d cycles, but the router holds it %s",
                               w, wait_count[w], due_held ? "due" : "not due");
                end
            end
        end

        // Wait in the next cycle
        for (int w = 0; w < FILL_AHEAD; w++) begin
            if (take && chosen[w]) begin
                wait_count[w] = 0;
            end else if (fill_offer[w] && !(fill_accept && fill_accept_word[w])) begin
                wait_count[w]++;
            end
        end
    end

    final begin
        int unexercised;
        unexercised = 0;
        foreach (due_checked[w]) if (due_checked[w] == 0) unexercised++;
        $display("fill wait probe: %0d offered word cycles checked, %0d places never held a due word", checked, unexercised);
        // Runs whose fills are never held back name themselves with +no_due_fills
        if (unexercised != 0 && !$test$plusargs("no_due_fills")) $error("fill wait probe: a fill place never held a due word");
    end

endmodule

bind fill_router fill_wait_probe u_fill_wait_probe (.*);
