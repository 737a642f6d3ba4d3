#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys
from collections import Counter, deque
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parents[1]

# SIZES
ROWS = 16
BANKS = 4
WAYS = 2
STAGING_SLOTS = 8
BEATS = 16
WINDOW_DEFAULT = 16
WINDOW_MIN = 6        # ring register window stores a smaller value as this
HOLD_REFUSALS = 4
FAIRNESS_PER_ROW = 8
CROSSBAR_CASE = {2: 1, 3: 0, 10: 0}   # row 2 presents one cycle ahead of rows 3 and 10

# LATENCIES, in cycles after the request, the credit or the grant (Interface, Fixed latencies)
ANSWER = 6            # request to accept or retry at the leaf
DECIDE = 3            # request to the bank's decision
ISSUE_TO_AR = 3       # entry chosen by the fetch queue to axi_arvalid
CREDIT_TO_GRANT = 1   # credit at the leaf to the root's grant register
GRANT_TO_READ = 2     # grant to the bank's first staging read
READ_TO_BEAT = 6      # staging read to the beat at the leaf
FILL_TO_STAGED = 3    # last R beat to the staged tile's root request (model figure)
ROUND = ANSWER + 1       # a retried request is presented again at the earliest
ROTATION = ROWS * ROUND  # the crossbar's turn through all rows presenting in step

RETRY_CAUSES = ("crossbar", "waiting", "issued", "held", "set full", "slots full")
REFUSALS = ("issued", "held", "set full", "slots full")

# bank fairness and crossbar arbiter of each release
RELEASES = {"1.3": ("passing", "turn"), "1.4": ("recorded", "alternate")}


def fetch_slots(package=ROOT / "rtl" / "common" / "brc_pkg.sv"):
    found = re.search(r"FETCH_SLOTS\s*=\s*(\d+)", package.read_text())
    return int(found[1]) if found else 16


def stored_window(value):
    return max(value, WINDOW_MIN)


def bank_of(tile):
    return tile & 3


def set_of(tile):
    return (tile >> 2) & 127


@dataclass
class Request:
    row: int
    tile: int
    slice: int = 0
    first: int = -1
    group: str = ""


@dataclass
class Entry:
    tile: int
    way: int
    allocated: int
    due: int
    mask: dict = field(default_factory=dict)
    state: str = "waiting"        # waiting, issued, staged, streaming
    staged_at: int = -1
    read_at: int = -1
    freed_at: int = -1


def next_after(row, rows):
    """The first of rows after row in row order, row 15 followed by row 0."""
    return next(((row + step) % ROWS for step in range(1, ROWS + 1) if (row + step) % ROWS in rows), None)


