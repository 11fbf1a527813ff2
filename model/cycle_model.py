"""firefinch-dfa picker and packet buffer cycle model"""

import argparse
from collections import defaultdict, deque

from make_cases import traffic

PARTITIONS = 4
LANES = 2
CHUNK_BYTES = 16
LINE_BYTES = 32
LOOP = 4


class Settings:
    contexts_per_lane = 16
    segment_lines = 1
    segments = 512
    descriptor_depth = 4
    deferred_depth = 8
    fill_request_credits = 4
    # request out, top queue, buffer read, two words, window write
    request_hops = 2
    fill_delay = 8
    dispatch_latency = 3
    credit_latency = 2
    done_latency = 3
    free_latency = 2
    warmup = 20000
    window = 100000


class Packet:
    __slots__ = ("flow", "length", "banks", "chunks", "arrived")

    def __init__(self, flow, banks):
        self.flow = flow
        self.length = len(banks)
        self.banks = banks
        self.chunks = (self.length + CHUNK_BYTES - 1) // CHUNK_BYTES
        self.arrived = None


class Context:
    __slots__ = ("lane", "index", "packet", "position", "has_byte", "ready_at", "filled", "busy")

    def __init__(self, lane, index):
        self.lane = lane
        self.index = index
        self.busy = False
        self.packet = None


