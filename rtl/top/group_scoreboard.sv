// =============================================================================
// group_scoreboard.sv : row-group slot states of the tile ring
// =============================================================================

module group_scoreboard
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          tile_reset,

    // Fill router
    input  logic                          allocate,
    input  logic [3:0]                    allocate_slot,
    input  logic [8:0]                    allocate_group,
    input  logic                          complete,
    input  logic [3:0]                    complete_slot,
    output logic [GROUP_SLOTS-1:0]        slot_free,

    // Scheduler
    input  logic                          release_group,
    output logic [8:0]                    resident_base,
    output logic [GROUP_SLOTS-1:0]        resident_window
);

    typedef enum logic [1:0] {
        FREE     = 2'd0,
        FILLING  = 2'd1,
        RESIDENT = 2'd2
    } slot_state_t;

    slot_state_t [GROUP_SLOTS-1:0]        state;
    logic [GROUP_SLOTS-1:0][8:0]          group;
    logic [8:0]                           oldest;
    logic [3:0]                           oldest_slot;

    // -------------------------------------------------------------------------
    // Slot states
    // -------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            state       <= {GROUP_SLOTS{FREE}};
            oldest      <= '0;
            oldest_slot <= '0;
        end else begin
            if (allocate) begin
                state[allocate_slot] <= FILLING;
            end
            if (complete) begin
                state[complete_slot] <= RESIDENT;
            end
            if (release_group) begin
                state[oldest_slot] <= FREE;
                oldest             <= oldest + 1'b1;
                oldest_slot        <= (32'(oldest_slot) == GROUP_SLOTS - 1) ? 4'd0 : oldest_slot + 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (allocate) begin
            group[allocate_slot] <= allocate_group;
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

    // Bit k of the window tells that group oldest + k is resident. It is
    // registered with its base, so it trails the states by one cycle. A group
    // only turns free by a release, which never touches a group that a
    // waiting cell needs, so the lag only delays entry.
    logic [GROUP_SLOTS-1:0]               slot_holds;
    logic [GROUP_SLOTS-1:0]               window;

    always_comb begin
        for (int s = 0; s < GROUP_SLOTS; s++) begin
            logic [3:0] distance;
            distance      = (s >= 32'(oldest_slot)) ? 4'(s - 32'(oldest_slot)) : 4'(s + GROUP_SLOTS - 32'(oldest_slot));
            slot_holds[s] = (state[s] == RESIDENT) & (group[s] == oldest + 9'(distance));
        end
        for (int k = 0; k < GROUP_SLOTS; k++) begin
            window[k] = slot_holds[(32'(oldest_slot) + k) % GROUP_SLOTS];
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            resident_base   <= '0;
            resident_window <= '0;
        end else begin
            resident_base   <= oldest;
            resident_window <= window;
        end
    end

endmodule
