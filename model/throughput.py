#!/usr/bin/env python3

import argparse
import collections
import dataclasses
import itertools
import multiprocessing
import random
import sys

PORTS = 4
BANKS = 4
ELEMENTS = 4
INGRESS_CREDITS = 64
BANK_CREDITS = 128
LANE_FIFO_DEPTH = 4
RESULT_QUEUE_DEPTH = 8
ASSEMBLY_ENTRIES = 64
RSP_CREDITS = 12
STAMP_WINDOW = 512
OVERTAKE_LIMIT = 63
NOT_HELD = 1 << 60


@dataclasses.dataclass(frozen=True)
class Config:
    name: str = "per-bank oldest, two heads"
    lanes: int = 8
    allocator: str = "per-bank"      # per-bank, match, strict or unordered
    rounds: int = 4                  # propose and accept rounds of the match allocator
    older_limit: int = 1             # older packets at one other port that a candidate may pass
    words_in_flops: bool = False     # words of every ingress entry known to the allocator
    head_depth: int = 2              # packets of each queue held in registers
    head_refill: int = 1             # grant cycle to refilled register, one SRAM read a cycle
    capture_to_freed: bool = True    # a packet captured in a departure cycle fills the freed register
    report_in_match: bool = False    # the response match sees this cycle's completion reports
    dispatch_sees_pop: bool = True   # lane FIFO room counts the L0 pop of the same cycle
    result_reads: int = 1            # entries of each result queue that the columns see
    response_credits: int = RSP_CREDITS
    response_credit_delay: int = 0   # cycles added to the mesh stop's credit return
    bank_alone: bool = False         # feed every bank directly, without the request switch
    warmup: int = 2000
    window: int = 100000
    seed: int = 1


class Packet:
    __slots__ = ("port", "bank", "arrival", "elements", "words", "stamp", "key",
                 "visible", "overtaken")

    def __init__(self, port, bank, arrival, addresses, lanes):
        self.port = port
        self.bank = bank
        self.arrival = arrival
        lane_bits = lanes.bit_length() - 1
        word_mask = (1 << (lane_bits + 7)) - 1
        self.elements = [(address & (lanes - 1), (address & word_mask) >> lane_bits)
                         for address in addresses]
        # Compare only the address bits that select a word. At LANES = 4 address[9] is
        # ignored, and two addresses that differ only there name the same word.
        self.words = frozenset(address & word_mask for address in addresses)
        self.stamp = None
        self.key = None
        self.visible = NOT_HELD
        self.overtaken = 0