class Partition:
    def __init__(self, number, settings):
        self.number = number
        self.settings = settings
        self.lanes = [[Context(lane, index) for index in range(settings.contexts_per_lane)] for lane in range(LANES)]
        self.requests = deque()
        self.request_credits = settings.fill_request_credits
        self.bus_free = 0
        self.bytes = 0
        self.both_issued = 0
        self.lookups_issued = 0

    def start(self, lane, packet, now, model):
        context = next(context for context in self.lanes[lane] if not context.busy)
        context.busy = True
        context.packet = packet
        context.position = 0
        context.has_byte = False
        context.ready_at = now
        context.filled = [False] * packet.chunks
        for chunk in range(min(2, packet.chunks)):
            self.requests.append((context, chunk))

    def send_requests(self, now, model):
        # one request a cycle on fill_req, spent against the request credits
        if not self.requests or self.request_credits == 0:
            return
        context, chunk = self.requests.popleft()
        self.request_credits -= 1
        arrival = now + self.settings.request_hops
        start = max(arrival, self.bus_free)
        self.bus_free = start + 2
        model.at(start + 2, self.return_request_credit)
        model.at(start + 2, lambda: model.delivered(context.packet, chunk))
        model.at(start + self.settings.fill_delay, lambda: self.fill_done(context, chunk))

    def return_request_credit(self):
        self.request_credits += 1

    def fill_done(self, context, chunk):
        context.filled[chunk] = True

    def pick(self, now, model):
        choices = []
        for lane in range(LANES):
            prime = None
            classes = [None, None]
            for context in self.lanes[lane]:
                if not context.busy or context.ready_at > now:
                    continue
                if not context.has_byte:
                    if context.filled[context.position // CHUNK_BYTES]:
                        if prime is None or context.ready_at < prime.ready_at:
                            prime = context
                    continue
                bank = context.packet.banks[context.position]
                oldest = classes[bank]
                if oldest is None or context.ready_at < oldest.ready_at:
                    classes[bank] = context
            choices.append((prime, classes))

        # A waiting prime goes first in its lane and takes no bank.
        priority = now & 1
        other = 1 - priority
        issue = [None, None]
        for lane in range(LANES):
            if choices[lane][0] is not None:
                self.prime(choices[lane][0], now)
        wants = [lane for lane in range(LANES) if choices[lane][0] is None and any(choices[lane][1])]
        if len(wants) == 1:
            lane = wants[0]
            issue[lane] = oldest_of(choices[lane][1])
        elif len(wants) == 2:
            mine, theirs = choices[priority][1], choices[other][1]
            pairs = [(bank, 1 - bank) for bank in (0, 1) if mine[bank] and theirs[1 - bank]]
            if pairs:
                if len(pairs) == 2:
                    first = oldest_of(mine)
                    bank = first.packet.banks[first.position]
                else:
                    bank = pairs[0][0]
                issue[priority] = mine[bank]
                issue[other] = theirs[1 - bank]
                if model.measuring:
                    self.both_issued += 1
            else:
                issue[priority] = oldest_of(mine)
        for context in issue:
            if context is not None:
                self.lookup(context, now, model)

    def prime(self, context, now):
        context.has_byte = True
        context.ready_at = now + LOOP

    def lookup(self, context, now, model):
        packet = context.packet
        self.lookups_issued += 1
        if model.measuring:
            self.bytes += 1
        position = context.position
        if position == packet.length - 1:
            context.ready_at = now + LOOP
            model.at(now + LOOP, lambda: self.finish(context, model))
            return
        chunk = position // CHUNK_BYTES
        following = position + 1
        context.position = following
        context.ready_at = now + LOOP
        if following // CHUNK_BYTES != chunk:
            if chunk + 2 < packet.chunks:
                model.at(now + 2, lambda: self.requests.append((context, chunk + 2)))
            if not context.filled[chunk + 1]:
                context.has_byte = False

    def finish(self, context, model):
        context.busy = False
        lane = context.lane
        flow = context.packet.flow
        model.at(model.now + self.settings.credit_latency, lambda: model.credit(self.number, lane))
        model.at(model.now + self.settings.done_latency, lambda: model.done(flow))

    def active(self):
        return [sum(1 for context in lane if context.busy) for lane in self.lanes]


def oldest_of(classes):
    present = [context for context in classes if context is not None]
    return min(present, key=lambda context: (context.ready_at, context.index))


class Model:
    def __init__(self, packets, settings):
        self.settings = settings
        self.source = deque(packets)
        self.now = 0
        self.events = defaultdict(list)
        self.partitions = [Partition(number, settings) for number in range(PARTITIONS)]
        self.credits = [[settings.contexts_per_lane] * LANES for _ in range(PARTITIONS)]
        self.free_segments = settings.segments
        self.receiving = None
        self.received_lines = 0
        self.descriptors = deque()
        self.deferred = []
        self.busy_flows = set()
        self.dones = deque()
        self.rotate = 0
        self.measuring = False
        self.delivered_chunks = {}
        self.samples = defaultdict(int)

    def at(self, cycle, action):
        if cycle <= self.now:
            raise ValueError("event at cycle %d scheduled at cycle %d" % (cycle, self.now))
        self.events[cycle].append(action)

    # buffer
    def delivered(self, packet, chunk):
        last_in_segment = min(chunk | (2 * self.settings.segment_lines - 1), packet.chunks - 1)
        if chunk == last_in_segment:
            self.at(self.now + self.settings.free_latency, self.free_segment)

    def free_segment(self):
        self.free_segments += 1

    def ingress(self):
        if self.receiving is None:
            if not self.source:
                return
            self.receiving = self.source.popleft()
            self.received_lines = 0
        packet = self.receiving
        lines = (packet.length + LINE_BYTES - 1) // LINE_BYTES
        if self.received_lines % self.settings.segment_lines == 0:
            if self.free_segments == 0:
                return
        last = self.received_lines == lines - 1
        if last and len(self.descriptors) >= self.settings.descriptor_depth:
            return
        if self.received_lines % self.settings.segment_lines == 0:
            self.free_segments -= 1
        self.received_lines += 1
        if last:
            packet.arrived = self.now + 2
            self.descriptors.append(packet)
            self.receiving = None

    # dispatcher
    def credit(self, partition, lane):
        self.credits[partition][lane] += 1

    def done(self, flow):
        self.dones.append(flow)

    def pick_lane(self):
        best = None
        for step in range(PARTITIONS * LANES):
            slot = (self.rotate + step) % (PARTITIONS * LANES)
            partition, lane = divmod(slot, LANES)
            count = self.credits[partition][lane]
            if count and (best is None or count > self.credits[best[0]][best[1]]):
                best = (partition, lane)
        self.rotate = (self.rotate + 1) % (PARTITIONS * LANES)
        return best

    def dispatch(self, packet):
        target = self.pick_lane()
        if target is None:
            return False
        partition, lane = target
        self.credits[partition][lane] -= 1
        self.busy_flows.add(packet.flow)
        self.at(self.now + self.settings.dispatch_latency,
                lambda: self.partitions[partition].start(lane, packet, self.now, self))
        return True

    def dispatcher(self):
        # A completion's flow write takes the flow table for the cycle.
        if self.dones:
            self.busy_flows.discard(self.dones.popleft())
            return
        for index, packet in enumerate(self.deferred):
            if packet.flow not in self.busy_flows:
                if self.dispatch(packet):
                    del self.deferred[index]
                return
        if not self.descriptors or self.descriptors[0].arrived > self.now:
            return
        packet = self.descriptors[0]
        waiting = any(entry.flow == packet.flow for entry in self.deferred)
        if packet.flow in self.busy_flows or waiting:
            if len(self.deferred) < self.settings.deferred_depth:
                self.deferred.append(self.descriptors.popleft())
            return
        if self.dispatch(packet):
            self.descriptors.popleft()

    # run
    def step(self):
        for action in self.events.pop(self.now, ()):
            action()
        self.ingress()
        self.dispatcher()
        for partition in self.partitions:
            partition.send_requests(self.now, self)
            partition.pick(self.now, self)
        if self.measuring:
            self.sample()
        self.now += 1

    def sample(self):
        self.samples["cycles"] += 1
        self.samples["free_segments"] += self.free_segments
        self.samples["deferred"] += len(self.deferred)
        self.samples["descriptors"] += len(self.descriptors)
        for partition in self.partitions:
            self.samples["active"] += sum(partition.active())

    def run(self, progress=True):
        settings = self.settings
        while self.now < settings.warmup:
            self.step()
        self.measuring = True
        start_lookups = [partition.lookups_issued for partition in self.partitions]
        start_pairs = [partition.both_issued for partition in self.partitions]
        end = settings.warmup + settings.window
        while self.now < end:
            if not self.source and self.receiving is None:
                raise RuntimeError("traffic ran out at cycle %d" % self.now)
            self.step()
            if progress and self.now % 20000 == 0:
                print("  cycle %d" % self.now, flush=True)
        return start_lookups, start_pairs


def bank_bits(dfa, image, packet_list):
    """Bank bit of every lookup, from the real walk and way-0 hash bit 8."""
    mask = image.masks0[8]
    saved = {}
    packets = []
    for flow, group, start, payload, _ in packet_list:
        state = image.start_states[group] if start else saved.get(flow, 0)
        banks = []
        for byte in payload[:2048]:
            key = (state << 8) | byte
            banks.append(bin(key & mask).count("1") & 1)
            state = dfa.step(state, byte)[0]
        saved[flow] = state
        packets.append(Packet(flow, banks))
    return packets


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the picker and the packet buffer.")
    parser.add_argument("--packets", type=int, default=3600)
    parser.add_argument("--flows", type=int, default=512)
    parser.add_argument("--seed", type=int, default=41)
    parser.add_argument("--contexts", type=int, default=Settings.contexts_per_lane)
    parser.add_argument("--segments", type=int, default=Settings.segments)
    parser.add_argument("--segment-lines", type=int, default=Settings.segment_lines)
    parser.add_argument("--warmup", type=int, default=Settings.warmup)
    parser.add_argument("--window", type=int, default=Settings.window)
    arguments = parser.parse_args()

    settings = Settings()
    settings.contexts_per_lane = arguments.contexts
    settings.segments = arguments.segments
    settings.segment_lines = arguments.segment_lines
    settings.warmup = arguments.warmup
    settings.window = arguments.window

    print("building %d packets over %d flows" % (arguments.packets, arguments.flows), flush=True)
    dfa, image, packet_list = traffic(arguments.seed, arguments.packets, arguments.flows, 3850)
    packets = bank_bits(dfa, image, packet_list)
    ones = sum(sum(packet.banks) for packet in packets)
    total = sum(packet.length for packet in packets)
    print("  %d bytes, bank bit 1 on %.3f of lookups" % (total, ones / total))

    print("running %d warm-up and %d measured cycles" % (settings.warmup, settings.window), flush=True)
    model = Model(packets, settings)
    model.run()

    cycles = model.samples["cycles"]
    figures = [partition.bytes / cycles for partition in model.partitions]
    print()
    print("partition  bytes/cycle  both lanes issued")
    for partition, figure in zip(model.partitions, figures):
        print("%9d  %11.3f  %17.3f" % (partition.number, figure, partition.both_issued / cycles))
    print()
    print("lowest partition      %.3f bytes/cycle" % min(figures))
    print("mean partition        %.3f bytes/cycle" % (sum(figures) / len(figures)))
    print("block                 %.3f bytes/cycle" % sum(figures))
    print("active contexts       %.2f per lane" % (model.samples["active"] / cycles / (PARTITIONS * LANES)))
    print("free segments         %.1f of %d" % (model.samples["free_segments"] / cycles, settings.segments))
    print("deferred packets      %.2f" % (model.samples["deferred"] / cycles))
    print("waiting descriptors   %.2f" % (model.samples["descriptors"] / cycles))
    target = 1.68
    print("RESULT %s: lowest partition %.3f against %.2f bytes/cycle" % (
        "PASS" if min(figures) >= target else "FAIL", min(figures), target))


if __name__ == "__main__":
    main()
