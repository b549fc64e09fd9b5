// =============================================================================
// bank_scheduler.sv : four-sample window bank scheduler
// =============================================================================

module bank_scheduler
    import bgs_pkg::*;
(
    input  logic                               clock,
    input  logic                               reset_n,
    input  logic                               test_enable,

    // Cell from the tap generator
    input  logic                               cell_valid,
    output logic                               cell_ready,
    input  logic [2:0][BANKS-1:0]              cell_request,
    // Level 1 and 2 words carry constant top bits, which are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0][3:0][7:0]               cell_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0][3:0][7:0]               cell_weight,
    input  logic [15:0]                        cell_groups,
    input  logic                               cell_advance,
    input  logic                               cell_frame_start,
    input  logic                               cell_error,

    // Scoreboard
    input  logic [15:0]                        resident_groups,
    output logic                               release_group,

    // Fill router
    input  logic [FILL_AHEAD-1:0]              fill_offer,
    input  logic [FILL_AHEAD-1:0][2:0]         fill_offer_bank,
    input  logic [FILL_AHEAD-1:0][7:0]         fill_offer_address,
    input  logic [FILL_AHEAD-1:0][FILL_AHEAD-1:0] fill_offer_older,
    input  logic [BANKS-1:0]                   fill_escalate,
    output logic [BANKS-1:0][SLOTS-1:0]        bank_need,
    output logic                               fill_accept,
    output logic [FILL_AHEAD-1:0]              fill_accept_word,

    // Prior sampler
    input  logic                               prior_available,
    input  logic [31:0]                        prior_sample,
    output logic                               prior_take,

    // Output assembler
    input  logic                               credit_return,

    // Grant bus
    output logic [BANKS-1:0]                   grant_bank_enable,
    output logic [BANKS-1:0][7:0]              grant_bank_address,
    output logic [LANE_GROUPS-1:0]             grant_lane_valid,
    output logic [LANE_GROUPS-1:0][2:0]        grant_lane_bank,
    output logic [LANE_GROUPS-1:0][1:0]        grant_lane_slot,
    output logic [LANE_GROUPS-1:0][7:0]        grant_lane_weight,
    output logic                               fill_valid,
    output logic [2:0]                         fill_bank,
    output logic [7:0]                         fill_address,
    output logic                               retire_valid,
    output logic [1:0]                         retire_slot,
    output logic [31:0]                        retire_prior,
    output logic                               retire_frame_start,
    output logic                               retire_error
);

    localparam int POINTER_BITS = $clog2(SLOTS);
    localparam int RANK_BITS    = $clog2(BANKS);
    localparam int CREDIT_BITS  = $clog2(OUT_DEPTH + 1);
    localparam int SHARED_TAPS  = 1;
    localparam int CANDIDATES   = (SLOTS - 1) * BANKS;

    // -------------------------------------------------------------------------
    // Window state
    // -------------------------------------------------------------------------

    logic [SLOTS-1:0]                     slot_valid;
    logic [SLOTS-1:0][2:0][BANKS-1:0]     slot_pending;
    /* verilator lint_off MULTIDRIVEN */
    logic [SLOTS-1:0][3:0][7:0]           slot_word0;
    logic [SLOTS-1:0][3:0][5:0]           slot_word1;
    logic [SLOTS-1:0][3:0][3:0]           slot_word2;
    logic [SLOTS-1:0][2:0][3:0][7:0]      slot_weight;
    logic [SLOTS-1:0]                     slot_advance;
    logic [SLOTS-1:0]                     slot_frame_start;
    logic [SLOTS-1:0]                     slot_error;
    /* verilator lint_on MULTIDRIVEN */
    logic [POINTER_BITS-1:0]              head;
    logic [SLOTS-1:0]                     head_select;
    logic [POINTER_BITS-1:0]              tail;
    logic [CREDIT_BITS-1:0]               credits;

    // -------------------------------------------------------------------------
    // Requests by bank
    // -------------------------------------------------------------------------

    // Lowest level first among one cell's taps on a bank, which is the lowest
    // tap index because the four taps of a level lie in four banks.
    logic [SLOTS-1:0][BANKS-1:0]          slot_request;
    logic [SLOTS-1:0][BANKS-1:0][2:0]     first_level;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            for (int b = 0; b < BANKS; b++) begin
                slot_request[i][b]   = slot_valid[i] & (slot_pending[i][0][b] | slot_pending[i][1][b] | slot_pending[i][2][b]) & ~fill_escalate[b];
                first_level[i][b][0] = slot_pending[i][0][b];
                first_level[i][b][1] = slot_pending[i][1][b] & ~slot_pending[i][0][b];
                first_level[i][b][2] = slot_pending[i][2][b] & ~slot_pending[i][1][b] & ~slot_pending[i][0][b];
            end
        end
    end

    // Bit a of a bank's need is set when a cell of age a or older requests
    // the bank. It comes from registered state ahead of the escalated mask,
    // so the fill router's choice stays off the grant loop. The ages come
    // from a one-hot copy of the head pointer (head_select), which keeps
    // this logic off the head register that the picks already load heavily.
    logic [SLOTS-1:0][BANKS-1:0]          slot_needs;
    logic [SLOTS-1:0][SLOTS-1:0]          age_within;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            slot_needs[i] = {BANKS{slot_valid[i]}} & (slot_pending[i][0] | slot_pending[i][1] | slot_pending[i][2]);
        end
        for (int a = 0; a < SLOTS; a++) begin
            for (int i = 0; i < SLOTS; i++) begin
                age_within[a][i] = 1'b0;
                for (int d = 0; d <= a; d++) begin
                    age_within[a][i] = age_within[a][i] | head_select[(i - d + SLOTS) % SLOTS];
                end
            end
        end
        for (int b = 0; b < BANKS; b++) begin
            for (int a = 0; a < SLOTS; a++) begin
                bank_need[b][a] = 1'b0;
                for (int i = 0; i < SLOTS; i++) begin
                    bank_need[b][a] = bank_need[b][a] | (age_within[a][i] & slot_needs[i][b]);
                end
            end
        end
    end

    // Requests in age order, age 0 at the head
    logic [SLOTS-1:0][BANKS-1:0]          age_request;

    always_comb begin
        for (int a = 0; a < SLOTS; a++) begin
            age_request[a] = slot_request[POINTER_BITS'(head + POINTER_BITS'(a))];
        end
    end

    // -------------------------------------------------------------------------
    // Oldest-first pick for each bank
    // -------------------------------------------------------------------------

    logic [BANKS-1:0][SLOTS-1:0]          pick_age;
    logic [BANKS-1:0][SLOTS-1:0]          younger_than_pick;
    logic [BANKS-1:0]                     bank_pick;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic older_request;
            older_request = 1'b0;
            for (int a = 0; a < SLOTS; a++) begin
                pick_age[b][a]          = age_request[a][b] & ~older_request;
                older_request           = older_request | age_request[a][b];
                younger_than_pick[b][a] = older_request & ~pick_age[b][a];
            end
            bank_pick[b] = older_request;
        end
    end

    // -------------------------------------------------------------------------
    // Lane cap by age, then bank number
    // -------------------------------------------------------------------------

    // Pick c comes before pick b when it is older, or as old with a lower
    // bank number. The rank of b counts those picks with a flat popcount, so
    // no carry chain runs across the banks.
    logic [BANKS-1:0][BANKS-1:0]          ahead;
    logic [BANKS-1:0][RANK_BITS-1:0]      rank;
    logic [BANKS-1:0]                     bank_grant;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int c = 0; c < BANKS; c++) begin
                if (c < b) begin
                    ahead[b][c] = bank_pick[c] & ~(|(pick_age[c] & younger_than_pick[b]));
                end else if (c > b) begin
                    ahead[b][c] = |(pick_age[c] & ~younger_than_pick[b] & ~pick_age[b]);
                end else begin
                    ahead[b][c] = 1'b0;
                end
            end
        end

        for (int b = 0; b < BANKS; b++) begin
            rank[b] = '0;
            for (int c = 0; c < BANKS; c++) begin
                rank[b] = rank[b] + RANK_BITS'(ahead[b][c]);
            end
            bank_grant[b] = bank_pick[b] & (32'(rank[b]) < LANE_GROUPS);
        end
    end

    // -------------------------------------------------------------------------
    // Picked tap of each bank
    // -------------------------------------------------------------------------

    logic [BANKS-1:0][SLOTS-1:0]          pick_slot;
    logic [BANKS-1:0][POINTER_BITS-1:0]   pick_slot_number;
    logic [BANKS-1:0][7:0]                bank_address;
    logic [BANKS-1:0][7:0]                bank_weight;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            pick_slot[b]        = '0;
            pick_slot_number[b] = '0;
            bank_address[b]     = '0;
            bank_weight[b]      = '0;
            for (int a = 0; a < SLOTS; a++) begin
                if (pick_age[b][a]) begin
                    pick_slot[b][POINTER_BITS'(head + POINTER_BITS'(a))] = 1'b1;
                    pick_slot_number[b] = pick_slot_number[b] | POINTER_BITS'(head + POINTER_BITS'(a));
                end
            end
            // Level 1 and 2 words carry their constant top bits here
            for (int i = 0; i < SLOTS; i++) begin
                if (pick_slot[b][i] & first_level[i][b][0]) begin
                    bank_address[b] = bank_address[b] | slot_word0[i][b % 4];
                end
                if (pick_slot[b][i] & first_level[i][b][1]) begin
                    bank_address[b] = bank_address[b] | {2'b11, slot_word1[i][b % 4]};
                end
                if (pick_slot[b][i] & first_level[i][b][2]) begin
                    bank_address[b] = bank_address[b] | {4'b1111, slot_word2[i][b % 4]};
                end
                for (int l = 0; l < 3; l++) begin
                    if (pick_slot[b][i] & first_level[i][b][l]) begin
                        bank_weight[b] = bank_weight[b] | slot_weight[i][l][b % 4];
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Shared reads
    // -------------------------------------------------------------------------

    // Word equality between window slots, from registered state alone, so it
    // settles while the picks are made.
    logic [SLOTS-1:0][SLOTS-1:0][2:0][3:0] same_word;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            for (int j = 0; j < SLOTS; j++) begin
                for (int q = 0; q < 4; q++) begin
                    same_word[i][j][0][q] = (slot_word0[i][q] == slot_word0[j][q]);
                    same_word[i][j][1][q] = (slot_word1[i][q] == slot_word1[j][q]);
                    same_word[i][j][2][q] = (slot_word2[i][q] == slot_word2[j][q]);
                end
            end
        end
    end

    // State in age order, age 0 at the head
    logic [SLOTS-1:0][POINTER_BITS-1:0]   age_slot;
    logic [SLOTS-1:0][BANKS-1:0][2:0]     age_first;
    logic [SLOTS-1:0][2:0][3:0][7:0]      age_weight;
    logic [SLOTS-1:0][SLOTS-1:0][2:0][3:0] age_same_word;

    always_comb begin
        for (int a = 0; a < SLOTS; a++) begin
            age_slot[a] = POINTER_BITS'(head + POINTER_BITS'(a));
        end
        for (int a = 0; a < SLOTS; a++) begin
            age_weight[a] = slot_weight[age_slot[a]];
            for (int b = 0; b < BANKS; b++) begin
                age_first[a][b] = first_level[age_slot[a]][b] & {3{slot_valid[age_slot[a]]}};
            end
            for (int c = 0; c < SLOTS; c++) begin
                age_same_word[a][c] = same_word[age_slot[a]][age_slot[c]];
            end
        end
    end

    // A younger cell whose first tap on a bank is on the word that the bank's
    // pick reads can take that word too. The head is every bank's pick, so
    // only ages 1 and up are candidates, in order of age and bank number.
    logic [SLOTS-1:0][BANKS-1:0][2:0]     share_level;
    logic [CANDIDATES-1:0]                candidate;

    always_comb begin
        share_level = '0;
        for (int a = 1; a < SLOTS; a++) begin
            for (int b = 0; b < BANKS; b++) begin
                for (int l = 0; l < 3; l++) begin
                    logic pick_match;
                    pick_match = 1'b0;
                    for (int c = 0; c < a; c++) begin
                        pick_match = pick_match | (pick_age[b][c] & age_first[c][b][l] & age_same_word[a][c][l][b % 4]);
                    end
                    share_level[a][b][l] = age_first[a][b][l] & pick_match;
                end
                candidate[(a - 1) * BANKS + b] = |share_level[a][b];
            end
        end
    end

    // Candidates ahead of each one, counted up to SHARED_TAPS as a thermometer
    // of wide ORs rather than a chain of adders.
    logic [SHARED_TAPS-1:0][CANDIDATES-1:0] ahead_at_least;

    always_comb begin
        for (int r = 0; r < SHARED_TAPS; r++) begin
            for (int k = 0; k < CANDIDATES; k++) begin
                ahead_at_least[r][k] = 1'b0;
                for (int m = 0; m < k; m++) begin
                    if (r == 0) begin
                        ahead_at_least[r][k] = ahead_at_least[r][k] | candidate[m];
                    end else begin
                        ahead_at_least[r][k] = ahead_at_least[r][k] | (candidate[m] & ahead_at_least[r - 1][m]);
                    end
                end
            end
        end
    end

    // The picks keep the low lane groups. Shared tap r takes lane group
    // LANE_GROUPS-1-r when the picks leave it free, so the two never meet.
    logic [3:0]                           pick_count;
    logic [SHARED_TAPS-1:0]               share_room;
    logic [SHARED_TAPS-1:0][CANDIDATES-1:0] share_order;
    logic [CANDIDATES-1:0]                share_grant;

    always_comb begin
        pick_count = '0;
        for (int b = 0; b < BANKS; b++) begin
            pick_count = pick_count + 4'(bank_pick[b]);
        end
        for (int r = 0; r < SHARED_TAPS; r++) begin
            share_room[r] = (32'(pick_count) + r < LANE_GROUPS);
        end
        share_grant = '0;
        for (int r = 0; r < SHARED_TAPS; r++) begin
            for (int k = 0; k < CANDIDATES; k++) begin
                share_order[r][k] = candidate[k] & ~ahead_at_least[r][k];
                if (r > 0) begin
                    share_order[r][k] = share_order[r][k] & ahead_at_least[r - 1][k];
                end
                share_grant[k] = share_grant[k] | (share_order[r][k] & share_room[r]);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Lane groups
    // -------------------------------------------------------------------------

    logic [LANE_GROUPS-1:0]               lane_valid;
    logic [LANE_GROUPS-1:0][2:0]          lane_bank;
    logic [LANE_GROUPS-1:0][1:0]          lane_slot;
    logic [LANE_GROUPS-1:0][7:0]          lane_weight;

    always_comb begin
        for (int g = 0; g < LANE_GROUPS; g++) begin
            lane_valid[g]  = 1'b0;
            lane_bank[g]   = '0;
            lane_slot[g]   = '0;
            lane_weight[g] = '0;
            for (int b = 0; b < BANKS; b++) begin
                if (bank_grant[b] && 32'(rank[b]) == g) begin
                    lane_valid[g]  = 1'b1;
                    lane_bank[g]   = lane_bank[g] | 3'(b);
                    lane_slot[g]   = lane_slot[g] | 2'(pick_slot_number[b]);
                    lane_weight[g] = lane_weight[g] | bank_weight[b];
                end
            end
        end

        for (int r = 0; r < SHARED_TAPS; r++) begin
            for (int a = 1; a < SLOTS; a++) begin
                for (int b = 0; b < BANKS; b++) begin
                    if (share_order[r][(a - 1) * BANKS + b] && share_room[r]) begin
                        lane_valid[LANE_GROUPS - 1 - r]  = 1'b1;
                        lane_bank[LANE_GROUPS - 1 - r]   = lane_bank[LANE_GROUPS - 1 - r] | 3'(b);
                        lane_slot[LANE_GROUPS - 1 - r]   = lane_slot[LANE_GROUPS - 1 - r] | 2'(age_slot[a]);
                        for (int l = 0; l < 3; l++) begin
                            if (share_level[a][b][l]) begin
                                lane_weight[LANE_GROUPS - 1 - r] = lane_weight[LANE_GROUPS - 1 - r] | age_weight[a][l][b % 4];
                            end
                        end
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Window update and retire
    // -------------------------------------------------------------------------

    logic [SLOTS-1:0][2:0][BANKS-1:0]     remaining;
    logic                                 head_done;
    logic                                 retire;

    logic [SLOTS-1:0][2:0][BANKS-1:0]     shared_taken;

    always_comb begin
        shared_taken = '0;
        for (int a = 1; a < SLOTS; a++) begin
            for (int l = 0; l < 3; l++) begin
                for (int b = 0; b < BANKS; b++) begin
                    shared_taken[age_slot[a]][l][b] = share_grant[(a - 1) * BANKS + b] & share_level[a][b][l];
                end
            end
        end
        for (int i = 0; i < SLOTS; i++) begin
            for (int l = 0; l < 3; l++) begin
                for (int b = 0; b < BANKS; b++) begin
                    remaining[i][l][b] = slot_pending[i][l][b] & ~(bank_grant[b] & pick_slot[b][i] & first_level[i][b][l]) & ~shared_taken[i][l][b];
                end
            end
        end
    end

    // The head cell is the oldest, so its picks lead the cap order and its
    // first LANE_GROUPS requested banks are granted whatever the younger cells
    // ask. It finishes this cycle when no bank holds two of its taps, none of
    // its taps waits on an escalated fill, and its banks fit the lanes.
    logic [2:0][BANKS-1:0]                head_pending;
    logic [BANKS-1:0]                     head_banks;
    logic [BANKS-1:0]                     head_repeat;
    logic [RANK_BITS:0]                   head_count;

    always_comb begin
        head_pending = slot_pending[head];
        head_count   = '0;
        for (int b = 0; b < BANKS; b++) begin
            head_banks[b]  = head_pending[0][b] | head_pending[1][b] | head_pending[2][b];
            head_repeat[b] = (head_pending[0][b] & head_pending[1][b]) | (head_pending[0][b] & head_pending[2][b]) | (head_pending[1][b] & head_pending[2][b]);
            head_count     = head_count + (RANK_BITS + 1)'(head_banks[b]);
        end
    end

    assign head_done     = slot_valid[head] & ~(|head_repeat) & ~(|(head_banks & fill_escalate)) & (32'(head_count) <= LANE_GROUPS);
    assign retire        = head_done & prior_available;
    assign prior_take    = retire;
    assign release_group = retire & slot_advance[head];

    // -------------------------------------------------------------------------
    // Entry
    // -------------------------------------------------------------------------

    // Groups by number mod 16
    logic                                 groups_resident;
    logic                                 entry;

    assign groups_resident = ~(|(cell_groups & ~resident_groups));

    // A full window takes the next cell into the head's slot in the cycle the
    // head retires. The head's completion comes from registered state, so
    // this stays off the grant loop, and the new cell's taps are granted
    // from the next cycle on, after the retire that closes the slot.
    logic                                 tail_open;

    assign tail_open  = ~slot_valid[tail] | (retire & (head == tail));
    assign cell_ready = tail_open & (|credits) & groups_resident;
    assign entry      = cell_valid & cell_ready;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            slot_valid  <= '0;
            head        <= '0;
            head_select <= SLOTS'(1);
            tail        <= '0;
            credits     <= CREDIT_BITS'(OUT_DEPTH);
        end else begin
            if (retire) begin
                slot_valid[head] <= 1'b0;
                head             <= head + 1'b1;
                head_select      <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
            end
            if (entry) begin
                slot_valid[tail] <= 1'b1;
                tail             <= tail + 1'b1;
            end
            credits <= credits - CREDIT_BITS'(entry) + CREDIT_BITS'(credit_return);
        end
    end

    // The open tail slot follows the offered cell every cycle, so entry only
    // sets its valid bit and never drives the wide slot registers.
    always_ff @(posedge clock) begin
        for (int i = 0; i < SLOTS; i++) begin
            if (tail != POINTER_BITS'(i) || !tail_open) begin
                slot_pending[i] <= remaining[i];
            end else begin
                slot_pending[i] <= cell_request;
            end
        end
    end

    // Cell of each slot
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic slot_enable;
        logic slot_clock;

        assign slot_enable = (tail == POINTER_BITS'(i)) & tail_open;

        bgs_clock_gate u_slot_clock_gate (
            .clock       (clock),
            .enable      (slot_enable),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            for (int q = 0; q < 4; q++) begin
                slot_word0[i][q] <= cell_address[0][q];
                slot_word1[i][q] <= cell_address[1][q][5:0];
                slot_word2[i][q] <= cell_address[2][q][3:0];
            end
            slot_weight[i]      <= cell_weight;
            slot_advance[i]     <= cell_advance;
            slot_frame_start[i] <= cell_frame_start;
            slot_error[i]       <= cell_error;
        end
    end

    // -------------------------------------------------------------------------
    // Fill writes
    // -------------------------------------------------------------------------

    // The oldest offered word whose bank has no tap granted is written. An
    // overdue word's bank is masked from the picks, so it goes next.
    logic [FILL_AHEAD-1:0]                fill_free;
    logic [2:0]                           fill_chosen_bank;
    logic [7:0]                           fill_chosen_address;

    always_comb begin
        for (int w = 0; w < FILL_AHEAD; w++) begin
            fill_free[w] = fill_offer[w] & ~bank_grant[fill_offer_bank[w]];
        end
        fill_chosen_bank    = '0;
        fill_chosen_address = '0;
        for (int w = 0; w < FILL_AHEAD; w++) begin
            logic older_free;
            older_free = 1'b0;
            for (int v = 0; v < FILL_AHEAD; v++) begin
                older_free = older_free | (fill_free[v] & fill_offer_older[v][w]);
            end
            fill_accept_word[w] = fill_free[w] & ~older_free;
            if (fill_accept_word[w]) begin
                fill_chosen_bank    = fill_chosen_bank | fill_offer_bank[w];
                fill_chosen_address = fill_chosen_address | fill_offer_address[w];
            end
        end
    end

    assign fill_accept = |fill_free;

    // -------------------------------------------------------------------------
    // Grant bus register
    // -------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            grant_bank_enable <= '0;
            grant_lane_valid  <= '0;
            fill_valid        <= 1'b0;
            retire_valid      <= 1'b0;
        end else begin
            grant_bank_enable <= bank_grant;
            grant_lane_valid  <= lane_valid;
            fill_valid        <= fill_accept;
            retire_valid      <= retire;
        end
    end

    always_ff @(posedge clock) begin
        grant_bank_address <= bank_address;
        grant_lane_bank    <= lane_bank;
        grant_lane_slot    <= lane_slot;
        grant_lane_weight  <= lane_weight;
        fill_bank          <= fill_chosen_bank;
        fill_address       <= fill_chosen_address;
        retire_slot        <= 2'(head);
        retire_prior       <= prior_sample;
        retire_frame_start <= slot_frame_start[head];
        retire_error       <= slot_error[head];
    end

endmodule