class Bank:
    def __init__(self, index, config):
        self.index = index
        self.config = config
        self.lanes = config.lanes
        self.arrivals = collections.deque()
        self.pending = collections.deque()
        self.fifo = [collections.deque() for _ in range(self.lanes)]
        self.pipe = [[None, None, None] for _ in range(self.lanes)]
        self.result_queue = [collections.deque() for _ in range(self.lanes)]
        self.free_entries = collections.deque(range(ASSEMBLY_ENTRIES))
        self.entry_packet = [None] * ASSEMBLY_ENTRIES
        self.entry_remaining = [0] * ASSEMBLY_ENTRIES
        self.entry_frees = collections.deque()
        self.report_queue = collections.deque()
        self.ready_lists = [collections.deque() for _ in range(PORTS)]
        self.grants = collections.deque()
        self.done_now = None
        self.done_next = None
        self.next_age = 0
        self.dispatched = 0

    def step(self, cycle, tile):
        # BANK INPUT AND ASSEMBLY FREES
        while self.arrivals and self.arrivals[0][0] == cycle:
            self.pending.append(self.arrivals.popleft()[1])
        if len(self.pending) > BANK_CREDITS:
            raise AssertionError(f"bank {self.index}: pending queue overflow at cycle {cycle}")
        while self.entry_frees and self.entry_frees[0][0] <= cycle:
            self.free_entries.append(self.entry_frees.popleft()[1])

        # ISSUE GATE
        issue = [False] * self.lanes
        for lane in range(self.lanes):
            in_flight = sum(stage is not None for stage in self.pipe[lane])
            free = RESULT_QUEUE_DEPTH - len(self.result_queue[lane])
            issue[lane] = bool(self.fifo[lane]) and free > in_flight

        # COLUMN ARBITERS
        # Each column sees the first result_reads entries of every result queue, and a result
        # in L3 goes straight to its column while the queue holds fewer.
        visible = []
        for lane in range(self.lanes):
            entries = list(itertools.islice(self.result_queue[lane], self.config.result_reads))
            if len(entries) < self.config.result_reads and self.pipe[lane][2] is not None:
                entries.append(self.pipe[lane][2])
            visible.append(entries)
        taken = set()
        completions = []
        for column in range(ELEMENTS):
            best = None
            for entries in visible:
                for result in entries:
                    if result[1] == column and id(result) not in taken:
                        if best is None or result[0] < best[0]:
                            best = result
                        break
            if best is not None:
                taken.add(id(best))
                entry = best[2]
                self.entry_remaining[entry] -= 1
                if self.entry_remaining[entry] == 0:
                    completions.append(entry)

        # LANE PIPELINES
        for lane in range(self.lanes):
            stages = self.pipe[lane]
            queue = self.result_queue[lane]
            if taken:
                kept = [result for result in queue if id(result) not in taken]
                queue.clear()
                queue.extend(kept)
            if stages[2] is not None and id(stages[2]) not in taken:
                queue.append(stages[2])
                if len(queue) > RESULT_QUEUE_DEPTH:
                    raise AssertionError(f"bank {self.index} lane {lane}: result queue overflow")
            issued = self.fifo[lane].popleft() if issue[lane] else None
            self.pipe[lane] = [issued, stages[0], stages[1]]

        # DISPATCH
        if self.pending and self.free_entries:
            packet = self.pending[0]
            need = collections.Counter(lane for lane, _ in packet.elements)
            room = True
            for lane, count in need.items():
                held = len(self.fifo[lane])
                if not self.config.dispatch_sees_pop:
                    held += issue[lane]
                if held + count > LANE_FIFO_DEPTH:
                    room = False
            if room:
                self.pending.popleft()
                entry = self.free_entries.popleft()
                age = self.next_age
                self.next_age += 1
                self.entry_packet[entry] = packet
                self.entry_remaining[entry] = len(packet.elements)
                for element, (lane, _) in enumerate(packet.elements):
                    self.fifo[lane].append((age, element, entry))
                tile.bank_credit_returns[self.index].append(cycle + 2)
                if tile.measuring(cycle):
                    self.dispatched += 1

        # COMPLETION REPORT
        self.report_queue.extend(completions)
        self.done_next = None
        if self.report_queue:
            entry = self.report_queue.popleft()
            port = self.entry_packet[entry].port
            self.ready_lists[port].append(entry)
            self.done_next = port

        # RESPONSE READOUT
        while self.grants and self.grants[0][0] == cycle:
            port = self.grants.popleft()[1]
            if not self.ready_lists[port]:
                raise AssertionError(f"bank {self.index}: grant for an empty ready list")
            entry = self.ready_lists[port].popleft()
            self.entry_frees.append((cycle + 2, entry))
            tile.response_launched(self.entry_packet[entry], cycle + 3)


