#!/usr/bin/env python3
"""Cycle-level reference model of the evs event scheduler, as seen at its pins.

Scheduler(step="b") is the B-step. The model has no register port, so the stall
flag in STATUS[31] is read through read_stall_flag(), which stands for a STATUS
read whose data is captured at the edge that ends the current cycle. A bench
calls it just before step(). The flag is set two edges after a stall cycle, at
the edge at which the STALL counters count. A read returns the flag as it stood
in the current cycle and clears it at that edge, and a set at that same edge
wins over the clear. In the A-step the bit reads 0.

The B-step's refill order changes nothing in this model. The backlog macros are
taken as uncontended, so a refill never meets an enqueue write and always takes
REFILL cycles. The model cannot show the cycle-exact arbitration of either step.
"""

import argparse
import collections

SLOTS = 32
TYPES = 4
FLOWS = 512
SKID = 4

# Pipeline steps in clk cycles. The backlog macros are taken as uncontended, so
# refills and swaps always take these fixed times.
LOOKUP = 1
HEAD_WRITE = 2
ISSUE = 2
MISS = 4
SWAP = 6
REFILL = 6
POP_HOLD = 2
STALL_FLAG = 2


class Scheduler:
    def __init__(self, slots=SLOTS, latency=(8, 8, 8, 8), wait_limit=256, step="a"):
        self.slots = slots
        self.latency = list(latency)
        self.wait_limit = wait_limit
        self.step_b = step == "b"
        self.now = 0

        self.skid = [collections.deque() for _ in range(TYPES)]
        self.held = collections.defaultdict(collections.deque)

        # slot state
        self.resident = [None] * slots
        self.next_grant = [0] * slots
        self.offer_pointer = [0] * slots
        self.swap_done = [None] * slots
        self.draining = [False] * slots
        self.refill_until = {}
        self.pop_cycle = {}
        self.last_grant = [slots - 1] * TYPES

        # waiting flows per slot, in departure order, and when each became pending
        self.departed = [[s + k * slots for k in range((FLOWS - s + slots - 1) // slots)]
                         for s in range(slots)]
        self.pending_since = {}
        self.miss_busy = {}
        self.miss_pointer = 0

        self.issues = []
        self.counters = collections.Counter()

        # B-step stall flag
        self.stall_flag = False
        self.stall_flag_sets = set()
        self.stall_flag_clear = False

    # small functions
    def slot(self, flow):
        return flow % self.slots

    def count(self, flow, etype):
        return len(self.held[(flow, etype)])

    def ready(self, etype):
        return len(self.skid[etype]) < SKID

    def idle(self, slot):
        flow = self.resident[slot]
        if flow is None:
            return True
        if any(self.count(flow, t) for t in range(TYPES)):
            return False
        if self.now < self.next_grant[slot]:
            return False
        return all(self.refill_until.get((slot, t), 0) <= self.now for t in range(TYPES))

    def waiting(self, slot):
        return [f for f in self.departed[slot]
                if f in self.pending_since and self.pending_since[f] <= self.now]

    def offer(self, etype, flow, field):
        self.skid[etype].append((flow, field, self.now + LOOKUP))
        self.counters["accepted", etype] += 1

    def read_stall_flag(self):
        self.stall_flag_clear = True
        return self.stall_flag

    # one clk edge
    def step(self):
        enqueued = set()
        self.grant()
        self.ingress(enqueued)
        self.swap(enqueued)
        self.age()
        self.flag()
        self.now += 1

    def flag(self):
        edge = self.now + 1
        stall = edge in self.stall_flag_sets
        self.stall_flag_sets.discard(edge)
        self.stall_flag = stall or (self.stall_flag and not self.stall_flag_clear)
        self.stall_flag_clear = False

    def grant(self):
        # each free slot offers one type, rotating
        offers = {}
        for s in range(self.slots):
            flow = self.resident[s]
            if flow is None or self.swap_done[s] is not None or self.now < self.next_grant[s]:
                continue
            for k in range(TYPES):
                t = (self.offer_pointer[s] + k) % TYPES
                queue = self.held[(flow, t)]
                if queue and queue[0][1] is not None and queue[0][1] <= self.now:
                    offers[s] = t
                    break

        # round robin per type
        for t in range(TYPES):
            requests = [s for s, offered in offers.items() if offered == t]
            if not requests:
                continue
            s = min(requests, key=lambda r: (r - self.last_grant[t] - 1) % self.slots)
            self.last_grant[t] = s
            flow = self.resident[s]
            queue = self.held[(flow, t)]
            field = queue.popleft()[0]
            self.next_grant[s] = self.now + max(1, self.latency[t])
            self.offer_pointer[s] = (t + 1) % TYPES
            self.pop_cycle[(s, t)] = self.now
            if queue:
                queue[0][1] = self.now + REFILL
                self.refill_until[(s, t)] = self.now + REFILL
                self.counters["refills"] += 1
            self.issues.append((self.now + ISSUE, t, flow, field))
            self.counters["issued", t] += 1

    def ingress(self, enqueued):
        miss_used = False
        order = [(self.miss_pointer + k) % TYPES for k in range(TYPES)]
        for t in order:
            if not self.skid[t] or self.skid[t][0][2] > self.now:
                continue
            flow, field, _ = self.skid[t][0]
            s = self.slot(flow)

            # An event held by a swap stays at its skid's head and is looked up
            # again, so it never enters the miss path once its flow is resident.
            if self.swap_done[s] is not None:
                continue

            # full flow
            if self.count(flow, t) == 2:
                self.counters["stall", t] += 1
                if self.step_b:
                    self.stall_flag_sets.add(self.now + STALL_FLAG)
                if self.resident[s] != flow:
                    self.draining[s] = True
                continue

            # resident flow: head register or position 1
            if self.resident[s] == flow:
                if self.draining[s]:
                    continue
                if self.refill_until.get((s, t), 0) > self.now:
                    continue
                if self.now - self.pop_cycle.get((s, t), -99) <= POP_HOLD:
                    continue
                ready_cycle = self.now + HEAD_WRITE if self.count(flow, t) == 0 else None
                self.held[(flow, t)].append([field, ready_cycle])
                enqueued.add(s)
            # miss path, one event per cycle
            else:
                if miss_used or self.miss_busy.get(flow, 0) > self.now:
                    continue
                miss_used = True
                self.miss_pointer = (t + 1) % TYPES
                self.miss_busy[flow] = self.now + MISS
                self.held[(flow, t)].append([field, None])
                self.pending_since.setdefault(flow, self.now + MISS)
                self.counters["misses"] += 1
            self.skid[t].popleft()

    def swap(self, enqueued):
        for s in range(self.slots):
            if self.swap_done[s] is not None:
                if self.swap_done[s] <= self.now:
                    self.finish_swap(s)
                continue
            candidates = self.waiting(s)
            if not candidates or s in enqueued or not self.idle(s):
                continue
            if any(self.miss_busy.get(f, 0) > self.now for f in self.departed[s]):
                continue
            self.swap_done[s] = self.now + SWAP

    def finish_swap(self, s):
        arriving = self.waiting(s)[0]
        leaving = self.resident[s]
        self.departed[s].remove(arriving)
        if leaving is not None:
            self.departed[s].append(leaving)
        del self.pending_since[arriving]
        self.resident[s] = arriving
        for t in range(TYPES):
            queue = self.held[(arriving, t)]
            if queue:
                queue[0][1] = self.now
        self.swap_done[s] = None
        self.draining[s] = False
        self.counters["swaps"] += 1

    def age(self):
        if self.wait_limit == 0:
            return
        for s in range(self.slots):
            candidates = self.waiting(s)
            if candidates and self.resident[s] is not None:
                oldest = min(self.pending_since[f] for f in candidates)
                if self.now - oldest > self.wait_limit:
                    self.draining[s] = True

    def busy(self):
        return any(self.skid) or any(self.held.values()) or any(
            d is not None for d in self.swap_done)


# workloads, also driven by the testbench
def resident_flow(etype, k, slots):
    return (k + 8 * etype) % slots


def miss_flow(etype, k):
    return (37 * k + 128 * etype) % FLOWS


def run_stream(model, pick, cycles, window):
    offered = [None] * TYPES
    count = [0] * TYPES
    accepted = 0
    for _ in range(cycles):
        for t in range(TYPES):
            if offered[t] is None:
                offered[t] = pick(t, count[t])
                count[t] += 1
            if model.ready(t):
                model.offer(t, offered[t], count[t])
                if window[0] <= model.now < window[1]:
                    accepted += 1
                offered[t] = None
        model.step()
    return accepted


def sustained(slots, cycles=3000, warmup=1000, step="a"):
    model = Scheduler(slots, step=step)
    run_stream(model, lambda t, k: resident_flow(t, k, slots), cycles, (warmup, cycles))
    issued = sum(1 for edge, *_ in model.issues if warmup <= edge < cycles)
    return issued / (cycles - warmup), model


def idle_latency(step="a"):
    worst = 0
    for t in range(TYPES):
        model = Scheduler(step=step)
        model.offer(t, 7, 1)
        while model.busy():
            model.step()
        for _ in range(20):
            model.step()
        start = model.now
        model.offer(t, 7, 2)
        while len(model.issues) < 2:
            model.step()
        worst = max(worst, model.issues[-1][0] - start)
    return worst


def peak(slots, step="a"):
    model = Scheduler(slots, step=step)
    for t in range(TYPES):
        model.offer(t, t, 0)
    for _ in range(100):
        model.step()
    for t in range(TYPES):
        model.offer(t, t, 1)
    for _ in range(100):
        model.step()
    per_edge = collections.Counter(edge for edge, *_ in model.issues)
    return max(per_edge.values())


def miss_rate(cycles=3000, warmup=1000, step="a"):
    model = Scheduler(step=step)
    accepted = run_stream(model, miss_flow, cycles, (warmup, cycles))
    return accepted / (cycles - warmup), model


def popenq(latency):
    """Two events of one idle resident flow, spaced 0 to 10 cycles apart."""
    rows = []
    for spacing in range(11):
        model = Scheduler(latency=(latency,) * TYPES)
        model.offer(0, 3, 0)
        while model.busy():
            model.step()
        for _ in range(20):
            model.step()
        start = model.now
        model.offer(0, 3, 1)
        for _ in range(spacing + 1):
            model.step()
        model.offer(0, 3, 2)
        while model.busy():
            model.step()
        edges = [edge - start for edge, _, _, field in model.issues if field in (1, 2)]
        rows.append((spacing, edges))
    return rows


def drain(wait_limit, flow, etype, sends, at, app_events):
    """Flow 0 gets an application event every 6 cycles and is never idle; another
    flow of slot 0 sends events of another type from cycle `at` on."""
    model = Scheduler(wait_limit=wait_limit)
    backlog = collections.deque(6 * k for k in range(app_events))
    last_app = None
    for cycle in range(3000):
        if backlog and backlog[0] <= cycle and model.ready(1):
            model.offer(1, 0, 1000 + cycle)
            backlog.popleft()
            last_app = cycle
        if at <= cycle < at + sends:
            model.offer(etype, flow, cycle)
        model.step()
    edges = [edge for edge, t, f, field in model.issues if f == flow]
    return model.counters["stall", etype], min(edges) - (at + sends - 1), last_app - at


def stall_flag(reads):
    """A full-flow stall of one cycle, with STATUS reads captured at the given
    edges. Returns the edge that sets the flag and what each read returns."""
    model = Scheduler(step="b")
    sends = {0: 0, 1: 1, 8: 2}
    set_edges = set()
    returned = []
    for cycle in range(40):
        if cycle in sends:
            model.offer(0, 3, sends[cycle])
        if cycle + 1 in reads:
            returned.append(int(model.read_stall_flag()))
        model.step()
        set_edges |= model.stall_flag_sets
    return min(set_edges), returned


def figures(slots, step="a"):
    rate, model = sustained(slots, step=step)
    bar = 0.75 * min(slots / 8, 4)
    print(f"slots {slots}, latency 8")
    print(f"FIGURE sustained_rate {rate:.2f}")
    print(f"  bar 0.75 x min(SLOTS/8, 4) = {bar:.2f}, ideal {min(slots / 8, 4):.2f}")
    print(f"  refills {model.counters['refills']}, swaps {model.counters['swaps']}")
    print(f"FIGURE idle_issue_cycles {idle_latency(step)}")
    print(f"FIGURE peak_issues {peak(slots, step)}")
    rate, model = miss_rate(step=step)
    print(f"FIGURE miss_rate {rate:.2f}")
    print(f"  misses {model.counters['misses']}, swaps {model.counters['swaps']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", choices=("figures", "popenq", "drain", "slots", "flag"))
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--step", choices=("a", "b"), default="a")
    args = parser.parse_args()

    if args.what == "figures":
        figures(args.slots, args.step)
    elif args.what == "popenq":
        for latency in (8, 1):
            for spacing, edges in popenq(latency):
                print(f"latency {latency} spacing {spacing:2d} issue edges {edges}")
    elif args.what == "drain":
        stall, first, _ = drain(0, 32, 0, 3, 100, 100)
        print(f"full flow 32, age rule off: network stall {stall} cycles,"
              f" first issue {first} cycles after the third transfer")
        _, first, last_app = drain(0, 64, 2, 1, 60, 60)
        print(f"one event of flow 64, age rule off: issued {first} cycles after transfer,"
              f" the resident flow's last event was taken at {last_app}")
        _, first, _ = drain(64, 64, 2, 1, 100, 100)
        print(f"one event of flow 64, wait limit 64: issued {first} cycles after transfer")
    elif args.what == "slots":
        for slots in range(24, 42, 2):
            rate, _ = sustained(slots)
            print(f"slots {slots:2d} sustained {rate:.2f} bar {0.75 * min(slots / 8, 4):.2f}")
    elif args.what == "flag":
        if args.step != "b":
            parser.error("the stall flag is a B-step register, use --step b")
        set_edge, _ = stall_flag(())
        for read in range(set_edge - 2, set_edge + 3):
            _, (first, second) = stall_flag((read, read + 6))
            print(f"flag set at edge {set_edge}, read at edge {read} returns {first},"
                  f" next read at edge {read + 6} returns {second}")


if __name__ == "__main__":
    main()
