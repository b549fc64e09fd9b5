# =============================================================================
# rate_model.py : cycle model of the walker-to-window path and the tile fills
# =============================================================================
#
# Replays the stimulus that tb/rate_probe.sv dumps from the workload run
# (offset beats, feature words, the walker's active configuration) through a
# cycle model of the tap records, the group scoreboard, the fill router with
# its offered words, patience rule and feature port, and the bank scheduler
# with its per-bank picks, lane cap and shared reads. Each cycle is classified
# as tb/rate_probe.sv classifies the RTL's cycles, over the same steady state.
#
#   python3 model/rate_model.py build/rate_probe/seed1 [--compare] [--further] [--ideas] [--lanes] [--json FILE]
#   python3 model/rate_model.py DIR --fused [--scenario NAME]
#
# --fused reads only stimulus.txt and prints the spacing of the fused beats.
# --lanes adds the lane groups granted a cycle and the causes of idle ones.
# A stimulus without a first_walk_cycle line lets the walker start as soon as
# its pipeline allows, which holds when the configuration is committed and
# the prior raster loaded before the first offset beat.
#
# Pipeline timing follows the RTL (rtl/top/*.sv):
# - a cell offered at the window's entry enters when the tail slot is open
#   (free, or the head retires this cycle) and its row groups are resident in
#   the registered resident set; its taps are picked from the next cycle
# - the head retires in the cycle its last taps are granted (registered
#   pending state: one tap per bank, no escalated bank, at most LANE_GROUPS)
# - a released group frees its slot at the next edge; the router places the
#   next group the cycle after, takes words from the cycle after that, and a
#   word taken in cycle t is offered from t+1 with wait 0
# - a group completes (combinationally) when its last word is in and none of
#   its words is offered; the slot is resident at the next edge and the
#   resident set, registered once more, shows it one cycle later still
# - the escalated bank in cycle t is chosen among the words offered in t-1
#   whose wait was then 7 or more (also when written in t-1): the word whose
#   bank's oldest requesting cell in t-1 is youngest, a bank that no cell
#   requests counting as youngest, and the oldest word among equals
# - cells reach the entry through the offset queue (two head places read a
#   cycle late, so two cells in three cycles once its places are empty), the
#   walker's output register and the tap generator's two stages
#
# Candidates (runs/cell_rate.rst): bank map "spread" is candidate A; pick
# rule "fill" is candidate B, where the lane cap leaves out the bank of the
# oldest offered fill word that a cell other than the head has picked.
# Reserve rule "least_harm" is candidate C, now the RTL's rule; "oldest"
# keeps the bank of the oldest due word free, the rule before it.
# The runs under --ideas grant a shared read on every lane group that the
# picks leave free (share rule "all"), and keep a bank free only while the
# offered words are full or the entry waits for rows (reserve "when_held").
# Credits and the prior sample are taken as never limiting.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bgs_model as bm  # noqa: E402

BANKS = 8
SLOTS = 4
LANE_GROUPS = 7
GROUP_SLOTS = 12
FILL_AHEAD = 12
FILL_PATIENCE = 8
GROUP_WORDS = 168
BUFFER_DEPTH = 2

FILL_CLASSES = ("written", "blocked_by_taps", "last_word_hold", "no_group_slot", "nothing_offered")
NONE_CLASSES = ("port_empty", "taking", "placing", "other")
WINDOW_CLASSES = ("lane_cap", "full_granting", "residency_wait", "partial_other", "empty")


# -----------------------------------------------------------------------------
# Bank maps
# -----------------------------------------------------------------------------

def ring_row(level, y):
    rows = bm.level_rows(level)
    return (bm.row_group(level, y) % GROUP_SLOTS) * rows + (y % rows)


def present_map(level, x, y):
    """Section 5.1: bank and address of pixel (x, y) of a level."""
    return bm.bank_of(x, y), bm.address_of(level, x, y)