class Tile:
    def __init__(self, config, workload):
        self.config = config
        self.workload = workload
        self.banks = [Bank(bank, config) for bank in range(BANKS)]
        self.voq = [[collections.deque() for _ in range(BANKS)] for _ in range(PORTS)]
        self.stamp_counter = [0] * BANKS
        self.last_key = [dict() for _ in range(BANKS)]
        self.mesh_credits = [INGRESS_CREDITS] * PORTS
        self.mesh_credit_returns = [collections.deque() for _ in range(PORTS)]
        self.credits_owed = [0] * PORTS
        self.refills = [[] for _ in range(PORTS)]
        self.bank_credits = [BANK_CREDITS] * BANKS
        self.bank_credit_returns = [collections.deque() for _ in range(BANKS)]
        self.rsp_credits = [config.response_credits] * PORTS
        self.rsp_credit_returns = [collections.deque() for _ in range(PORTS)]
        self.done_count = [[0] * PORTS for _ in range(BANKS)]
        self.accepted = [0] * BANKS
        self.idle = collections.Counter()
        self.responses = [0] * PORTS
        self.latencies = []
        self.order_errors = []
        self.max_overtaken = 0
        self.max_stamp_window = 0
        self.cycle = 0

    def measuring(self, cycle):
        return self.config.warmup <= cycle < self.config.warmup + self.config.window

    def response_launched(self, packet, launch):
        if self.measuring(launch):
            self.responses[packet.port] += 1
        # Latency counts the capture edge, the launch edge and every edge between them.
        self.latencies.append(launch - packet.arrival + 1)

    def eligible(self, candidate, bank, cycle):
        if self.config.allocator == "unordered":
            return True
        for port in range(PORTS):
            if port == candidate.port:
                continue
            queue = self.voq[port][bank]
            if not queue or queue[0].key > candidate.key:
                continue
            if self.config.allocator == "strict":
                return False
            for position, older in enumerate(queue):
                if older.key > candidate.key:
                    break
                if position >= self.config.older_limit:
                    return False
                held = position < self.config.head_depth and older.visible <= cycle
                if not (held or self.config.words_in_flops):
                    return False
                if older.words & candidate.words:
                    return False
        return True

    def allocate(self, cycle):
        candidates = [[] for _ in range(BANKS)]
        for bank in range(BANKS):
            if self.bank_credits[bank] == 0:
                continue
            for port in range(PORTS):
                queue = self.voq[port][bank]
                if queue and queue[0].visible <= cycle and self.eligible(queue[0], bank, cycle):
                    candidates[bank].append(queue[0])

        if self.config.allocator in ("per-bank", "unordered"):
            return [min(found, key=lambda packet: packet.key) for found in candidates if found]

        # Each unmatched bank proposes its oldest candidate at an unmatched port, and each port
        # accepts the oldest proposal.
        port_match = [None] * PORTS
        bank_matched = [False] * BANKS
        for _ in range(self.config.rounds):
            proposals = [None] * PORTS
            for bank in range(BANKS):
                if bank_matched[bank]:
                    continue
                best = None
                for packet in candidates[bank]:
                    if port_match[packet.port] is None and (best is None or packet.key < best.key):
                        best = packet
                if best is not None:
                    offer = proposals[best.port]
                    if offer is None or best.key < offer.key:
                        proposals[best.port] = best
            if not any(proposals):
                break
            for port, packet in enumerate(proposals):
                if packet is not None:
                    port_match[port] = packet
                    bank_matched[packet.bank] = True
        return [packet for packet in port_match if packet is not None]

    def count_idle(self, cycle, granted):
        for bank in range(BANKS):
            if bank in granted:
                continue
            fronts = [self.voq[port][bank][0] for port in range(PORTS) if self.voq[port][bank]]
            if self.bank_credits[bank] == 0:
                self.idle["credit"] += 1
            elif not fronts:
                self.idle["empty"] += 1
            elif min(fronts, key=lambda packet: packet.key).visible > cycle:
                self.idle["loading"] += 1
            else:
                self.idle["blocked"] += 1

    def grant(self, packet, cycle):
        bank = packet.bank
        queue = self.voq[packet.port][bank]
        queue.popleft()
        depth = self.config.head_depth
        if len(queue) >= depth:
            following = queue[depth - 1]
            if self.config.capture_to_freed and following.arrival == cycle:
                following.visible = cycle + 1
            else:
                self.refills[packet.port].append((cycle + self.config.head_refill - 1, following))

        # OVERTAKING AND ORDER PER WORD
        for port in range(PORTS):
            if port == packet.port:
                continue
            for waiting in self.voq[port][bank]:
                if waiting.key > packet.key:
                    break
                waiting.overtaken += 1
        self.max_overtaken = max(self.max_overtaken, packet.overtaken)
        for word in packet.words:
            last = self.last_key[bank].get(word)
            if last is not None and last > packet.key:
                self.order_errors.append((cycle, bank, word))
            self.last_key[bank][word] = packet.key

        self.bank_credits[bank] -= 1
        self.banks[bank].arrivals.append((cycle + 2, packet))
        self.credits_owed[packet.port] += 1
        if self.measuring(cycle):
            self.accepted[bank] += 1

    def refill(self, port, cycle):
        # An empty head register is refilled before an empty next register.
        refills = self.refills[port]
        chosen = None
        for index, (due, target) in enumerate(refills):
            if due > cycle:
                break
            is_head = self.voq[port][target.bank][0] is target
            if chosen is None or is_head:
                chosen = index
            if is_head:
                break
        if chosen is not None:
            refills[chosen][1].visible = cycle + 1
            del refills[chosen]

    def switch_responses(self, cycle):
        # The match sees the counts, and a report whose bank and port have nothing waiting is
        # granted in its own cycle, one a port in rotation order. Other reports join the counts.
        reports = [(bank, self.banks[bank].done_now) for bank in range(BANKS)
                   if self.banks[bank].done_now is not None]
        if self.config.report_in_match:
            for bank, port in reports:
                self.done_count[bank][port] += 1
            reports = []
        bank_waiting = [any(self.done_count[bank]) for bank in range(BANKS)]
        port_waiting = [any(self.done_count[bank][port] for bank in range(BANKS)) for port in range(PORTS)]

        offset = cycle % PORTS
        port_taken = [False] * PORTS
        for step in range(BANKS):
            bank = (offset + step) % BANKS
            for turn in range(PORTS):
                port = (offset + bank + turn) % PORTS
                if port_taken[port] or self.done_count[bank][port] == 0 or self.rsp_credits[port] == 0:
                    continue
                port_taken[port] = True
                self.done_count[bank][port] -= 1
                self.grant_response(bank, port, cycle)
                break

        reports.sort(key=lambda report: (report[0] - offset) % BANKS)
        for bank, port in reports:
            if bank_waiting[bank] or port_waiting[port] or port_taken[port] or self.rsp_credits[port] == 0:
                self.done_count[bank][port] += 1
                continue
            port_taken[port] = True
            self.grant_response(bank, port, cycle)

    def grant_response(self, bank, port, cycle):
        self.rsp_credits[port] -= 1
        self.banks[bank].grants.append((cycle + 1, port))
        # The flit is on the tile pins at grant + 4, the mesh stop captures it at the next edge
        # and pulses the credit in that cycle, and the tile may spend the credit two cycles
        # after the pulse.
        self.rsp_credit_returns[port].append(cycle + 7 + self.config.response_credit_delay)

    def capture(self, cycle):
        captured = [[] for _ in range(BANKS)]
        for port in range(PORTS):
            if self.mesh_credits[port] == 0:
                continue
            request = self.workload(port, cycle)
            if request is None:
                continue
            bank, addresses = request
            self.mesh_credits[port] -= 1
            captured[bank].append(Packet(port, bank, cycle + 1, addresses, self.config.lanes))

        for bank in range(BANKS):
            if not captured[bank]:
                continue
            stamp = self.stamp_counter[bank]
            self.stamp_counter[bank] += 1
            for packet in captured[bank]:
                packet.stamp = stamp
                packet.key = (stamp, packet.port)
                queue = self.voq[packet.port][bank]
                if len(queue) < self.config.head_depth:
                    packet.visible = cycle + 1
                queue.append(packet)

    def step(self):
        cycle = self.cycle

        # CREDIT RETURNS
        for port in range(PORTS):
            returns = self.mesh_credit_returns[port]
            while returns and returns[0] <= cycle:
                returns.popleft()
                self.mesh_credits[port] += 1
            returns = self.rsp_credit_returns[port]
            while returns and returns[0] <= cycle:
                returns.popleft()
                self.rsp_credits[port] += 1
        for bank in range(BANKS):
            returns = self.bank_credit_returns[bank]
            while returns and returns[0] <= cycle:
                returns.popleft()
                self.bank_credits[bank] += 1
            self.banks[bank].done_now = self.banks[bank].done_next

        # RESPONSE SWITCH
        self.switch_responses(cycle)

        # REQUEST SWITCH
        if self.config.bank_alone:
            for bank in range(BANKS):
                if self.bank_credits[bank]:
                    port, addresses = self.workload(None, cycle)
                    packet = Packet(port, bank, cycle, addresses, self.config.lanes)
                    self.bank_credits[bank] -= 1
                    self.banks[bank].arrivals.append((cycle + 2, packet))
                    if self.measuring(cycle):
                        self.accepted[bank] += 1
        else:
            granted = self.allocate(cycle)
            if self.measuring(cycle):
                self.count_idle(cycle, {packet.bank for packet in granted})
            for packet in granted:
                self.grant(packet, cycle)

        # CREDIT PULSES AND HEAD REFILLS, ONE OF EACH A CYCLE FOR EACH PORT
        for port in range(PORTS):
            if self.credits_owed[port]:
                self.credits_owed[port] -= 1
                self.mesh_credit_returns[port].append(cycle + 2)
            self.refill(port, cycle)

        # BANKS
        for bank in self.banks:
            bank.step(cycle, self)

        # MESH SENDS, CAPTURED AT THE NEXT EDGE
        if not self.config.bank_alone:
            self.capture(cycle)

        # STAMP WINDOW
        for bank in range(BANKS):
            queues = [self.voq[port][bank] for port in range(PORTS) if self.voq[port][bank]]
            if queues:
                window = max(q[-1].stamp for q in queues) - min(q[0].stamp for q in queues)
                self.max_stamp_window = max(self.max_stamp_window, window)

        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        for port in range(PORTS):
            for bank in range(BANKS):
                for packet in self.voq[port][bank]:
                    self.max_overtaken = max(self.max_overtaken, packet.overtaken)