class Bank:
    def __init__(self, number, slots, fairness="passing", arbiter="turn"):
        self.number = number
        self.slots = slots
        self.entries = []
        self.staging_free = STAGING_SLOTS
        self.fairness = fairness      # passing (release 1.3), recorded (release 1.4), single or none
        self.hold_row = None
        self.hold_refusals = 0
        self.hold_active = False
        self.hold_tile = None         # tile of the refusal that made the hold active
        self.crossbar_hold = None     # the crossbar's own register of the active hold's row
        self.crossbar_tile = None
        self.yielding = False         # the holder gives way to the turn at the next contest
        self.contests = 0
        self.waiting = set()
        self.pointer = 0
        self.arbiter = arbiter        # turn (release 1.3), alternate (release 1.4) or pointer (the pointer alone)
        self.lost = set()             # rows that lost the crossbar and have not won since
        self.turn = None
        self.turn_last = 0            # core reset (Interface, Arbitration)
        self.staged = deque()
        self.arbitrations = []        # (cycle, turn, winner, rows asking)
        self.decisions = []           # (presented, row, tile, cause, hold row, hold active)
        self.reserve_breaches = []    # cycles of allocations into what an active hold keeps

    def live(self, tile):
        return next((entry for entry in self.entries if entry.tile == tile), None)

    def ways_live(self, set_index):
        return [entry for entry in self.entries if set_of(entry.tile) == set_index]

    def refuse(self, row, cause, tile=None):
        if self.fairness == "none":
            return
        if self.fairness in ("passing", "recorded"):
            self.waiting.add(row)
        if cause == "held":
            return
        if self.hold_row is None:
            self.hold_row, self.hold_refusals, self.hold_active = row, 0, False
        if self.hold_row == row and not self.hold_active:
            self.hold_refusals += 1
            self.hold_active = self.hold_refusals >= HOLD_REFUSALS
            self.hold_tile = tile if self.hold_active else None

    def pass_on(self, row):
        following = next_after(row, self.waiting - {row})
        if following is None:
            self.hold_row, self.hold_refusals = None, 0
        else:
            self.hold_row, self.hold_refusals = following, HOLD_REFUSALS - 1
        self.hold_active, self.hold_tile = False, None

    def accept(self, row, tile=None):
        self.waiting.discard(row)
        if self.hold_row != row:
            return
        if self.fairness == "recorded":
            # once active, only the hold's own tile passes it on
            if not self.hold_active or tile == self.hold_tile:
                self.pass_on(row)
            return
        following = [(row + step) % ROWS for step in range(1, ROWS)]
        waiting = [other for other in following if other in self.waiting]
        if self.fairness == "passing" and waiting:
            self.hold_row, self.hold_active = waiting[0], True
        else:
            self.hold_row, self.hold_refusals, self.hold_active = None, 0, False

    def holds_back(self, request):
        """Whether an allocation is retried as held. Release 1.3 holds every other row's. Release 1.4
        keeps only a way of the hold's set and the last free fetch slot, for the hold's own tile."""
        if not self.hold_active:
            return False
        if self.fairness != "recorded":
            return self.hold_row != request.row
        if self.hold_row == request.row and request.tile == self.hold_tile:
            return False
        return set_of(request.tile) == set_of(self.hold_tile) or self.slots - len(self.entries) <= 1

    def decide(self, request, cycle, window):
        """The bank's decision for a request that won the crossbar: (accepted, cause)."""
        entry = self.live(request.tile)
        if entry is not None and request.row in entry.mask:
            return False, "waiting"
        if entry is not None and entry.state != "waiting":
            if self.fairness == "recorded":
                self.refuse(request.row, "issued", request.tile)
            return False, "issued"
        if entry is not None:
            entry.mask[request.row] = request.slice
            self.accept(request.row, request.tile)
            return True, "merge"
        if self.holds_back(request):
            cause = "held"
        elif len(self.ways_live(set_of(request.tile))) >= WAYS:
            cause = "set full"
        elif len(self.entries) >= self.slots:
            cause = "slots full"
        else:
            if self.fairness == "recorded" and self.hold_active and (self.hold_row, self.hold_tile) != (request.row, request.tile) and (
                    set_of(request.tile) == set_of(self.hold_tile) or self.slots - len(self.entries) <= 1):
                self.reserve_breaches.append(cycle)
            used = {entry.way for entry in self.ways_live(set_of(request.tile))}
            way = 0 if 0 not in used else 1
            self.entries.append(Entry(request.tile, way, cycle, cycle + window, {request.row: request.slice}))
            self.accept(request.row, request.tile)
            return True, "allocate"
        self.refuse(request.row, cause, request.tile)
        return False, cause


class Fabric:
    """AXI slave: every AR is taken at once, beats follow in order, one a cycle."""

    def __init__(self, latency=8):
        self.latency = latency
        self.queue = deque()
        self.free_at = 0

    def read(self, cycle, bank, tile):
        start = max(cycle + self.latency, self.free_at)
        self.free_at = start + BEATS
        self.queue.append((start + BEATS - 1, bank, tile))

    def completed(self, cycle):
        done = []
        while self.queue and self.queue[0][0] == cycle:
            done.append(self.queue.popleft())
        return done


class Row:
    """A PE row: its own requests, retries as fast as the answer allows, and its credit."""

    def __init__(self, number, credit="eager", gap=1):
        self.number = number
        self.wishes = deque()
        self.retries = deque()
        self.pending = 0
        self.gap = gap
        self.last_present = -10**9
        self.credit_mode = credit
        self.credit_due = None
        self.one_at_a_time = False
        self.open = 0

    def next_request(self, cycle):
        if cycle - self.last_present < self.gap:
            return None
        if self.wishes and not (self.one_at_a_time and (self.open or self.retries)):
            request = self.wishes.popleft()
        elif self.retries and self.retries[0][0] <= cycle:
            request = self.retries.popleft()[1]
        else:
            return None
        if request.first < 0:
            request.first = cycle
        self.last_present = cycle
        self.open += 1
        return request