def spread_map(level, x, y):
    """Candidate A: each row over all eight banks, a quad on four banks."""
    width = bm.level_width(level)
    bank = (x + 2 * y) % BANKS
    address = bm.LEVEL_BASE[level] + ring_row(level, y) * (width // 8) + (x >> 3)
    return bank, address


MAPS = {"present": present_map, "spread": spread_map}


def check_map(bank_map):
    """Every level's quad on four banks; every pixel of a slot on its own word."""
    problems = []
    for level in range(3):
        width = bm.level_width(level)
        rows = bm.level_rows(level) * GROUP_SLOTS
        for y in range(rows + 1):
            for x in range(width - 1):
                banks = {bank_map(level, x + (k & 1), y + (k >> 1))[0] for k in range(4)}
                if len(banks) != 4:
                    problems.append(f"level {level} quad at ({x},{y}) on banks {sorted(banks)}")
    seen = {}
    for group in range(GROUP_SLOTS):
        for index in range(GROUP_WORDS):
            level, x, row = bm.group_word_pixel(index)
            y = group * bm.level_rows(level) + row
            bank, address = bank_map(level, x, y)
            if not 0 <= address <= 251:
                problems.append(f"level {level} ({x},{y}) at address {address}")
            key = (bank, address)
            if key in seen:
                problems.append(f"level {level} ({x},{y}) shares bank {bank} word {address} with {seen[key]}")
            seen[key] = (level, x, y)
    return problems, len(seen)


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

class Stimulus:
    def __init__(self, path):
        self.config = {}
        self.beats = []
        self.beat_cycles = []
        self.feat = []
        self.entries = []
        self.window = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "C":
                    self.config[fields[1]] = int(fields[2])
                elif fields[0] == "O":
                    self.beat_cycles.append(int(fields[1]))
                    self.beats.append(int(fields[2], 16))
                elif fields[0] == "F":
                    self.feat.append((int(fields[1]), int(fields[2])))
                elif fields[0] == "E":
                    self.entries.append((int(fields[1]), int(fields[2]), int(fields[3], 16),
                                         int(fields[4], 16), int(fields[5])))
                elif fields[0] == "T":
                    self.window = tuple(int(v) for v in fields[1:5])
        c = self.config
        self.top = bm.TopConfig(origin_x=c["origin_x"], origin_y=c["origin_y"],
                                column_step_x=c["column_step_x"], column_step_y=c["column_step_y"],
                                row_step_x=c["row_step_x"], row_step_y=c["row_step_y"],
                                line_length=c["line_length"], prior_step=c["prior_step"])


class Cell:
    __slots__ = ("pending", "groups", "advance", "index")

    def __init__(self, index, pending, groups, advance):
        self.index = index
        self.pending = pending      # {(level, bank): address} of requested taps
        self.groups = groups        # row groups of the issued taps
        self.advance = advance


def make_cells(stim, bank_map, taps=True):
    """Tap records of every cell, as the tap generator forms them."""
    cells = []
    walk = bm.Walk()
    walk.restart(stim.top)
    base = 0
    for index, word in enumerate(stim.beats):
        beat = bm.OffsetBeat.unpack(word)
        if beat.frame_start and index > 0:
            raise ValueError("the model runs one frame")
        pending = {}
        groups = set()
        for tap in bm.taps(walk.pos_x, walk.pos_y, beat):
            if not bm.row_valid(tap, base) or not bm.column_inside(tap):
                continue
            groups.add(bm.row_group(tap.level, tap.y))
            if tap.weight != 0 and taps:
                bank, address = bank_map(tap.level, tap.x, tap.y)
                pending[(tap.level, bank)] = address
        cells.append(Cell(index, pending, frozenset(groups), beat.advance))
        base += beat.advance
        walk.step(stim.top)
    return cells


def check_records(stim, cells):
    """The present map's requests and groups against the RTL's, cell by cell."""
    mismatches = 0
    for cycle, index, request, groups, advance in stim.entries:
        cell = cells[index]
        mine = 0
        for (level, bank) in cell.pending:
            mine |= 1 << (8 * level + bank)
        mine_groups = 0
        for group in cell.groups:
            mine_groups |= 1 << (group % 16)
        if mine != request or mine_groups != groups or cell.advance != advance:
            mismatches += 1
    return mismatches


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------

class Word:
    __slots__ = ("bank", "address", "group", "wait")

    def __init__(self, bank, address, group):
        self.bank = bank
        self.address = address
        self.group = group
        self.wait = 0


class RateModel:
    def __init__(self, cells, bank_map, feature_words, feature_start, walk_start, offs_start,
                 fills=True, pick_rule="age", slots=SLOTS, patience=FILL_PATIENCE, reserve="least_harm",
                 share_rule="one"):
        self.cells = cells
        self.bank_map = bank_map
        self.feature_words = feature_words
        self.feature_start = feature_start
        self.walk_start = walk_start
        self.offs_start = offs_start
        # Offset queue (64 words, two head places read a cycle late), walker
        # output register, tap generator's two stages
        self.offs_sent = 0
        self.offs_ready = False
        self.input_valid = False
        self.stored = 0
        self.read_pending = False
        self.head_count = 0
        self.walk_valid = False
        self.point_valid = False
        self.out_valid = False
        self.fills = fills
        self.pick_rule = pick_rule
        self.all_resident = False
        self.slots = slots
        self.patience = patience
        self.reserve = reserve
        self.share_rule = share_rule
        self.cap_drops_moved = 0
        # Window, oldest first
        self.window = []
        self.next_cell = 0
        # Scoreboard
        self.state = ["free"] * GROUP_SLOTS
        self.slot_group = [0] * GROUP_SLOTS
        self.oldest = 0
        self.resident = frozenset()
        # Router
        self.port_count = 0
        self.port_ready = True
        self.fed = 0
        self.filling = False
        self.first_pending = False
        self.allocated = False
        self.group = 0
        self.word = 0
        self.closing = False
        self.closing_group = 0
        self.offered = []
        self.escalate = None
        # Records
        self.retire_cycles = []
        self.feed_cycles = []
        self.records = []
        self.lane_records = []

    def pixel(self, group, index):
        level, x, row = bm.group_word_pixel(index)
        return level, x, group * bm.level_rows(level) + row

    def step(self, t):
        window = self.window
        escalate = self.escalate

        # ---- Per-bank picks, oldest cell first, lowest level first ----------
        picks = {}
        for age, cell in enumerate(window):
            for (level, bank) in cell.pending:
                if bank == escalate:
                    continue
                if bank not in picks or picks[bank][0] > age:
                    picks[bank] = (age, level)
                elif picks[bank][0] == age and level < picks[bank][1]:
                    picks[bank] = (age, level)
        order = sorted(picks, key=lambda b: (picks[b][0], b))
        capped = len(order) > LANE_GROUPS
        if capped and self.pick_rule == "fill":
            # Candidate B: leave out the bank of the oldest offered word
            # whose bank is not picked by the head cell
            dropped = None
            for word in self.offered:
                if picks.get(word.bank, (0,))[0] > 0:
                    dropped = word.bank
                    break
            if dropped is None:
                granted = order[:LANE_GROUPS]
            else:
                granted = [b for b in order if b != dropped][:LANE_GROUPS]
                self.cap_drops_moved += int(dropped != order[LANE_GROUPS])
        else:
            granted = order[:LANE_GROUPS]
        granted_set = set(granted)

        # ---- Shared reads while the picks leave lane groups free ------------
        shares = []
        free_lanes = LANE_GROUPS - len(granted)
        if free_lanes > 0:
            for age in range(1, len(window)):
                cell = window[age]
                for bank in range(BANKS):
                    if bank not in picks or picks[bank][0] >= age:
                        continue
                    levels = [level for level in range(3) if (level, bank) in cell.pending]
                    if not levels:
                        continue
                    level = levels[0]
                    pick_age, pick_level = picks[bank]
                    if pick_level != level:
                        continue
                    if window[pick_age].pending[(pick_level, bank)] != cell.pending[(level, bank)]:
                        continue
                    shares.append((age, level, bank))
                    if self.share_rule == "one":
                        break
                if shares and self.share_rule == "one":
                    break
            shares = shares[:free_lanes]

        # ---- Head completion from registered state ---------------------------
        retire = False
        if window:
            head = window[0]
            banks = [bank for (level, bank) in head.pending]
            retire = (len(banks) == len(set(banks)) and escalate not in banks and len(set(banks)) <= LANE_GROUPS)
        release = retire and window[0].advance

        # ---- Entry, and the cells behind it -------------------------------
        tail_open = len(window) < self.slots or retire
        offered_cell = None
        if self.out_valid:
            offered_cell = self.cells[self.next_cell]
        resident_ok = offered_cell is not None and (self.all_resident or offered_cell.groups <= self.resident)
        entry = offered_cell is not None and tail_open and resident_ok
        residency_wait = offered_cell is not None and tail_open and not resident_ok
        cell_ready = tail_open and (self.all_resident or (offered_cell is not None and resident_ok))
        point_ready = (not self.out_valid) or cell_ready
        in_ready = (not self.point_valid) or point_ready
        leave = self.head_count > 0 and ((not self.walk_valid) or in_ready) and t >= self.walk_start - 1
        offs_read = self.stored > 0 and self.head_count + int(self.read_pending) < 2
        offs_accept = t >= self.offs_start and self.offs_sent < len(self.cells) and self.offs_ready

        # ---- Fill write: oldest offered word on a bank without a grant ------
        written = None
        for word in self.offered:
            if word.bank not in granted_set:
                written = word
                break

        # ---- Router ---------------------------------------------------------
        head_valid = self.port_count > 0
        head_first = self.fed - self.port_count == 0   # word at the head is the tile's first
        group_end = self.word == GROUP_WORDS - 1
        word_ready = self.filling and self.allocated and head_valid and (not head_first or self.first_pending)
        hold = word_ready and self.closing and group_end and len(self.offered) < FILL_AHEAD
        take = word_ready and len(self.offered) < FILL_AHEAD and not (self.closing and group_end)
        complete = self.closing and not any(w.group == self.closing_group for w in self.offered)
        slot = self.group % GROUP_SLOTS
        allocate = self.filling and not self.allocated and self.state[slot] == "free"
        start = (not self.filling) and head_valid and head_first
        escalate_next = self.reserved_bank(window, residency_wait)

        # ---- Classes --------------------------------------------------------
        none_class = 3
        if written is not None:
            fill_class = 0
        elif self.offered:
            fill_class = 1
        elif hold:
            fill_class = 2
        elif self.filling and not self.allocated and self.state[slot] != "free":
            fill_class = 3
        else:
            fill_class = 4
            if take:
                none_class = 1
            elif allocate:
                none_class = 2
            elif not head_valid:
                none_class = 0
        if capped:
            window_class = 0
        elif len(window) == self.slots:
            window_class = 1
        elif window and residency_wait:
            window_class = 2
        elif window:
            window_class = 3
        else:
            window_class = 4
        self.records.append((t, fill_class, none_class, window_class, len(granted), len(shares),
                             int(entry), int(retire), int(bool(release)), int(take), int(complete),
                             int(allocate), -1 if written is None else written.bank,
                             escalate, len(self.offered)))

        # Lane groups: the banks that the window requests, and what holds it
        requested = {bank for cell in window for (_, bank) in cell.pending}
        finished_behind = sum(1 for cell in window[1:] if not cell.pending)
        self.lane_records.append((t, len(window), len(requested), escalate is not None and escalate in requested,
                                  len(granted), len(shares), residency_wait, offered_cell is not None,
                                  finished_behind))

        # ---- Updates at the edge --------------------------------------------
        # Window
        for bank in granted:
            age, level = picks[bank]
            del window[age].pending[(level, bank)]
        for age, level, bank in shares:
            del window[age].pending[(level, bank)]
        if retire:
            self.retire_cycles.append(t)
            window.pop(0)
        if entry:
            cell = self.cells[self.next_cell]
            window.append(Cell(cell.index, dict(cell.pending), cell.groups, cell.advance))
            self.next_cell += 1

        # Cells behind the entry
        self.out_valid = self.point_valid if point_ready else self.out_valid
        self.point_valid = self.walk_valid if in_ready else self.point_valid
        self.walk_valid = True if leave else (False if in_ready else self.walk_valid)
        stored_next = self.stored + int(self.input_valid) - int(offs_read)
        self.offs_ready = stored_next + int(self.offs_ready) < 64
        self.stored = stored_next
        self.input_valid = offs_accept
        self.offs_sent += int(offs_accept)
        self.head_count += int(self.read_pending) - int(leave)
        self.read_pending = offs_read

        # Resident set from this cycle's states (registered)
        resident = set()
        for s in range(GROUP_SLOTS):
            distance = (s - self.oldest) % GROUP_SLOTS
            if self.state[s] == "resident" and self.slot_group[s] == self.oldest + distance:
                resident.add(self.slot_group[s])
        new_resident = frozenset(resident)

        # Scoreboard
        oldest_slot = self.oldest % GROUP_SLOTS
        new_state = list(self.state)
        if allocate:
            new_state[slot] = "filling"
            self.slot_group[slot] = self.group
        if complete:
            cslot = self.closing_group % GROUP_SLOTS
            released = self.closing_group < self.oldest or (release and cslot == oldest_slot)
            new_state[cslot] = "free" if released else "resident"
        if release and self.state[oldest_slot] == "resident":
            new_state[oldest_slot] = "free"
        if release:
            self.oldest += 1
        self.state = new_state
        self.resident = new_resident

        # Offered words
        self.escalate = escalate_next
        for word in self.offered:
            if word.wait < self.patience:
                word.wait += 1
        if written is not None:
            self.offered.remove(written)
        if take:
            level, x, y = self.pixel(self.group, self.word)
            bank, address = self.bank_map(level, x, y)
            self.offered.append(Word(bank, address, self.group))
        if take and group_end:
            self.closing = True
            self.closing_group = self.group
        elif complete:
            self.closing = False

        # Group sequencing
        if start:
            self.filling = True
            self.first_pending = True
        if allocate:
            self.allocated = True
        if take:
            self.first_pending = False
            if group_end:
                self.allocated = False
                self.group += 1
                self.word = 0
            else:
                self.word += 1

        # Feature port: two places, ready registered
        valid = self.fills and t >= self.feature_start and self.fed < self.feature_words
        push = valid and self.port_ready
        pop = take
        self.port_count += int(push) - int(pop)
        self.fed += int(push)
        if push:
            self.feed_cycles.append(t)
        self.port_ready = self.port_count < BUFFER_DEPTH

    def reserved_bank(self, window, residency_wait):
        due = [word for word in self.offered if word.wait >= self.patience - 1]
        if not due:
            return None

        # Only while the fills hold something: the offered words are full, so
        # the router takes no word, or the cell at the entry waits for its rows
        if self.reserve == "when_held" and len(self.offered) < FILL_AHEAD and not residency_wait:
            return None
        if self.reserve == "oldest":
            return due[0].bank

        # The due word whose bank's oldest requesting cell is youngest, a
        # bank that no cell requests counting as youngest of all; the oldest
        # word among equals
        def oldest_requester(bank):
            for age, cell in enumerate(window):
                if any(pending_bank == bank for (_, pending_bank) in cell.pending):
                    return age
            return len(window) + SLOTS

        return max(due, key=lambda word: oldest_requester(word.bank)).bank

    def run(self, limit=200000):
        t = min(self.offs_start, self.feature_start) - 4
        while len(self.retire_cycles) < len(self.cells) and t < limit:
            self.step(t)
            t += 1
        return self


def resident_model(cells, bank_map, walk_start, offs_start):
    """The tile resident from the start and no fills: taps and lanes alone."""
    model = RateModel(cells, bank_map, 0, 10 ** 9, walk_start, offs_start, fills=False)
    model.all_resident = True
    return model


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def summarise(model, first_cell, last_cell, latency):
    """Cycles a cell and class fractions over the bench's steady state."""
    first = model.retire_cycles[first_cell] + latency
    last = model.retire_cycles[last_cell] + latency
    fill = [0] * 5
    none = [0] * 4
    window = [0] * 5
    reads = shared = writes = 0
    total = 0
    for record in model.records:
        t = record[0]
        if not (first <= t < last):
            continue
        total += 1
        fill[record[1]] += 1
        if record[1] == 4:
            none[record[2]] += 1
        window[record[3]] += 1
        reads += record[4]
        shared += record[5]
        writes += int(record[1] == 0)
    cells = last_cell - first_cell
    return {
        "cycles": last - first,
        "cells": cells,
        "cycles_per_cell": (last - first) / cells,
        "fill": {name: fill[i] / total for i, name in enumerate(FILL_CLASSES)},
        "none": {name: none[i] for i, name in enumerate(NONE_CLASSES)},
        "window": {name: window[i] / total for i, name in enumerate(WINDOW_CLASSES)},
        "bank_reads": reads,
        "shared_reads": shared,
        "fill_writes": writes,
    }


LOSS_CAUSES = (
    ("reserve", "full window, the bank kept free for a fill word had a request"),
    ("few_banks_finished", "full window, too few banks requested, a finished cell waits behind the head"),
    ("few_banks", "full window, too few banks requested, every cell still reading"),
    ("residency", "window not full, the cell at the entry waits for its row groups"),
    ("no_cell", "window not full, no cell at the entry"),
    ("entering", "window not full, a cell enters"),
)


def lane_breakdown(model, first_cell, last_cell, latency):
    """Lane groups granted a cycle over the steady state, and for every cycle
    with fewer than LANE_GROUPS its idle lane groups by cause. A full window
    whose kept-free bank had a request gives one idle group to the reserve
    when it granted fewer, and the rest to the banks it requests."""
    first = model.retire_cycles[first_cell] + latency
    last = model.retire_cycles[last_cell] + latency
    histogram = [0] * (LANE_GROUPS + 1)
    lost = {name: 0 for name, _ in LOSS_CAUSES}
    cycles_by_cause = {name: 0 for name, _ in LOSS_CAUSES}
    requested_full = [0] * (BANKS + 1)
    total = granted_sum = shared_sum = reserve_hits = 0
    for t, cells, requested, reserve_hit, granted, shared, residency_wait, cell_offered, finished in model.lane_records:
        if not (first <= t < last):
            continue
        total += 1
        lanes = granted + shared
        granted_sum += lanes
        shared_sum += shared
        reserve_hits += int(reserve_hit)
        histogram[lanes] += 1
        if cells == model.slots:
            requested_full[requested] += 1
        idle = LANE_GROUPS - lanes
        if idle == 0:
            continue
        if cells < model.slots:
            cause = "residency" if residency_wait else ("no_cell" if not cell_offered else "entering")
            lost[cause] += idle
            cycles_by_cause[cause] += 1
            continue
        if reserve_hit and requested <= LANE_GROUPS:
            lost["reserve"] += 1
            cycles_by_cause["reserve"] += 1
            idle -= 1
        if idle > 0:
            cause = "few_banks_finished" if finished else "few_banks"
            lost[cause] += idle
            cycles_by_cause[cause] += 1
    return {
        "cycles": total,
        "lane_slots": LANE_GROUPS * total,
        "granted": granted_sum,
        "shared": shared_sum,
        "occupancy": granted_sum / (LANE_GROUPS * total),
        "histogram": histogram,
        "lost": lost,
        "cycles_by_cause": cycles_by_cause,
        "reserve_hits": reserve_hits,
        "requested_banks_full_window": requested_full,
    }


def print_lanes(lanes):
    total = lanes["cycles"]
    print(f"  lane groups: {lanes['granted']} of {lanes['lane_slots']} granted ({100 * lanes['occupancy']:.2f}%), "
          f"{lanes['shared']} shared, {lanes['lane_slots'] - lanes['granted']} idle over {total} cycles")
    print("  granted a cycle: " + ", ".join(f"{count}: {cycles} ({100 * cycles / total:.1f}%)"
                                           for count, cycles in enumerate(lanes["histogram"]) if cycles))
    print("  banks requested by a full window: " + ", ".join(
        f"{count}: {cycles}" for count, cycles in enumerate(lanes["requested_banks_full_window"]) if cycles))
    for name, text in LOSS_CAUSES:
        print(f"  idle {name:20s} {lanes['lost'][name]:6d} groups in {lanes['cycles_by_cause'][name]:5d} cycles: {text}")


def read_trace(path):
    """The probe's per-cycle records of the RTL."""
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            rows.append([int(v) for v in fields[:13]] + [int(fields[13], 16), int(fields[14]),
                                                          int(fields[15], 16), int(fields[16], 16)])
    return rows


SCENARIOS = (
    # name, bank map, pick rule, fills, taps, window slots, fill patience, reserve
    ("rtl", "present", "age", True, True, 4, 8, "least_harm"),
    ("resident_no_fills", "present", "age", False, True, 4, 8, "least_harm"),
    ("fills_no_taps", "present", "age", True, False, 4, 8, "least_harm"),
    ("oldest_due_reserve", "present", "age", True, True, 4, 8, "oldest"),
    ("A_spread_map", "spread", "age", True, True, 4, 8, "oldest"),
    ("A_resident_no_fills", "spread", "age", False, True, 4, 8, "oldest"),
    ("B_fill_aware_cap", "present", "fill", True, True, 4, 8, "oldest"),
    ("A_and_B", "spread", "fill", True, True, 4, 8, "oldest"),
    ("A_and_C", "spread", "age", True, True, 4, 8, "least_harm"),
    ("B_and_C", "present", "fill", True, True, 4, 8, "least_harm"),
)

# Beyond the candidates: the window's size and the fill patience
FURTHER = (
    ("slots5", "present", "age", True, True, 5, 8, "oldest"),
    ("slots6", "present", "age", True, True, 6, 8, "oldest"),
    ("A_slots6", "spread", "age", True, True, 6, 8, "oldest"),
    ("patience4", "present", "age", True, True, 4, 4, "oldest"),
    ("patience16", "present", "age", True, True, 4, 16, "oldest"),
    ("no_patience", "present", "age", True, True, 4, 10 ** 6, "oldest"),
    ("C_patience4", "present", "age", True, True, 4, 4, "least_harm"),
    ("C_patience16", "present", "age", True, True, 4, 16, "least_harm"),
)


# Within the four-cell window: a shared read on every free lane group, and a
# bank kept free only while the fills hold the router or the entry
IDEAS = (
    ("shared_every_free_lane", "present", "age", True, True, 4, 8, "least_harm", "all"),
    ("reserve_when_held", "present", "age", True, True, 4, 8, "when_held", "one"),
    ("both_ideas", "present", "age", True, True, 4, 8, "when_held", "all"),
    ("shared_every_free_lane_resident_no_fills", "present", "age", False, True, 4, 8, "least_harm", "all"),
)


def run_scenario(stim, bank_map_name, pick_rule, fills, taps, slots=SLOTS, patience=FILL_PATIENCE, reserve="least_harm",
                 share_rule="one"):
    bank_map = MAPS[bank_map_name]
    cells = make_cells(stim, bank_map, taps=taps)
    feature_start = stim.feat[0][0] - 1
    walk_start = stim.config.get("first_walk_cycle", 0)
    offs_start = stim.beat_cycles[0] - 1
    if fills:
        model = RateModel(cells, bank_map, len(stim.feat), feature_start, walk_start, offs_start,
                          pick_rule=pick_rule, slots=slots, patience=patience, reserve=reserve,
                          share_rule=share_rule)
    else:
        model = resident_model(cells, bank_map, walk_start, offs_start)
        model.pick_rule = pick_rule
        model.slots = slots
        model.share_rule = share_rule
    return model.run()


def main():
    parser = argparse.ArgumentParser(description="cycle model of the tile buffer's cell rate")
    parser.add_argument("probe_dir", help="directory of the probe's stimulus.txt and trace.txt")
    parser.add_argument("--scenario", action="append", help="run only these scenarios")
    parser.add_argument("--compare", action="store_true", help="compare the rtl scenario with the trace cycle by cycle")
    parser.add_argument("--further", action="store_true", help="also run the window-size and patience variants")
    parser.add_argument("--ideas", action="store_true", help="also run the shared-read and reserve variants")
    parser.add_argument("--lanes", action="store_true", help="print lane-group occupancy and the causes of idle lane groups")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--fused", action="store_true", help="print the spacing of the fused beats from the stimulus alone")
    args = parser.parse_args()
    stim = Stimulus(os.path.join(args.probe_dir, "stimulus.txt"))
    if args.fused:
        sys.exit(fused_spacing(stim, args.scenario or ["rtl"]))
    trace = read_trace(os.path.join(args.probe_dir, "trace.txt"))
    first_edge, last_edge, first_cell, last_cell = stim.window
    rtl_retires = [row[0] for row in trace if row[7]]
    latency = first_edge - rtl_retires[first_cell]
    if last_edge - rtl_retires[last_cell] != latency:
        print("warning: retire-to-fused latency differs at the two ends")
    cells = make_cells(stim, present_map)
    print(f"stimulus: {len(stim.beats)} cells, {len(stim.feat)} feature words, "
          f"tap records against the RTL's: {check_records(stim, cells)} mismatches of {len(stim.entries)}")
    print(f"steady state: cells {first_cell} to {last_cell}, retire-to-fused latency {latency} cycles")
    for name in ("present", "spread"):
        problems, words = check_map(MAPS[name])
        print(f"map {name}: {words} words a slot ring, {len(problems)} problems" +
              ("" if not problems else ": " + "; ".join(problems[:3])))

    figures = {}
    runs = [scenario + ("one",) for scenario in SCENARIOS + (FURTHER if args.further else ())]
    runs += list(IDEAS if args.ideas else ())
    for name, map_name, pick, fills, taps, slots, patience, reserve, share_rule in runs:
        if args.scenario and name not in args.scenario:
            continue
        model = run_scenario(stim, map_name, pick, fills, taps, slots, patience, reserve, share_rule)
        result = summarise(model, first_cell, last_cell, latency)
        if args.lanes:
            result["lanes"] = lane_breakdown(model, first_cell, last_cell, latency)
        result["cap_drops_moved"] = model.cap_drops_moved
        figures[name] = result
        fill = result["fill"]
        window = result["window"]
        print(f"{name:22s} {result['cycles_per_cell']:.4f} cycles a cell, ratio {result['cycles_per_cell'] / (48 / 28):.4f}; "
              "fill " + " ".join(f"{k}={v:.3f}" for k, v in fill.items()) +
              "; window " + " ".join(f"{k}={v:.3f}" for k, v in window.items()) +
              f"; reads {result['bank_reads']} shared {result['shared_reads']} writes {result['fill_writes']}" +
              (f"; cap choices moved {model.cap_drops_moved}" if pick == "fill" else ""))
        if args.lanes:
            print_lanes(result["lanes"])
        if name == "rtl" and args.compare:
            compare(model, trace)
    if args.json:
        import json
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)