def saturated_workload(config):
    rng = random.Random(config.seed)

    def request(port, cycle):
        addresses = [rng.getrandbits(10) for _ in range(ELEMENTS)]
        if config.bank_alone:
            return rng.randrange(PORTS), addresses
        return rng.randrange(BANKS), addresses
    return request


def run_saturated(config):
    tile = Tile(config, saturated_workload(config))
    tile.run(config.warmup + config.window)
    return {
        "config": config,
        "accept": [100.0 * count / config.window for count in tile.accepted],
        "dispatch": [100.0 * bank.dispatched / config.window for bank in tile.banks],
        "responses": [100.0 * count / config.window for count in tile.responses],
        "max_overtaken": tile.max_overtaken,
        "max_stamp_window": tile.max_stamp_window,
        "order_errors": len(tile.order_errors),
        "idle": {cause: 100.0 * tile.idle[cause] / (BANKS * config.window)
                 for cause in ("empty", "loading", "blocked", "credit")},
        "mean_latency": sum(tile.latencies) / len(tile.latencies),
    }


def uncontended_latency(lanes_used):
    # One four-element packet on port 0 for bank 0, its elements spread over lanes_used lanes.
    config = Config(name="latency", warmup=0, window=1)
    addresses = [(element % lanes_used) + 8 * element for element in range(ELEMENTS)]

    def request(port, cycle):
        if port == 0 and cycle == 10:
            return 0, addresses
        return None
    tile = Tile(config, request)
    tile.run(60)
    if len(tile.latencies) != 1:
        raise AssertionError("latency run returned no response")
    return tile.latencies[0]


