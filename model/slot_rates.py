#!/usr/bin/env python3
# Bank slot rates after a fill

import argparse
import sys

BANKS = 8
LIVE_TILES = 16
REFUSAL_LIMIT = 15

# The drain goes ahead of the write while this many committed lines wait, or
# while some bank has no free entry (rules full and lead)
BACKLOG_LINES = 32

# The drain also goes ahead of a row that entered an empty first stage while
# this many committed lines wait (rules lead and nobacklog, the second without
# the backlog count)
LEAD_LINES = 8

# Edges from the drain decision of a line (edge E, macro read at E+2) to the
# effects of its acknowledgement, for an L2 that acknowledges A cycles after
# it samples the write. The occupancy count takes the free at E+A+12, so a row
# can move into the entry at E+A+13 (K = A+13 from macro read to macro write).
# The drained report of a tile's last line frees its tag, and the first row of
# the tile that reuses it enters the descriptor register at E+A+13.
FREE_EDGE = 12
TAG_TAKE_EDGE = 13

# The lines of a tile can drain from the eighth edge after its last row moves
# (done, done report, commit, commit register, drainable count).
COMMIT_EDGE = 8

RULES = ("today", "backlog", "full", "lead", "nobacklog", "drain")


def bank_of(line):
    return (line % 8 + (line // 8) % 8) % 8


class Part:
    def __init__(self, line, allocate):
        self.line = line
        self.bank = bank_of(line)
        self.allocate = allocate


class Row:
    def __init__(self, tile, index, last, steps):
        self.tile = tile
        self.index = index
        self.last = last
        # Parts that leave the first stage together, one list per cycle
        self.steps = steps


def aligned_rows(line_of_row, rows_per_tile):
    tile = 0
    while True:
        for index in range(rows_per_tile):
            part = Part(line_of_row(tile, index), True)
            yield Row(tile, index, index == rows_per_tile - 1, [[part]])
        tile += 1


# Tiles of 16 full rows at a 64 B pitch, 20 bytes past a line. A row whose
# two lines lie in different pages moves one part per cycle.
def unaligned_rows():
    tile = 0
    while True:
        for index in range(16):
            line = 16 * tile + index
            first = Part(line, index == 0)
            second = Part(line + 1, True)
            steps = [[first], [second]] if (line + 1) % 64 == 0 else [[first, second]]
            yield Row(tile, index, index == 15, steps)
        tile += 1


# Name, description, rows and lines per 1000 cycles that the specification
# promises
STREAMS = [
    ("stride2k", "16-row tiles, stride 2 KB", lambda: aligned_rows(lambda t, i: 32 * (16 * t + i), 16), (1000, 1000)),
    ("stride512", "16-row tiles, stride 512 B", lambda: aligned_rows(lambda t, i: 8 * (16 * t + i), 16), (1000, 1000)),
    ("pitch64", "back-to-back 16-row tiles, 64 B pitch", lambda: aligned_rows(lambda t, i: 16 * t + i, 16), (1000, 1000)),
    ("base16", "16-row tiles at one base", lambda: aligned_rows(lambda t, i: i, 16), (1000, 1000)),
    ("unaligned", "16 unaligned rows per tile, 64 B pitch", unaligned_rows, (941, 1000)),
    ("stride4k", "16-row tiles, stride 4 KB", lambda: aligned_rows(lambda t, i: 64 * (16 * t + i) + 5, 16), (500, 500)),
    ("base2", "2-row tiles at one base", lambda: aligned_rows(lambda t, i: i, 2), (1000, 1000)),
]

# Rows per tile of the short-tile streams. Sixteen tags keep one row per
# cycle only while 14R >= A + 21, and above that the tags set the rate.
SHORT_TILE_ROWS = {"base2": 2}

CONTENDED = {"stride2k": 937, "stride4k": 468}

# Entries of a full-size build. Below it the two banks of a 2 KB stride hold
# a line for about A + 36 cycles, so its rates are promised only while
# 2 x ENTRIES >= A + 36, and the 4 KB stride is not promised at all.
FULL_ENTRIES = 64


def promised(name, rate, entries, latency):
    if name in SHORT_TILE_ROWS and 14 * SHORT_TILE_ROWS[name] < latency + 21:
        return None
    if entries < FULL_ENTRIES and name == "stride4k":
        return None
    if name == "stride2k" and 2 * entries < latency + 36:
        return None
    return rate


class Engine:
    def __init__(self, rows, rule, ack_latency, entries, fill, queries):
        self.rule = rule
        self.ack_latency = ack_latency
        self.entries = entries
        self.rows = rows
        self.next_row = next(rows)
        self.credits_held = fill
        self.queries = queries

        self.occupancy = [0] * BANKS
        self.bank_full = [False] * BANKS
        self.any_full = False
        self.frees = {}
        self.tag_open = {}

        self.descriptor = None
        self.first = None
        self.first_step = 0
        self.after_gap = False

        self.order = []
        self.drain_pointer = 0
        self.tile_left = {}
        self.drainable_from = {}
        self.drain_lost = False
        self.backlog = False
        self.lead = False

        self.refusals = 0
        self.query_bank = 0
        self.last_bank = 0

        self.rows_moved = 0
        self.lines_drained = 0
        self.last_move = 0

    def row_ready(self, row, edge):
        if row.tile < LIVE_TILES:
            return True
        opened = self.tag_open.get(row.tile)
        return opened is not None and edge >= opened + row.index

    def committed_lines(self, edge, limit):
        count = 0
        for line in self.order[self.drain_pointer:self.drain_pointer + limit]:
            start = self.drainable_from.get(line[2])
            if start is None or edge < start:
                break
            count += 1
        return count

    # One cycle, decided from the registers and loaded at its closing edge
    def step(self, edge):
        head = None
        if not self.credits_held and self.committed_lines(edge, 1):
            head = self.order[self.drain_pointer]
        drain_bank = head[1] if head else None

        # Collect the holds on the write
        overdue = self.queries and self.refusals == REFUSAL_LIMIT
        hold = set()
        if overdue:
            hold.add(self.query_bank)
        if self.drain_lost and drain_bank is not None:
            hold.add(drain_bank)

        # Decide whether the first-stage row moves
        occupied = self.first is not None
        parts = self.first.steps[self.first_step] if self.first else []
        first_banks = {part.bank for part in parts}
        yields = len(parts) == 2
        if self.rule == "drain" or (self.rule in ("backlog", "full", "lead") and self.backlog):
            yields = True
        if self.rule in ("full", "lead", "nobacklog") and self.any_full:
            yields = True
        if self.rule in ("lead", "nobacklog") and self.after_gap and self.lead:
            yields = True
        stall = any(self.bank_full[bank] for bank in first_banks)
        stall = stall or (yields and drain_bank in first_banks) or bool(first_banks & hold)
        move = bool(parts) and not stall
        write_banks = first_banks if move else set()

        # Grant the drain and the query
        drain_go = drain_bank is not None and drain_bank not in write_banks
        drain_go = drain_go and not (overdue and drain_bank == self.query_bank)
        query_go = overdue or (self.query_bank != drain_bank and self.query_bank not in first_banks)

        # Move the row
        if move:
            tile = self.first.tile
            for part in parts:
                if part.allocate:
                    self.occupancy[part.bank] += 1
                    self.order.append((part.line, part.bank, tile))
                    self.tile_left[tile] = self.tile_left.get(tile, 0) + 1
            self.last_bank = parts[0].bank
            self.last_move = edge
            if self.first_step + 1 < len(self.first.steps):
                self.first_step += 1
            else:
                self.rows_moved += 1
                if self.first.last:
                    self.drainable_from[tile] = edge + COMMIT_EDGE
                self.first = None

        # Drain the head line
        if drain_go:
            tile = head[2]
            self.drain_pointer += 1
            self.lines_drained += 1
            self.frees.setdefault(edge + self.ack_latency + FREE_EDGE, []).append(drain_bank)
            self.tile_left[tile] -= 1
            if self.tile_left[tile] == 0:
                self.tag_open[tile + LIVE_TILES] = edge + self.ack_latency + TAG_TAKE_EDGE
        self.drain_lost = drain_bank is not None and not drain_go

        # Count the refusals of the head query
        if self.queries and query_go:
            self.refusals = 0
            self.query_bank = self.last_bank
        elif self.queries:
            self.refusals += 1

        # Register the backlog and the lead of committed lines
        self.backlog = self.committed_lines(edge + 1, BACKLOG_LINES) >= BACKLOG_LINES
        self.lead = self.committed_lines(edge + 1, LEAD_LINES) >= LEAD_LINES

        # Advance the descriptor register and the queue head
        if self.first is None and self.descriptor is not None:
            self.first = self.descriptor
            self.first_step = 0
            self.after_gap = not occupied
            self.descriptor = None
        if self.descriptor is None and self.row_ready(self.next_row, edge):
            self.descriptor = self.next_row
            self.next_row = next(self.rows)

        # Take the frees of this edge into the occupancy count
        for bank in self.frees.pop(edge, []):
            self.occupancy[bank] -= 1
        self.bank_full = [count == self.entries for count in self.occupancy]
        self.any_full = any(self.bank_full)


def run(make_rows, rule, ack_latency, entries, fill, queries, window):
    engine = Engine(make_rows(), rule, ack_latency, entries, fill, queries)
    edge = 0

    # Hold the L2 credits until no row has moved for 64 cycles
    if fill:
        while edge < 64 or edge - engine.last_move < 64:
            edge += 1
            engine.step(edge)
        engine.credits_held = False

    # Let the loops settle, then count
    for _ in range(1000):
        edge += 1
        engine.step(edge)
    rows = engine.rows_moved
    lines = engine.lines_drained
    for _ in range(window):
        edge += 1
        engine.step(edge)
    scale = 1000 / window
    return round((engine.rows_moved - rows) * scale), round((engine.lines_drained - lines) * scale)


def cell(rows, lines):
    return f"{lines}" if rows == lines else f"{rows}/{lines}"


def main():
    parser = argparse.ArgumentParser(description="Rows and lines per 1000 cycles under a bank port priority")
    parser.add_argument("--check", choices=RULES, default="lead", help="rule held to the promised rates (lead)")
    parser.add_argument("--compare", choices=RULES, default="today", help="rule printed beside it (today)")
    parser.add_argument("--entries", type=int, default=64)
    parser.add_argument("--latency", default="0-40", help="L2 acknowledgement latencies, low-high (0-40)")
    parser.add_argument("--window", type=int, default=4000)
    args = parser.parse_args()
    low, high = (int(value) for value in args.latency.split("-"))
    latencies = range(low, high + 1)
    rules = [args.compare, args.check] if args.compare != args.check else [args.check]
    misses = []

    print(f"slot model: {args.entries} entries per bank, {LIVE_TILES} live tiles, drain ahead of the write "
          f"from {BACKLOG_LINES} committed lines (rules backlog, full and lead), with a full bank (rules full, "
          f"lead and nobacklog), or from {LEAD_LINES} for a row after a gap (rules lead and nobacklog)")
    if args.entries < FULL_ENTRIES:
        print(f"  2 KB stride promised while 2 x {args.entries} >= A + 36, 4 KB stride not promised")
    for name, rows in SHORT_TILE_ROWS.items():
        print(f"  {name} promised while 14 x {rows} >= A + 21, limited by the tags above")
    print(f"acknowledgement latency A = {low} to {high} cycles (K = A + 13), rows/lines per 1000 cycles, "
          f"one figure where both agree")
    for name, description, _, _ in STREAMS:
        print(f"  {name:10s} {description}")

    # Rates after a fill, one line per latency
    for rule in rules:
        checked = " (checked)" if rule == args.check else ""
        print(f"\nafter a fill, rule {rule}{checked}")
        print("  A   K " + "".join(f"{name:>10s}" for name, _, _, _ in STREAMS))
        worst = {}
        for latency in latencies:
            cells = []
            for name, _, make_rows, rate in STREAMS:
                promise = promised(name, rate, args.entries, latency)
                rows, lines = run(make_rows, rule, latency, args.entries, True, False, args.window)
                cells.append(cell(rows, lines))
                previous = worst.get(name, (1000, 1000))
                worst[name] = (min(previous[0], rows), min(previous[1], lines))
                if rule == args.check and promise and (rows < promise[0] or lines < promise[1]):
                    misses.append(f"{name} after a fill at A = {latency}: {rows} rows and {lines} lines, "
                                  f"promised {promise[0]} and {promise[1]}")
            print(f"{latency:3d} {latency + 13:3d} " + "".join(f"{text:>10s}" for text in cells), flush=True)
        print(" min    " + "".join(f"{cell(*worst[name]):>10s}" for name, _, _, _ in STREAMS))

    # Rates without a fill, worst over the latencies
    print("\nwithout a fill, lowest over the latencies")
    print(" rule   " + "".join(f"{name:>10s}" for name, _, _, _ in STREAMS))
    for rule in rules:
        cells = []
        for name, _, make_rows, rate in STREAMS:
            results = [run(make_rows, rule, latency, args.entries, False, False, args.window) for latency in latencies]
            rows = min(result[0] for result in results)
            lines = min(result[1] for result in results)
            cells.append(cell(rows, lines))
            for latency, (rows, lines) in zip(latencies, results):
                promise = promised(name, rate, args.entries, latency)
                if rule == args.check and promise and (rows < promise[0] or lines < promise[1]):
                    misses.append(f"{name} without a fill at A = {latency}: {rows} rows and {lines} lines, "
                                  f"promised {promise[0]} and {promise[1]}")
        print(f" {rule:6s} " + "".join(f"{text:>10s}" for text in cells), flush=True)

    # Lines under constant query contention, worst over the latencies
    print("\nlines under constant query contention, lowest over the latencies")
    print(" rule   " + "".join(f"{name + ' ' + when:>18s}" for name in CONTENDED for when in ("no fill", "fill")))
    for rule in rules:
        cells = []
        for name, _, make_rows, _ in STREAMS:
            if name not in CONTENDED:
                continue
            for fill in (False, True):
                results = [run(make_rows, rule, latency, args.entries, fill, True, args.window)[1] for latency in latencies]
                cells.append(str(min(results)))
                for latency, lines in zip(latencies, results):
                    promise = promised(name, CONTENDED[name], args.entries, latency)
                    if rule == args.check and promise and lines < promise:
                        misses.append(f"{name} under contention ({'fill' if fill else 'no fill'}) at A = {latency}: "
                                      f"{lines} lines, promised {promise}")
        print(f" {rule:6s} " + "".join(f"{text:>18s}" for text in cells), flush=True)

    print()
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"slot model: rule {args.check} misses {len(misses)} promised rates")
        return 1
    print(f"slot model: rule {args.check} keeps every promised rate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
