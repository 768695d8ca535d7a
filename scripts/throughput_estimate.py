#!/usr/bin/env python3
"""Cycle-level estimate of queue stalls and lane throughput for the staging banks."""

import random

LANES = 4
PIPELINE_STAGES = 7                 # L0 to L6
STALL_LATENCY = 2                   # cause flag, then the stall copies
VECTORS_PER_PICTURE = 10_000
PICTURES = 2
SEED = 1
HOLD_LIMIT = 1_000

# PER-PICTURE OVERHEADS
ACCUMULATE_CYCLES = 5
REFIT_PASS_CYCLES = 145
EGRESS_CYCLES = 2
INIT_WORDS = 256
INIT_HANDOFF_CYCLES = 4             # stall release before the words, init mode exit after


# WORKLOADS

def sustained_cu(rng):
    elements = []
    for _ in range(rng.randint(2, 8)):
        elements.append((rng.randint(0, 15), rng.randint(1, 12)))
    return elements


def burst_cu(rng):
    groups = rng.sample(range(16), 4)
    return [(group, 4) for group in groups]


class LaneStream:
    """Bins of one lane as (element end, group, close) tuples."""

    def __init__(self, make_cu, rng):
        self.make_cu = make_cu
        self.rng = rng
        self.pending = []

    def next_bin(self):
        if not self.pending:
            elements = self.make_cu(self.rng)
            for index, (group, length) in enumerate(elements):
                for position in range(length):
                    element_end = position == length - 1
                    cu_end = element_end and index == len(elements) - 1
                    self.pending.append((element_end, group, cu_end))
            self.pending.reverse()
        return self.pending.pop()

    def picture_end(self):
        # The marker closes the open CU, and the bench ends the element there.
        _, group, _ = self.next_bin()
        self.pending = []
        return (True, group, True)


# LANE STATE

class Lane:
    def __init__(self, banks):
        self.banks = banks
        self.pipeline = [None] * PIPELINE_STAGES
        self.active_groups = set()
        # With one bank there is none to renew at a close, so the lane takes
        # the bank again at its next element end instead.
        self.active_open = banks > 1
        self.closed = []            # entries left in each closed bank, oldest first

    def fits(self, advances):
        """Whether the slot that stands in L6 when a stall raised now takes hold still gets a bank."""
        active = self.active_open
        closed = len(self.closed)
        for position in range(PIPELINE_STAGES - 1, PIPELINE_STAGES - 2 - advances, -1):
            slot = self.pipeline[position]
            fit = True
            if slot is None:
                continue
            element_end, _, close = slot
            if element_end and not active:
                fit = closed < self.banks
                active = True
            if close:
                closed += 1
                active = self.banks > 1
                if active:
                    fit = fit and closed < self.banks
        return fit

    def queue_request(self, advances):
        return not self.fits(advances)

    def advance(self, incoming):
        leaving = self.pipeline[-1]
        self.pipeline = [incoming] + self.pipeline[:-1]
        if leaving is None:
            return
        element_end, group, close = leaving
        if element_end:
            assert self.active_open or len(self.closed) < self.banks, "bank overflow"
            self.active_open = True
            self.active_groups.add(group)
        if close:
            self.closed.append(len(self.active_groups))
            self.active_groups = set()
            self.active_open = self.banks > 1
            assert len(self.closed) + (1 if self.active_open else 0) <= self.banks, "bank overflow"

    def drained(self):
        return not self.closed and all(slot is None for slot in self.pipeline)


class MergeQueue:
    def __init__(self):
        self.next_lane = 0

    def issue(self, lanes):
        for offset in range(LANES):
            lane = lanes[(self.next_lane + offset) % LANES]
            if lane.closed:
                lane.closed[0] -= 1
                if lane.closed[0] == 0:
                    lane.closed.pop(0)
                self.next_lane = (self.next_lane + offset + 1) % LANES
                return


# SIMULATION

def run(make_cu, banks, seed=SEED):
    rng = random.Random(seed)
    streams = [LaneStream(make_cu, rng) for _ in range(LANES)]
    lanes = [Lane(banks) for _ in range(LANES)]
    merge = MergeQueue()
    requests = [False] * STALL_LATENCY
    cycle = 0
    queue_stalls = 0
    held = 0
    drain_cycles = 0

    for picture in range(PICTURES):
        vectors_left = VECTORS_PER_PICTURE
        while vectors_left or not all(lane.drained() for lane in lanes):
            stalled = requests[0]
            advances = requests.count(False)
            requests = requests[1:] + [any(lane.queue_request(advances) for lane in lanes)]
            merge.issue(lanes)
            if stalled:
                queue_stalls += 1
                held += 1
                assert held < HOLD_LIMIT, "lanes held without progress"
            else:
                held = 0
                for stream, lane in zip(streams, lanes):
                    if vectors_left == 0:
                        lane.advance(None)
                    elif vectors_left == 1:
                        lane.advance(stream.picture_end())
                    else:
                        lane.advance(stream.next_bin())
                if vectors_left:
                    vectors_left -= 1
            if not vectors_left:
                drain_cycles += 1
            cycle += 1

        # The refit window closes with the last scale, and the next picture's
        # init stream follows it.
        cycle += ACCUMULATE_CYCLES + REFIT_PASS_CYCLES + EGRESS_CYCLES
        if picture < PICTURES - 1:
            cycle += INIT_HANDOFF_CYCLES + INIT_WORDS
            requests = [False] * STALL_LATENCY

    vectors = VECTORS_PER_PICTURE * PICTURES
    return queue_stalls / PICTURES, drain_cycles / PICTURES, vectors / cycle


def main():
    print(f"{LANES} lanes, {PICTURES} pictures of {VECTORS_PER_PICTURE} vectors, seed {SEED}")
    print(f"{'workload':<12}{'banks':>6}{'queue stalls/picture':>22}{'drain/picture':>15}"
          f"{'lane_bins_per_cycle':>21}")
    for name, make_cu in (("sustained", sustained_cu), ("burst", burst_cu)):
        for banks in (1, 2, 3):
            stalls, drain, figure = run(make_cu, banks)
            print(f"{name:<12}{banks:>6}{stalls:>22.0f}{drain:>15.0f}{figure:>21.3f}")

    overhead = ACCUMULATE_CYCLES + REFIT_PASS_CYCLES + EGRESS_CYCLES + INIT_HANDOFF_CYCLES + INIT_WORDS
    print(f"fixed overhead per picture: {overhead} cycles besides the drain")


if __name__ == "__main__":
    main()