def cases(base):
    # The earlier allocators keep the timing with which they were first modelled.
    plan = dataclasses.replace(base, name="plan rule, four rounds", allocator="match",
                               head_depth=1, head_refill=2, report_in_match=True)
    result = [
        base,
        dataclasses.replace(base, name="same, seed + 1", seed=base.seed + 1),
        dataclasses.replace(base, name="same, LANES = 4", lanes=4),
        dataclasses.replace(base, name="same, loads a cycle later", head_refill=2,
                            capture_to_freed=False),
        dataclasses.replace(base, name="same, reports in the match", report_in_match=True),
        dataclasses.replace(base, name="same, one head register", head_depth=1),
        dataclasses.replace(base, name="same, FIFO room w/o pop", dispatch_sees_pop=False),
    ]
    for delay in (4, 6, 8, 12):
        result.append(dataclasses.replace(base, name=f"same, credit return +{delay}",
                                          response_credit_delay=delay))
    result += [
        plan,
        dataclasses.replace(plan, name="plan rule, seed + 1", seed=base.seed + 1),
        dataclasses.replace(plan, name="plan rule, one round", rounds=1),
        dataclasses.replace(plan, name="strict oldest only", allocator="strict"),
        dataclasses.replace(plan, name="plan rule, two head regs", head_depth=2),
        dataclasses.replace(plan, name="match, 4 older, words", older_limit=4,
                            words_in_flops=True),
        dataclasses.replace(base, name="bank alone", bank_alone=True),
        dataclasses.replace(base, name="bank alone, LANES = 4", bank_alone=True, lanes=4),
        dataclasses.replace(base, name="bank alone, two results seen", bank_alone=True,
                            result_reads=2),
        dataclasses.replace(base, name="same, two results seen", result_reads=2),
    ]
    return result