class Combiner:
    def __init__(self, slots=None, latency=8, fairness="passing", windows=None, arbiter="turn", release=None):
        if release is not None:
            fairness, arbiter = RELEASES[release]
        self.slots = slots or fetch_slots()
        self.banks = [Bank(number, self.slots, fairness, arbiter) for number in range(BANKS)]
        self.windows = [stored_window(value) for value in windows or [WINDOW_DEFAULT] * BANKS]
        self.fabric = Fabric(latency)
        self.rows = [Row(number) for number in range(ROWS)]
        self.credit = [True] * ROWS
        self.cycle = 0
        self.pending = {}                 # decision cycle -> [(request, presented)]
        self.answers = {}                 # answer cycle -> [(request, accepted, cause, presented)]
        self.ar_due = []                  # (cycle, bank, tile)
        self.root_pointer = 0
        self.next_grant = 0
        self.events = []
        self.log = []                     # (presented, row, tile, accepted, cause)
        self.reads = []                   # (cycle on AR, tile)
        self.multicasts = []              # (first beat, last beat, tile, rows)
        self.frees = {bank: [] for bank in range(BANKS)}
        self.accepts = 0

    # REQUESTS
    def crossbar(self, presented):
        """One winner per bank: the row of the hold in the crossbar's register, then the row with the turn,
        then the pointer.
        A loser waits until it wins. A turn passes from its winner to the next row that was already
        waiting, and with no turn the next waiting row after the last one takes it a cycle later."""
        winners, losers = [], []
        for bank in self.banks:
            asking = [request for request in presented if bank_of(request.tile) == bank.number]
            waiting = set(bank.lost)
            winner = None
            if asking:
                rows = {request.row: request for request in asking}
                if bank.arbiter == "alternate":
                    winner = self.alternate(bank, rows)
                elif bank.crossbar_hold in rows:
                    winner = rows[bank.crossbar_hold]
                elif bank.arbiter == "turn" and bank.turn in rows:
                    winner = rows[bank.turn]
                if winner is None:
                    order = [(bank.pointer + step) % ROWS for step in range(ROWS)]
                    winner = rows[next(row for row in order if row in rows)]
                bank.arbitrations.append((self.cycle, bank.turn, winner.row, tuple(sorted(rows))))
                bank.pointer = (winner.row + 1) % ROWS
                winners.append(winner)
                losers.extend(request for request in asking if request is not winner)
                bank.lost |= {request.row for request in asking if request is not winner}
                bank.lost.discard(winner.row)
            if bank.arbiter == "pointer":
                continue
            won = winner.row if winner else None
            if bank.turn is not None and won == bank.turn:
                bank.turn = next_after(won, waiting - {won})
                bank.turn_last = won if bank.turn is None else bank.turn
            elif bank.turn is None:
                bank.turn = next_after(bank.turn_last, waiting - {won})
                if bank.turn is not None:
                    bank.turn_last = bank.turn
        return winners, losers

    @staticmethod
    def alternate(bank, rows):
        """Only the holder's request for the hold's tile has priority, and against another row with the
        turn the two take every other contest. None leaves the choice to the pointer."""
        holder = rows.get(bank.crossbar_hold)
        if holder is not None and holder.tile != bank.crossbar_tile:
            holder = None
        turn = rows.get(bank.turn)
        if holder is not None and turn is not None and turn is not holder:
            winner = turn if bank.yielding else holder
            bank.yielding = not bank.yielding
            bank.contests += 1
            return winner
        return holder or turn

    def present(self, requests):
        winners, losers = self.crossbar(requests)
        answer = self.cycle + ANSWER
        for request in losers:
            self.answers.setdefault(answer, []).append((request, False, "crossbar", self.cycle))
        if winners:
            self.pending.setdefault(self.cycle + DECIDE, []).extend((request, self.cycle) for request in winners)

    def register_holds(self):
        """The crossbar's hold register. It matches the hold's tile from the second cycle of a hold,
        since the tile is loaded at the edge at which the hold is registered."""
        for bank in self.banks:
            first_cycle = bank.hold_active and bank.crossbar_hold is None
            bank.crossbar_hold = bank.hold_row if bank.hold_active else None
            bank.crossbar_tile = bank.hold_tile if bank.hold_active and not first_cycle else None

    def decide(self):
        for request, presented in self.pending.pop(self.cycle, []):
            bank = self.banks[bank_of(request.tile)]
            accepted, cause = bank.decide(request, self.cycle, self.windows[bank.number])
            bank.decisions.append((presented, request.row, request.tile, cause, bank.hold_row, bank.hold_active))
            self.answers.setdefault(presented + ANSWER, []).append((request, accepted, cause, presented))

    def answer(self):
        for request, accepted, cause, presented in self.answers.pop(self.cycle, []):
            self.log.append((presented, request.row, request.tile, accepted, cause, request))
            row = self.rows[request.row]
            row.open -= 1
            if accepted:
                self.accepts += 1
            else:
                row.retries.append((self.cycle + 1, request))

    # READS
    def issue(self):
        for bank in self.banks:
            due = [entry for entry in bank.entries if entry.state == "waiting" and entry.due <= self.cycle]
            if due and bank.staging_free > 0:
                entry = min(due, key=lambda item: item.allocated)
                entry.state = "issued"
                bank.staging_free -= 1
                self.ar_due.append((self.cycle + ISSUE_TO_AR, bank.number, entry.tile))
        for item in [item for item in self.ar_due if item[0] == self.cycle]:
            self.ar_due.remove(item)
            self.reads.append((self.cycle, item[2]))
            self.banks[item[1]].live(item[2]).read_at = self.cycle
            self.fabric.read(self.cycle, item[1], item[2])
        for _, bank_number, tile in self.fabric.completed(self.cycle):
            entry = self.banks[bank_number].live(tile)
            entry.state = "staged"
            entry.staged_at = self.cycle + FILL_TO_STAGED
            self.banks[bank_number].staged.append(entry)

    # MULTICAST
    def ready(self, bank):
        if bank.staged and bank.staged[0].staged_at <= self.cycle:
            return bank.staged[0]
        return None

    def grant(self):
        """Banks in turn; one that waits for credits keeps its turn, and others go only with disjoint masks."""
        if self.cycle < self.next_grant:
            return
        waiting_mask = None
        for step in range(BANKS):
            bank = self.banks[(self.root_pointer + step) % BANKS]
            entry = self.ready(bank)
            if entry is None:
                continue
            rows = set(entry.mask)
            if not all(self.credit[row] for row in rows):
                if waiting_mask is None:
                    waiting_mask = rows
                    self.root_pointer = bank.number
                continue
            if waiting_mask is not None and rows & waiting_mask:
                continue
            bank.staged.popleft()
            entry.state = "streaming"
            for row in rows:
                self.credit[row] = False
            first = self.cycle + GRANT_TO_READ + READ_TO_BEAT
            last = first + BEATS - 1
            self.events.append((first, "first", entry, bank))
            self.events.append((self.cycle + GRANT_TO_READ + BEATS - 1, "free", entry, bank))
            self.multicasts.append((first, last, entry.tile, tuple(sorted(rows))))
            self.next_grant = self.cycle + BEATS
            if waiting_mask is None:
                self.root_pointer = (bank.number + 1) % BANKS
            return

    def fire_events(self):
        for item in [item for item in self.events if item[0] == self.cycle]:
            self.events.remove(item)
            _, kind, entry, bank = item
            if kind == "first":
                for row in entry.mask:
                    if self.rows[row].credit_mode == "eager":
                        self.rows[row].credit_due = self.cycle + 1
            else:
                bank.entries.remove(entry)
                bank.staging_free += 1
                entry.freed_at = self.cycle
                self.frees[bank.number].append(self.cycle + READ_TO_BEAT)

    def credits(self):
        for row in self.rows:
            if row.credit_due is not None and row.credit_due + CREDIT_TO_GRANT <= self.cycle:
                self.credit[row.number] = True
                row.credit_due = None

    def step(self):
        self.credits()
        self.fire_events()
        self.answer()

        # The crossbar registers each bank's hold before this cycle's decisions change it, so a
        # request presented now is arbitrated with the hold of the decisions up to last cycle.
        self.register_holds()
        self.decide()

        presented = [request for row in self.rows if (request := row.next_request(self.cycle))]
        self.present(presented)
        self.issue()
        self.grant()
        self.cycle += 1

    def busy(self):
        return (any(row.wishes or row.retries for row in self.rows) or self.pending or self.answers
                or any(bank.entries for bank in self.banks))

    def run(self, limit=200000):
        while self.busy() and self.cycle < limit:
            self.step()
        return self.cycle


