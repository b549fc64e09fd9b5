// =============================================================================
// group_scoreboard.sv : row-group slot states of the tile ring
// =============================================================================

module group_scoreboard
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          tile_reset,
    input  logic                          test_enable,

    // Fill router
    input  logic                          allocate,
    input  logic [3:0]                    allocate_slot,
    input  logic [8:0]                    allocate_group,
    input  logic                          complete,
    input  logic [3:0]                    complete_slot,
    output logic [GROUP_SLOTS-1:0]        slot_free,

    // Scheduler
    input  logic                          release_group,
    output logic [15:0]                   resident_groups
);

    typedef enum logic [1:0] {
        FREE     = 2'd0,
        FILLING  = 2'd1,
        RESIDENT = 2'd2
    } slot_state_t;

    slot_state_t [GROUP_SLOTS-1:0]        state;
    /* verilator lint_off MULTIDRIVEN */
    logic [GROUP_SLOTS-1:0][8:0]          group;
    /* verilator lint_on MULTIDRIVEN */
    logic [8:0]                           oldest;
    logic [3:0]                           oldest_slot;

    // -------------------------------------------------------------------------
    // Slot states
    // -------------------------------------------------------------------------

    // A group can be released before its last word is written, by advance
    // cells that read nothing of it. Its slot then stays filling and turns
    // free, not resident, when the group completes, since no cell will read
    // it and the next group for the slot waits for it to be free.
    logic [8:0]                           complete_distance;
    logic                                 complete_released;

    assign complete_distance = group[complete_slot] - oldest;
    assign complete_released = complete_distance[8] | (release_group & (complete_slot == oldest_slot));

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            state <= {GROUP_SLOTS{FREE}};
        end else begin
            if (allocate) begin
                state[allocate_slot] <= FILLING;
            end
            if (complete) begin
                state[complete_slot] <= complete_released ? FREE : RESIDENT;
            end
            if (release_group && state[oldest_slot] == RESIDENT) begin
                state[oldest_slot] <= FREE;
            end
        end
    end

    // Oldest group
    logic                                 release_enable;
    logic                                 release_clock;

    assign release_enable = release_group | ~reset_n | tile_reset;

    bgs_clock_gate u_release_clock_gate (
        .clock       (clock),
        .enable      (release_enable),
        .test_enable (test_enable),
        .gated_clock (release_clock)
    );

    always_ff @(posedge release_clock) begin
        if (!reset_n || tile_reset) begin
            oldest      <= '0;
            oldest_slot <= '0;
        end else begin
            oldest      <= oldest + 1'b1;
            oldest_slot <= (32'(oldest_slot) == GROUP_SLOTS - 1) ? 4'd0 : oldest_slot + 1'b1;
        end
    end

    // Group number of each slot
    for (genvar s = 0; s < GROUP_SLOTS; s++) begin : g_group
        logic group_enable;
        logic group_clock;

        assign group_enable = allocate & (allocate_slot == 4'(s));

        bgs_clock_gate u_group_clock_gate (
            .clock       (clock),
            .enable      (group_enable),
            .test_enable (test_enable),
            .gated_clock (group_clock)
        );

        always_ff @(posedge group_clock) begin
            group[s] <= allocate_group;
        end
    end

    always_comb begin
        for (int s = 0; s < GROUP_SLOTS; s++) begin
            slot_free[s] = (state[s] == FREE);
        end
    end

    // -------------------------------------------------------------------------
    // Resident groups from the oldest one on
    // -------------------------------------------------------------------------

    // Bit g tells that the group whose number is g mod 16 is resident, for
    // the twelve groups from the oldest one on. The bits are registered, so
    // they trail the states by one cycle. A group only turns free by a
    // release, which never touches a group that a waiting cell needs, so the
    // lag only delays entry.
    logic [15:0]                          resident_next;

    always_comb begin
        resident_next = '0;
        for (int s = 0; s < GROUP_SLOTS; s++) begin
            logic [3:0] distance;
            distance = (s >= 32'(oldest_slot)) ? 4'(s - 32'(oldest_slot)) : 4'(s + GROUP_SLOTS - 32'(oldest_slot));
            if (state[s] == RESIDENT && group[s] == oldest + 9'(distance)) begin
                resident_next[group[s][3:0]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            resident_groups <= '0;
        end else begin
            resident_groups <= resident_next;
        end
    end

endmodule