def format_row(result):
    accept = result["accept"]
    banks = " ".join(f"{value:5.1f}" for value in accept)
    idle = " ".join(f"{result['idle'][cause]:5.1f}" for cause in ("empty", "loading", "blocked", "credit"))
    return (f"{result['config'].name:<30} {banks}  {min(accept):5.1f}  {result['max_overtaken']:5d}"
            f"  {result['max_stamp_window']:6d}  {result['order_errors']:6d}  {result['mean_latency']:7.1f}"
            f"  {idle}")


def main():
    parser = argparse.ArgumentParser(description="AMU tile throughput model")
    parser.add_argument("--window", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--allocator", default="per-bank",
                        choices=("per-bank", "match", "strict", "unordered"),
                        help="allocator of the checked case")
    parser.add_argument("--head-depth", type=int, default=2)
    parser.add_argument("--response-credits", type=int, default=RSP_CREDITS)
    parser.add_argument("--require", type=float, default=90.0,
                        help="lowest per-bank acceptance of the checked case, percent")
    parser.add_argument("--output", help="file for the result table")
    arguments = parser.parse_args()

    base = Config(allocator=arguments.allocator, head_depth=arguments.head_depth,
                  response_credits=arguments.response_credits, window=arguments.window,
                  warmup=arguments.warmup, seed=arguments.seed)
    if base.allocator != "per-bank" or base.head_depth != 2 or base.response_credits != RSP_CREDITS:
        base = dataclasses.replace(base, name="checked case")

    with multiprocessing.Pool(max(1, min(arguments.jobs, 4))) as pool:
        results = pool.map(run_saturated, cases(base))
    latency_lanes = uncontended_latency(4)
    latency_one_lane = uncontended_latency(1)

    lines = [
        f"window {base.window} cycles after {base.warmup} warm-up cycles, seed {base.seed}",
        f"uncontended latency {latency_lanes} cycles (four lanes), {latency_one_lane} cycles (one lane)",
        "",
        f"{'case':<30} {'accepted per bank, %':<24}  {'min':>5}  {'over-':>5}  {'stamp':>6}"
        f"  {'order':>6}  {'latency':>7}  {'idle bank cycles, %':<23}",
        f"{'':<30} {'b0    b1    b2    b3':<24}  {'':>5}  {'taken':>5}  {'window':>6}"
        f"  {'errors':>6}  {'mean':>7}  empty  load block credit",
    ]
    lines += [format_row(result) for result in results]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)

    # CHECKS ON THE CHECKED CASE
    failures = []
    checked = results[0]
    lowest = min(checked["accept"])
    if lowest < arguments.require:
        failures.append(f"per-bank acceptance {lowest:.1f}% is under {arguments.require:.1f}%")
    if checked["max_overtaken"] > OVERTAKE_LIMIT:
        failures.append(f"a packet was overtaken {checked['max_overtaken']} times")
    if checked["max_stamp_window"] >= STAMP_WINDOW:
        failures.append(f"stamp window {checked['max_stamp_window']} reaches {STAMP_WINDOW}")
    for result in results:
        if result["order_errors"]:
            failures.append(f"{result['config'].name}: {result['order_errors']} packets out of "
                            "arrival order on a word")
    if latency_lanes != 12 or latency_one_lane != 15:
        failures.append("uncontended latency is not 12 and 15 cycles")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: throughput model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