# SCENARIOS

def burst(slots=None, release="1.3"):
    """Figures of the workload run: a burst that the fetch slots hold, then its multicast."""
    model = Combiner(slots, release=release)
    tiles = model.slots
    for offset in range(4 * tiles):
        for bank in range(BANKS):
            row = 4 * (offset % 4) + bank
            tile = (0x5000 << 9) | ((offset // 4) << 2) | bank
            model.rows[row].wishes.append(Request(row, tile, bank))
        model.step()
    model.run()
    presented = [item[0] for item in model.log if item[3]]
    accepts = len(presented) / (max(presented) - min(presented) + 1)
    first = min(item[0] for item in model.multicasts)
    last = max(item[1] for item in model.multicasts)
    beats = BEATS * len(model.multicasts) / (last - first + 1)
    return accepts, beats, model


def sustained(cycles=4000, seed=1, release="1.3"):
    """Rows that keep asking: accepts per cycle once the tables are full."""
    rng = random.Random(seed)
    model = Combiner(release=release)
    pool = [(rng.randrange(1 << 20) << 9) | (rng.randrange(128) << 2) | rng.randrange(4) for _ in range(40)]
    start, accepts_at_start = cycles // 4, 0
    for cycle in range(cycles):
        if cycle == start:
            accepts_at_start = model.accepts
        for row in model.rows:
            if not row.wishes and not row.retries and rng.random() < 0.5:
                row.wishes.append(Request(row.number, rng.choice(pool), rng.randrange(4)))
        model.step()
    return (model.accepts - accepts_at_start) / (cycles - start), model


def fairness(in_step=True, hold="passing", per_row=FAIRNESS_PER_ROW, seed=1, cycles=None, phases=None,
             arbiter="turn"):
    """The review case: bank 0's fetch slots full, then every row asks it for new tiles, one at a time.
    phases maps each row that asks to the cycles by which it presents ahead of the others; by default
    all rows, in step or at random phases. With cycles, the rows keep asking and the run stops there.
    Returns (first, row, first presentation, acceptance or None, latest) for every request, latest
    being the fairness bound (None while the frees that it needs have not happened)."""
    rng = random.Random(seed)
    model = Combiner(fairness=hold, arbiter=arbiter)
    serial = iter(range(1, 1 << 20))

    def tile(row, index):
        # every tile of the phase in its own set, so that no request is refused for set full
        number = next(serial)
        return (number << 9) | (((row + ROWS * index) % 128) << 2)

    for index in range(model.slots):
        model.rows[index % ROWS].wishes.append(Request(index % ROWS, tile(index % ROWS, 7 - index // ROWS)))
        model.step()
    if phases is None:
        phases = {row: 0 if in_step else rng.randrange(ROUND) for row in range(ROWS)}
    start = model.cycle + 2
    requests = []
    for number, phase in phases.items():
        row = model.rows[number]
        row.gap = ROUND
        row.one_at_a_time = True
        row.last_present = start - phase
        count = per_row if cycles is None else cycles
        row.wishes.extend(Request(number, tile(number, index), group="fair") for index in range(count))
        requests.extend(row.wishes)
    if cycles is None:
        model.run()
    else:
        while model.cycle < cycles:
            model.step()
    accepted = {id(request): presented for presented, _, _, done, _, request in model.log
                if done and request.group == "fair"}
    frees = model.frees[0]
    if hold == "recorded":
        rows = ROWS if in_step else len(phases)
        latest = lambda first: recorded_bound(first, frees, rows, in_step)
    elif in_step:
        latest = lambda first: fairness_bound(first, frees)
    else:
        gap = free_gap(frees, start)
        latest = lambda first: spread_bound(first, frees, phases, gap)
    waits = []
    for request in requests:
        if request.first < 0:
            continue
        waits.append((request.row, request.first, accepted.get(id(request)), latest(request.first)))
    return waits, model


def scripted(model, presenting, cycles):
    """Runs to the given cycle with presenting(cycle) giving the (row, tile) pairs of each cycle. The
    script re-presents retried requests itself, so the rows' own retries are dropped."""
    while model.cycle < cycles:
        for row, tile in presenting(model.cycle):
            model.rows[row].wishes.append(Request(row, tile))
        model.step()
        for row in model.rows:
            row.retries.clear()
    return model


def outcomes(model, row, tile=None):
    """(presented, cause) of every answer to the row, for one tile or all."""
    return [(presented, cause) for presented, who, asked, _, cause, _ in sorted(model.log, key=lambda item: item[0])
            if who == row and (tile is None or asked == tile)]


def starve_issued(release="1.3", cycles=50000, window=16, latency=9, join=12):
    """Design review RF-2. Row 3 presents tile 0x100 in every cycle in which rows 4, 5 and 6 do not,
    and these three present it together once a round from the join cycle on."""
    model = Combiner(release=release, windows=[window] * BANKS, latency=latency)

    def presenting(cycle):
        if cycle >= join and (cycle - join) % ROUND == 0:
            return [(row, 0x100) for row in (4, 5, 6)]
        return [(3, 0x100)]

    return scripted(model, presenting, cycles)


def starve_holder(release="1.3", cycles=20000, start=300):
    """Design review RF-3. Rows 1 and 2 present tiles of one full set of bank 0 in every cycle, each
    tile again 8 cycles later, and row 5 asks for a tile of another set once a round from start on."""
    model = Combiner(release=release)
    full_set = [[(tag << 9) | (5 << 2) for tag in range(first, first + ROUND + 1)] for first in (1, 17)]
    victim = (33 << 9) | (6 << 2)

    def presenting(cycle):
        index = cycle % (ROUND + 1)
        pairs = [(1, full_set[0][index]), (2, full_set[1][index])]
        if cycle >= start and (cycle - start) % ROUND == 0:
            pairs.append((5, victim))
        return pairs

    return scripted(model, presenting, cycles), victim


def holder_waits(release="1.3", cycles=600, others=(3, 5), waiting_from=None, join=None):
    """Design review RF-3a. Row 1 fills every fetch slot of bank 0, then presents its allocating request
    once a round and, a cycle later each time from waiting_from on, the last tile that it filled, on
    which it still waits. The other rows ask for new tiles in the cycles of the allocating request from
    join on. Every request is presented until it is accepted."""
    model = Combiner(release=release)
    waiting_from = model.slots + 1 if waiting_from is None else waiting_from
    join = model.slots if join is None else join
    fill = [(1 << 9) | (index << 2) for index in range(model.slots)]
    allocating = (2 << 9) | (100 << 2)
    asks = {1: allocating, **{row: (3 << 9) | ((100 + row) << 2) for row in others}}

    def accepted(row, tile):
        return any(who == row and asked == tile and done for _, who, asked, done, _, _ in model.log)

    def presenting(cycle):
        if cycle < model.slots:
            return [(1, fill[cycle])]
        phase = (cycle - model.slots) % ROUND
        if phase == 0:
            return [(row, tile) for row, tile in asks.items() if (row == 1 or cycle >= join) and not accepted(row, tile)]
        if phase == 1 and cycle >= waiting_from and not accepted(1, allocating):
            return [(1, fill[-1])]
        return []

    return scripted(model, presenting, cycles), allocating


def random_traffic(release="1.4", seed=1, cycles=3000, windows=None):
    """Rows at random phases and rates ask for a mix of shared tiles, tiles of a few crowded sets and
    fresh tiles, mostly on banks 0 and 1, and keep up to three requests open."""
    rng = random.Random(seed)
    windows = windows or [6, 255, rng.randrange(6, 256), rng.choice((6, 255))]
    model = Combiner(release=release, windows=windows, latency=rng.randrange(8, 30))
    shared = [(rng.randrange(1, 64) << 9) | (rng.randrange(128) << 2) | rng.randrange(2) for _ in range(6)]
    start = [rng.randrange(4 * ROUND) for _ in range(ROWS)]
    rate = [rng.choice((0.1, 0.3, 1.0)) for _ in range(ROWS)]
    depth = [rng.randrange(1, 4) for _ in range(ROWS)]
    serial = iter(range(64, 1 << 20))
    for cycle in range(cycles):
        for row in model.rows:
            number = row.number
            if cycle < start[number] or len(row.wishes) + len(row.retries) + row.open >= depth[number]:
                continue
            if rng.random() >= rate[number]:
                continue
            draw = rng.random()
            if draw < 0.3:
                tile = rng.choice(shared)
            else:
                crowded = draw < 0.6
                set_index = rng.randrange(4) if crowded else rng.randrange(128)
                tile = (next(serial) << 9) | (set_index << 2) | rng.choice((0, 0, 1, rng.randrange(4)))
            row.wishes.append(Request(number, tile, rng.randrange(4)))
        model.step()
    return model


def worst_wait(model):
    """The longest wait from first presentation to acceptance of any request, and its row."""
    waits = [(presented - request.first, row) for presented, row, _, done, _, request in model.log if done]
    return max(waits, default=(0, None))


def waits_of(waits):
    """(wait, row) of every accepted request."""
    return [(done - first, row) for row, first, done, _ in waits if done is not None]


def starved_rows(in_step=True, hold="passing", cycles=4000, phases=None, arbiter="turn"):
    """Rows that keep asking and are never accepted."""
    waits, model = fairness(in_step, hold, cycles=cycles, phases=phases, arbiter=arbiter)
    asking = phases or range(ROWS)
    return sorted(set(asking) - {row for _, row in waits_of(waits)}), model


def free_after(frees, cycle, count):
    """The count-th slot free seen at the rows more than one round after the cycle. A free is seen
    when the last beat of its multicast reaches the rows, at most 7 cycles after the bank freed it."""
    later = [free for free in sorted(frees) if free > cycle + ROUND]
    return later[count - 1] if len(later) >= count else None


def free_gap(frees, start):
    """The longest time between two frees seen after start."""
    seen = sorted(free for free in frees if free > start)
    return max((later - earlier for earlier, later in zip(seen, seen[1:])), default=BEATS)


def fairness_bound(first, frees):
    """Latest presentation that accepts a request first presented in cycle first, in the review case
    (rows in step, one presentation a round). Within a rotation the row has its first decision, or a
    hold without it becomes active, and that hold serves at most 15 other rows. The next hold becomes
    active after the record time, and the row then waits for at most 15 other holds and its own.
    None while the frees that it needs have not happened."""
    released = free_after(frees, first + ROTATION, ROWS - 1)
    if released is None:
        return None
    active = released + fairness_record_cycles()
    last = free_after(frees, active, ROWS)
    return None if last is None else last + ROUND


def fairness_record_cycles():
    """From the slot free that ends the last hold to the activation of the next: the round in which
    the holder takes the slot, the round in which the next refusal records a row, and that row's
    3 further refusals, one rotation apart."""
    return ROUND + ROUND + (HOLD_REFUSALS - 1) * ROTATION


def crossbar_blockers(phases):
    """Holds that can stop a turn, summed over the turns that a row waits for: a turn's row is stopped
    only by a hold whose row presents in the same cycles, and each such row at most once."""
    return sum(count * (count - 1) for count in Counter(phases.values()).values())


def spread_bound(first, frees, phases, gap):
    """Latest presentation that accepts a request first presented in cycle first, with each row
    presenting every round at its own phase. The row reaches the bank after at most one turn of every
    row that asks, each a round unless a hold stops it (crossbar_blockers holds, each ended by a free
    at most gap cycles off). A hold recorded then becomes active after 3 further refusals of its row,
    each within a round and a pass of the turn. The row then waits for at most one hold of every
    other row and its own."""
    rows = len(phases)
    reach = first + 2 + rows * ROUND + crossbar_blockers(phases) * (gap + 2 * ROUND)
    active = reach + DECIDE + (HOLD_REFUSALS - 1) * (ROUND + 2 + rows * ROUND)
    last = free_after(frees, active, rows)
    return None if last is None else last + ROUND


def recorded_bound(first, frees, rows=ROWS, in_step=True):
    """Latest presentation that accepts a request first presented in cycle first under the hold that
    passes recorded. A turn lasts at most two presentations of its row, so the row reaches the bank
    within two turns of every row. It then waits for the hold that it finds and at most 15 more. The
    first can still need 3 refusals of its row, and every later one a single refusal after a pass,
    each within one turn of every row. An active hold takes the first free seen after its activation,
    and its row wins within two rounds."""
    turns = rows * ROUND if in_step else ROUND + 2 + rows * ROUND
    settled = first + 2 + 2 * rows * ROUND + (HOLD_REFUSALS - 1) * turns
    for _ in range(rows):
        free = free_after(frees, settled + DECIDE, 1)
        if free is None:
            return None
        settled = free + 2 * ROUND + turns
    return settled - turns


def fairness_bound_cycles(free_gap=BEATS, hold="passing"):
    """The in-step bound with a slot freed every free_gap cycles: the worst wait."""
    frees = range(-ROTATION, 8000, free_gap)
    bound = recorded_bound if hold == "recorded" else fairness_bound
    return max(bound(first, frees) - first for first in range(free_gap))


def recorded_record_cycles():
    """From the free that ends a hold to the activation of the next, which passed recorded: two rounds
    for the holder to take the slot and a turn of every row for the next holder's refusal."""
    return 2 * ROUND + ROTATION


def sustained_slack(slots=None):
    """Accepts that full tables can hold when a measuring window opens."""
    return BEATS * BANKS * (slots or fetch_slots())


def fairness_violations(waits):
    """Requests accepted after the latest presentation that the fairness bound allows, or not
    accepted although their bound has passed (late in the run, the frees that a bound needs have
    happened)."""
    return [item for item in waits if item[3] is not None and (item[2] is None or item[2] > item[3])]


# CHECKS OF A TRACE

def check_answers(trace):
    """trace: (cycle, row, kind) with kind 'request' or 'answer'. Faults as text."""
    faults = []
    asked = {}
    for cycle, row, kind in sorted(trace):
        if kind == "request":
            asked.setdefault(row, deque()).append(cycle)
        elif not asked.get(row) or asked[row][0] != cycle - ANSWER:
            faults.append(f"row {row}: answer in cycle {cycle} is not {ANSWER} cycles after a request")
        else:
            asked[row].popleft()
    return faults


def turn_violations(model):
    """B1: (bank, row, cycle) where a row with the turn lost its bank at a second presentation in a row."""
    faults = []
    for bank in model.banks:
        streak = (None, 0)
        for cycle, turn, winner, asking in bank.arbitrations:
            if turn is None or turn not in asking:
                continue
            if winner == turn:
                streak = (None, 0)
                continue
            losses = streak[1] + 1 if streak[0] == turn else 1
            streak = (turn, losses)
            if losses >= 2:
                faults.append((bank.number, turn, cycle))
    return faults


def hold_changes(bank):
    """(presented, deciding row, tile, cause, hold row, active) of every decision that changed the hold."""
    changes, state = [], (None, False)
    for item in bank.decisions:
        if (item[4], item[5]) != state:
            changes.append(item)
            state = (item[4], item[5])
    return changes


def hold_tile_violations(model):
    """B2: faults as (bank, what, cycle). Every activation is a refusal of the holder, whose request for
    that tile then wins its bank at its first or second presentation from p + 5 on, and no other row
    allocates in the bank while the hold is active (release 1.3) or takes a way of the hold's set or
    the last free fetch slot (release 1.4)."""
    faults = []
    answers = sorted(model.log, key=lambda item: item[0])
    for bank in model.banks:
        changes = hold_changes(bank)
        for index, (presented, row, tile, cause, hold_row, active) in enumerate(changes):
            if not active:
                continue
            if hold_row != row or cause not in REFUSALS:
                faults.append((bank.number, "activated by another decision", presented))
            end = changes[index + 1][0] if index + 1 < len(changes) else model.cycle
            mine = [cause for seen, who, asked, _, cause, _ in answers
                    if who == row and asked == tile and presented + 5 <= seen < end + 4]
            if any(first == second == "crossbar" for first, second in zip(mine, mine[1:])):
                faults.append((bank.number, "hold's tile lost twice", presented))
            if bank.fairness != "recorded" and any(
                    who != row and cause == "allocate" and bank_of(asked) == bank.number
                    for seen, who, asked, _, cause, _ in answers if presented < seen <= end):
                faults.append((bank.number, "allocation past an active hold", presented))
        faults += [(bank.number, "allocation into the hold's reserve", cycle) for cycle in bank.reserve_breaches]
    return faults


def hold_violations(model):
    """B3 and B4: faults as (bank, what, row, cycle). A refusal leaves the bank with a hold, a waiting
    row sees at most 15 other holds before it gets the hold or is accepted, and a hold that passed is
    resolved at its row's first request that the bank refuses or accepts."""
    faults = []
    for bank in model.banks:
        waiting, holder, passed = {}, None, None
        for presented, row, _, cause, hold_row, active in bank.decisions:
            if passed == row and cause != "waiting":
                if hold_row == row and not active:
                    faults.append((bank.number, "passed hold not resolved", row, presented))
                passed = None
            if cause in ("merge", "allocate"):
                waiting.pop(row, None)
            elif cause in REFUSALS:
                waiting.setdefault(row, 0 if holder in (None, row) else 1)
                if hold_row is None:
                    faults.append((bank.number, "refusal without a hold", row, presented))
            if hold_row is not None and hold_row != holder:
                for other in waiting:
                    waiting[other] = 0 if other == hold_row else waiting[other] + 1
                    if waiting[other] > ROWS - 1:
                        faults.append((bank.number, "more than 15 other holds", other, presented))
                if holder is not None and hold_row != row:
                    passed = hold_row
            holder = hold_row
    return faults


# CASES FOR THE BENCH

LIMITS_FILES = {"1.4": "bench_limits.hex"}


def limits_text(release="1.4"):
    if release == "1.3":
        values = [fairness_record_cycles(), sustained_slack(), fairness_bound_cycles()]
        lines = ["// Generated by model/brc_model.py (python3 model/brc_model.py cases); do not edit",
                 f"// fairness record cycles {values[0]}, sustained slack {values[1]} accepts,",
                 f"// fairness bound {values[2]} cycles with a slot freed every {BEATS} cycles"]
    else:
        values = [recorded_record_cycles(), sustained_slack(), fairness_bound_cycles(hold="recorded")]
        lines = ["// Generated by model/brc_model.py (python3 model/brc_model.py cases); do not edit",
                 f"// Release 1.4 rules: free to the next activation after a pass {values[0]} cycles,",
                 f"// sustained slack {values[1]} accepts, fairness bound {values[2]} cycles with a slot freed",
                 f"// every {BEATS} cycles"]
    return "\n".join(lines + [f"{value:x}" for value in values]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["figures", "cases", "fairness"])
    parser.add_argument("--per-row", type=int, default=FAIRNESS_PER_ROW)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.4")
    arguments = parser.parse_args()
    if arguments.what == "cases":
        for release, name in LIMITS_FILES.items():
            path = ROOT / "tests" / "cases" / name
            path.write_text(limits_text(release))
            print(f"wrote {path.relative_to(ROOT)}")
    elif arguments.what == "figures":
        release = arguments.release
        accepts, beats, _ = burst(release=release)
        rate, model = sustained(release=release)
        print(f"accepts_per_cycle {accepts:.4f}")
        print(f"beats_per_cycle {beats:.4f}")
        print(f"sustained_accepts_per_cycle {rate:.4f}")
        print(f"sustained_worst_wait_cycles {worst_wait(model)[0]}")
        print(f"fairness_bound_cycles {fairness_bound_cycles(hold=RELEASES[release][0])}")
        print(f"sustained_slack {sustained_slack()}")
    else:
        print(f"fairness bound {fairness_bound_cycles()} cycles in step with a slot freed every {BEATS} cycles")
        cases = [(in_step, hold, "turn") for in_step in (True, False) for hold in ("passing", "single", "none")]
        cases += [(True, "passing", "pointer"), (False, "passing", "pointer")]
        cases += [(True, "recorded", "alternate"), (False, "recorded", "alternate")]
        for in_step, hold, arbiter in cases:
            waits, _ = fairness(in_step, hold, arguments.per_row, seed=arguments.seed, arbiter=arbiter)
            worst = max(waits_of(waits), default=(0, None))
            late = fairness_violations(waits)
            starved, _ = starved_rows(in_step, hold, arbiter=arbiter)
            print(f"{'in step' if in_step else 'spread':7} hold {hold:8} {arbiter:9}: worst wait {worst[0]:5} "
                  f"(row {worst[1]}), over the bound {len(late):3}; rows that keep asking, never accepted {starved}")
        for arbiter in ("turn", "pointer"):
            waits, model = fairness(False, cycles=3000, phases=CROSSBAR_CASE, arbiter=arbiter)
            lost = sum(1 for _, row, _, _, cause, _ in model.log if row == 10 and cause == "crossbar")
            never = sorted(set(CROSSBAR_CASE) - {row for _, row in waits_of(waits)})
            print(f"rows 3 and 10 in cycles 7k, row 2 in 7k+6, {arbiter:7}: never accepted {never}, "
                  f"row 10 lost the crossbar {lost} times, over the bound {len(fairness_violations(waits))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