def fused_spacing(stim, names):
    """Fused beats leave a fixed number of cycles after their retires, in
    order, while the output is never stalled, so their spacing is that of the
    retires."""
    print(f"stimulus: {len(stim.beats)} cells, {len(stim.feat)} feature words, "
          f"first offset beat in cycle {stim.beat_cycles[0]}, first feature word in cycle {stim.feat[0][0]}")
    status = 0
    for name, map_name, pick, fills, taps, slots, patience, reserve in SCENARIOS + FURTHER:
        if name not in names:
            continue
        model = run_scenario(stim, map_name, pick, fills, taps, slots, patience, reserve)
        retires = model.retire_cycles
        if len(retires) != len(stim.beats):
            print(f"{name}: {len(retires)} of {len(stim.beats)} cells retired")
            status = 1
            continue
        span = retires[-1] - retires[0]
        offset_sum = sum(cycle - retires[0] for cycle in retires)
        print(f"{name}: FIGURE model_frame_span {span}")
        print(f"{name}: FIGURE model_frame_offset_sum {offset_sum}")
    return status


def compare(model, trace):
    """First cycles where the model and the RTL part, by event."""
    rtl = {row[0]: row for row in trace}
    names = ("fill", "none", "win", "reads", "shared", "entry", "retire", "release", "take", "complete", "allocate", "wbank")
    shown = 0
    compared = 0
    for record in model.records:
        t = record[0]
        if t not in rtl:
            continue
        row = rtl[t]
        compared += 1
        diffs = [f"{names[i - 1]} rtl {row[i]} model {record[i]}" for i in range(1, 13) if row[i] != record[i]]
        if diffs:
            print(f"cycle {t}: " + ", ".join(diffs))
            shown += 1
            if shown >= 12:
                break
    print(f"compared {compared} cycles with the RTL trace: {shown} differ (at most 12 shown)")


if __name__ == "__main__":
    main()
