// =============================================================================
// rate_probe.sv : where the cycles of the workload run go
// =============================================================================

// Kept out of the sign-off bench, which must see the design through its
// ports only. Compiled with the bench and run with +test=workload, it reads
// the fill router and the bank scheduler inside dut every cycle, classifies
// each cycle of the steady state that the bench measures (from the fused beat
// of cell cells/5 to that of cell cells-50, the cycles between those two
// edges), and writes the stimulus that model/rate_model.py replays.
//
// Files, under +probe_dir=DIR (default build/rate_probe, which must exist):
//   stimulus.txt  C lines: the walker's active configuration at its first cell
//                 O lines: accepted offset beats in order, with their cycle
//                 F lines: accepted feature words in order (cycle, tuser)
//                 E lines: cells entering the window (cycle, request, groups)
//                 T line : first and last cycle of the bench's steady state
//   trace.txt     one line a cycle from the first offset beat on
//   summary.txt   the class counts over the steady state
//
// Cycle c is the state between rising edges c and c+1, sampled on the falling
// edge, where bgs_tb.cycle equals c. The bench's steady state runs from edge
// first to edge last, so it covers cycles first to last-1.
module rate_probe;
  import bgs_tb_pkg::*;

  localparam int FA = bgs_pkg::FILL_AHEAD;
  localparam int LG = bgs_pkg::LANE_GROUPS;

  // Fill port classes, in priority order
  localparam int F_WRITTEN = 0;  // a fill word written
  localparam int F_TAPS    = 1;  // words offered, each one's bank granted to a tap
  localparam int F_HOLD    = 2;  // nothing offered, the group's last word held for the group before it
  localparam int F_SLOT    = 3;  // nothing offered, the router waits for a free group slot
  localparam int F_NONE    = 4;  // nothing offered, other cause (sub-causes below)
  // Sub-causes of F_NONE
  localparam int N_PORT    = 0;  // feature port empty
  localparam int N_TAKE    = 1;  // a word taken this cycle, offered from the next
  localparam int N_ALLOC   = 2;  // the next group is placed this cycle
  localparam int N_OTHER   = 3;

  // Window classes, in priority order
  localparam int W_CAP     = 0;  // more banks picked than LANE_GROUPS
  localparam int W_FULL    = 1;  // four cells in the window, within the lane cap
  localparam int W_RESID   = 2;  // fewer than four cells, next cell waits for residency
  localparam int W_PART    = 3;  // fewer than four cells (and not empty), other cause
  localparam int W_EMPTY   = 4;  // no cell in the window (sub-cause: residency or other)

  string  dir;
  int     stim;
  int     trace;
  bit     started;
  longint offs_count;
  longint feat_count;
  longint entry_count;
  bit     config_written;

  // Per-cycle records, kept to classify once the window is known
  longint rec_cycle[$];
  byte    rec_fill[$];
  byte    rec_none[$];
  byte    rec_win[$];
  byte    rec_empty_resid[$];
  byte    rec_reads[$];
  byte    rec_shared[$];
  byte    rec_hold_overlap[$];
  byte    rec_escalate[$];
  byte    rec_escalate_wasted[$];
  byte    rec_retire[$];
  byte    rec_entry[$];
  byte    rec_no_credit[$];
  byte    rec_no_prior[$];
  byte    rec_offered[$];

  initial begin
    if (!$value$plusargs("probe_dir=%s", dir)) dir = "build/rate_probe";
    stim  = $fopen({dir, "/stimulus.txt"}, "w");
    trace = $fopen({dir, "/trace.txt"}, "w");
    if (stim == 0 || trace == 0) $display("rate_probe: cannot open files under %s", dir);
    $fdisplay(trace, "# cycle fill none win reads shared entry retire release take complete allocate wbank escalate offered valid resident");
  end

  // Stimulus at the ports, sampled on the rising edge like the bench's drivers
  always @(posedge bgs_tb.clk) begin
    if (bgs_tb.record_cycles && bgs_tb.offs_tvalid && bgs_tb.offs_tready) begin
      $fdisplay(stim, "O %0d %016h", bgs_tb.cycle, bgs_tb.offs_tdata);
      offs_count++;
      started = 1;
    end
    if (bgs_tb.record_cycles && bgs_tb.feat_tvalid && bgs_tb.feat_tready) begin
      $fdisplay(stim, "F %0d %0d", bgs_tb.cycle, bgs_tb.feat_tuser);
      feat_count++;
    end
  end

  always @(negedge bgs_tb.clk) begin
    if (bgs_tb.record_cycles && started) begin
      int  fill_class;
      int  none_class;
      int  win_class;
      int  offered;
      int  picks;
      int  reads;
      int  shared;
      int  valid_cells;
      int  wbank;
      bit  hold;
      bit  resid_wait;
      bit  escalated;

      // Active configuration, once the first cell leaves the walker
      if (!config_written && bgs_tb.dut.walk_valid) begin
        $fdisplay(stim, "C origin_x %0d", $signed(bgs_tb.dut.origin_x));
        $fdisplay(stim, "C origin_y %0d", $signed(bgs_tb.dut.origin_y));
        $fdisplay(stim, "C column_step_x %0d", $signed(bgs_tb.dut.column_step_x));
        $fdisplay(stim, "C column_step_y %0d", $signed(bgs_tb.dut.column_step_y));
        $fdisplay(stim, "C row_step_x %0d", $signed(bgs_tb.dut.row_step_x));
        $fdisplay(stim, "C row_step_y %0d", $signed(bgs_tb.dut.row_step_y));
        $fdisplay(stim, "C line_length %0d", bgs_tb.dut.line_length);
        $fdisplay(stim, "C prior_step %0d", bgs_tb.dut.prior_step);
        $fdisplay(stim, "C first_walk_cycle %0d", bgs_tb.cycle);
        config_written = 1;
      end

      offered = $countones(bgs_tb.dut.u_fill_router.fill_offer);
      picks   = $countones(bgs_tb.dut.u_bank_scheduler.bank_pick);
      reads   = $countones(bgs_tb.dut.u_bank_scheduler.bank_grant);
      shared  = $countones(bgs_tb.dut.u_bank_scheduler.share_grant);
      valid_cells = $countones(bgs_tb.dut.u_bank_scheduler.slot_valid);
      hold    = bgs_tb.dut.u_fill_router.word_ready & bgs_tb.dut.u_fill_router.closing
              & bgs_tb.dut.u_fill_router.group_end & ~(&bgs_tb.dut.u_fill_router.fill_offer);

      // Fill port
      none_class = N_OTHER;
      if (bgs_tb.dut.u_bank_scheduler.fill_accept) fill_class = F_WRITTEN;
      else if (offered > 0) fill_class = F_TAPS;
      else if (hold) fill_class = F_HOLD;
      else if (bgs_tb.dut.u_fill_router.filling && !bgs_tb.dut.u_fill_router.allocated
               && !bgs_tb.dut.u_fill_router.group_slot_free) fill_class = F_SLOT;
      else begin
        fill_class = F_NONE;
        if (bgs_tb.dut.u_fill_router.take) none_class = N_TAKE;
        else if (bgs_tb.dut.u_fill_router.allocate) none_class = N_ALLOC;
        else if (!bgs_tb.dut.u_fill_router.head_valid) none_class = N_PORT;
      end

      // Window
      resid_wait = bgs_tb.dut.u_bank_scheduler.cell_valid & bgs_tb.dut.u_bank_scheduler.tail_open
                 & ~bgs_tb.dut.u_bank_scheduler.groups_resident;
      if (picks > LG) win_class = W_CAP;
      else if (valid_cells == bgs_pkg::SLOTS) win_class = W_FULL;
      else if (valid_cells > 0 && resid_wait) win_class = W_RESID;
      else if (valid_cells > 0) win_class = W_PART;
      else win_class = W_EMPTY;

      escalated = |bgs_tb.dut.u_bank_scheduler.fill_escalate;
      wbank = -1;
      for (int w = 0; w < FA; w++)
        if (bgs_tb.dut.u_bank_scheduler.fill_accept_word[w]) wbank = int'(bgs_tb.dut.u_fill_router.fill_offer_bank[w]);

      rec_cycle.push_back(bgs_tb.cycle);
      rec_fill.push_back(byte'(fill_class));
      rec_none.push_back(byte'(none_class));
      rec_win.push_back(byte'(win_class));
      rec_empty_resid.push_back(byte'(resid_wait));
      rec_reads.push_back(byte'(reads));
      rec_shared.push_back(byte'(shared));
      rec_hold_overlap.push_back(byte'(hold && fill_class != F_HOLD));
      rec_escalate.push_back(byte'(escalated));
      // An escalated bank whose word is no longer offered, so no fill takes it
      begin
        bit used;
        used = 0;
        for (int w = 0; w < FA; w++)
          if (bgs_tb.dut.u_fill_router.fill_offer[w]
              && bgs_tb.dut.u_bank_scheduler.fill_escalate[bgs_tb.dut.u_fill_router.fill_offer_bank[w]]) used = 1;
        rec_escalate_wasted.push_back(byte'(escalated && !used));
      end
      rec_retire.push_back(byte'(bgs_tb.dut.u_bank_scheduler.retire));
      rec_entry.push_back(byte'(bgs_tb.dut.u_bank_scheduler.entry));
      begin
        bit no_credit;
        bit no_prior;
        no_credit = bgs_tb.dut.u_bank_scheduler.cell_valid & bgs_tb.dut.u_bank_scheduler.tail_open
                  & bgs_tb.dut.u_bank_scheduler.groups_resident & ~(|bgs_tb.dut.u_bank_scheduler.credits);
        no_prior  = bgs_tb.dut.u_bank_scheduler.head_done & ~bgs_tb.dut.u_bank_scheduler.prior_available;
        rec_no_credit.push_back(byte'(no_credit));
        rec_no_prior.push_back(byte'(no_prior));
      end
      rec_offered.push_back(byte'(offered));

      if (bgs_tb.dut.u_bank_scheduler.entry) begin
        $fdisplay(stim, "E %0d %0d %06h %04h %0d", bgs_tb.cycle, entry_count,
                  bgs_tb.dut.u_bank_scheduler.cell_request, bgs_tb.dut.u_bank_scheduler.cell_groups,
                  bgs_tb.dut.u_bank_scheduler.cell_advance);
        entry_count++;
      end

      $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %02h %0d %01h %04h",
                bgs_tb.cycle, fill_class, none_class, win_class, reads, shared,
                bgs_tb.dut.u_bank_scheduler.entry, bgs_tb.dut.u_bank_scheduler.retire,
                bgs_tb.dut.u_bank_scheduler.release_group, bgs_tb.dut.u_fill_router.take,
                bgs_tb.dut.u_fill_router.complete, bgs_tb.dut.u_fill_router.allocate, wbank,
                bgs_tb.dut.u_bank_scheduler.fill_escalate, offered,
                bgs_tb.dut.u_bank_scheduler.slot_valid, bgs_tb.dut.u_bank_scheduler.resident_groups);
    end
  end

  final begin
    int     cells;
    longint first;
    longint last;
    longint total;
    longint fill[5];
    longint none[4];
    longint win[5];
    longint empty_resid;
    longint reads;
    longint shared;
    longint hold_overlap;
    longint escalate;
    longint escalate_wasted;
    longint retires;
    longint entries;
    longint no_credit;
    longint no_prior;
    longint offered_sum;
    int     sum;
    string  line;
    if (!$value$plusargs("cells=%d", cells)) cells = 4000;
    if (bgs_tb.fused_cycles.size() > cells - 50) begin
      first = bgs_tb.fused_cycles[cells / 5];
      last  = bgs_tb.fused_cycles[cells - 50];
      $fdisplay(stim, "T %0d %0d %0d %0d", first, last, cells / 5, cells - 50);
      total = 0;
      fill = '{0, 0, 0, 0, 0};
      none = '{0, 0, 0, 0};
      win  = '{0, 0, 0, 0, 0};
      empty_resid = 0; reads = 0; shared = 0; hold_overlap = 0; escalate = 0; escalate_wasted = 0;
      retires = 0; entries = 0; no_credit = 0; no_prior = 0; offered_sum = 0;
      foreach (rec_cycle[i]) begin
        if (rec_cycle[i] >= first && rec_cycle[i] < last) begin
          total++;
          fill[int'(rec_fill[i])]++;
          if (rec_fill[i] == F_NONE) none[int'(rec_none[i])]++;
          win[int'(rec_win[i])]++;
          if (rec_win[i] == W_EMPTY && rec_empty_resid[i] != 0) empty_resid++;
          reads += rec_reads[i];
          shared += rec_shared[i];
          hold_overlap += rec_hold_overlap[i];
          escalate += rec_escalate[i];
          escalate_wasted += rec_escalate_wasted[i];
          retires += rec_retire[i];
          entries += rec_entry[i];
          no_credit += rec_no_credit[i];
          no_prior += rec_no_prior[i];
          offered_sum += rec_offered[i];
        end
      end
      line = $sformatf("PROBE window cycles %0d to %0d: %0d cycles, %0d cells, %0.4f cycles a cell\n",
                       first, last, total, cells - 50 - cells / 5, real'(total) / real'(cells - 50 - cells / 5));
      line = {line, $sformatf("PROBE fill written %0d %0.4f\n", fill[F_WRITTEN], real'(fill[F_WRITTEN]) / total)};
      line = {line, $sformatf("PROBE fill blocked_by_taps %0d %0.4f\n", fill[F_TAPS], real'(fill[F_TAPS]) / total)};
      line = {line, $sformatf("PROBE fill last_word_hold %0d %0.4f\n", fill[F_HOLD], real'(fill[F_HOLD]) / total)};
      line = {line, $sformatf("PROBE fill no_group_slot %0d %0.4f\n", fill[F_SLOT], real'(fill[F_SLOT]) / total)};
      line = {line, $sformatf("PROBE fill nothing_offered %0d %0.4f\n", fill[F_NONE], real'(fill[F_NONE]) / total)};
      line = {line, $sformatf("PROBE fill nothing_offered.port_empty %0d\n", none[N_PORT])};
      line = {line, $sformatf("PROBE fill nothing_offered.taking %0d\n", none[N_TAKE])};
      line = {line, $sformatf("PROBE fill nothing_offered.placing %0d\n", none[N_ALLOC])};
      line = {line, $sformatf("PROBE fill nothing_offered.other %0d\n", none[N_OTHER])};
      line = {line, $sformatf("PROBE fill hold_beside_blocked %0d\n", hold_overlap)};
      line = {line, $sformatf("PROBE window lane_cap %0d %0.4f\n", win[W_CAP], real'(win[W_CAP]) / total)};
      line = {line, $sformatf("PROBE window full_granting %0d %0.4f\n", win[W_FULL], real'(win[W_FULL]) / total)};
      line = {line, $sformatf("PROBE window residency_wait %0d %0.4f\n", win[W_RESID], real'(win[W_RESID]) / total)};
      line = {line, $sformatf("PROBE window partial_other %0d %0.4f\n", win[W_PART], real'(win[W_PART]) / total)};
      line = {line, $sformatf("PROBE window empty %0d %0.4f\n", win[W_EMPTY], real'(win[W_EMPTY]) / total)};
      line = {line, $sformatf("PROBE window empty.residency_wait %0d\n", empty_resid)};
      line = {line, $sformatf("PROBE count bank_reads %0d\n", reads)};
      line = {line, $sformatf("PROBE count shared_reads %0d\n", shared)};
      line = {line, $sformatf("PROBE count fill_writes %0d\n", fill[F_WRITTEN])};
      line = {line, $sformatf("PROBE count retires %0d\n", retires)};
      line = {line, $sformatf("PROBE count entries %0d\n", entries)};
      line = {line, $sformatf("PROBE count escalated_cycles %0d\n", escalate)};
      line = {line, $sformatf("PROBE count escalated_bank_unused %0d\n", escalate_wasted)};
      line = {line, $sformatf("PROBE count credit_stall %0d\n", no_credit)};
      line = {line, $sformatf("PROBE count prior_stall %0d\n", no_prior)};
      line = {line, $sformatf("PROBE count offered_words_mean %0.3f\n", real'(offered_sum) / total)};
      $write("%s", line);
      begin
        int summary;
        summary = $fopen({dir, "/summary.txt"}, "w");
        $fwrite(summary, "%s", line);
        $fclose(summary);
      end
    end
    $fclose(stim);
    $fclose(trace);
  end
endmodule

bind bgs_tb rate_probe u_rate_probe ();
