#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_math
from ring_model import Host, RingStop

CLK_PERIOD = 1250
CLK_FIRST_EDGE = 625
RING_PERIOD = 10000
RING_FIRST_EDGE = 3300

L = 5584
Q = 1396
LANES = 4
REGIONS = 5
BATCH = 16
BEATS = 40
ARRAY_WIDTH = 2

ID_VALUE = 0x51D00100

# one entry a pass: rotated elements formed by the array
ROW_PASSES = [1, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1,
              1, 1, 1, 1,
              0, 1]
# one complex product a pass: ten steps, four corrections, two spare
BACKSUB_PASSES = [1] * 14 + [0, 0]
PRODUCTS_PER_ELEMENT = 2

PRELOAD_READS = [(4 * k, 0) for k in range(48)]
ROW_READS = [(192 + 320 * i + 112 + 4 * k, i + 1) for i in range(15) for k in range(48)]
READ_SCHEDULE = dict(PRELOAD_READS + ROW_READS)


def slots_per_record():
    return BATCH * len(ROW_PASSES) + len(BACKSUB_PASSES)


def check_array(width):
    for products in [PRODUCTS_PER_ELEMENT * n for n in ROW_PASSES]:
        assert products <= width, "a QR pass needs %d products, the array has %d" % (products, width)
    for products in BACKSUB_PASSES:
        assert products <= width, "a back-substitution pass needs %d products" % products
    assert len(PRELOAD_READS) * 4 + BATCH * (BATCH * len(ROW_PASSES) + len(BACKSUB_PASSES) + 1) == L


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def element(word):
    return (signed16(word), signed16(word >> 16))


def pack_element(pair):
    return (pair[0] & 0xFFFF) | ((pair[1] & 0xFFFF) << 16)


def empty_record():
    return {"H": [[(0, 0)] * 4 for _ in range(16)], "y": [(0, 0)] * 16, "exp": 0}


def clk_time(n):
    return CLK_FIRST_EDGE + CLK_PERIOD * n


def ring_time(m):
    return RING_FIRST_EDGE + RING_PERIOD * m


def parse_stimulus(text):
    stimulus = {"B": [], "V": [], "D": [], "R": [], "Q": [], "M": [], "E": None}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "B":
            stimulus["B"].append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
        elif kind in "VDRQ":
            stimulus[kind].append((int(fields[1]), int(fields[2])))
        elif kind == "M":
            stimulus["M"].append((int(fields[1]), int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)))
        elif kind == "E":
            stimulus["E"] = int(fields[1])
        else:
            raise ValueError("unknown stimulus line: " + line)
    return stimulus


class Levels:
    def __init__(self, changes):
        self.changes = sorted(changes)
        self.index = 0
        self.level = 0

    def at(self, cycle):
        while self.index < len(self.changes) and self.changes[self.index][0] <= cycle:
            self.level = self.changes[self.index][1]
            self.index += 1
        return self.level


class ResetSync:
    def __init__(self):
        self.level = 0
        self.s1 = 0
        self.s2 = 0

    def set_level(self, level):
        self.level = level
        if not level:
            self.s1 = 0
            self.s2 = 0

    def in_reset(self):
        return not self.s2

    def edge(self):
        if self.level:
            self.s2 = self.s1
            self.s1 = 1
        else:
            self.s1 = 0
            self.s2 = 0


class Batch:
    def __init__(self, start, count, results, ids):
        self.start = start
        self.count = count
        self.results = results
        self.ids = ids
        self.taken = 0


class Lane:
    def __init__(self, index, table):
        self.index = index
        self.table = list(table)
        self.reset()

    def reset(self):
        self.enable = 0
        self.seed_address = 0
        self.error = 0
        self.finished = 0
        self.batches = []
        self.lane_ready = 0
        self.next_show = 0

    def running(self, edge):
        return bool(self.batches) and self.batches[-1].start <= edge <= self.batches[-1].start + L - 1

    def held(self, edge):
        return sum(1 for b in self.batches if b.start + L <= edge and b.taken < b.count)

    def head(self):
        for b in self.batches:
            if b.taken < b.count:
                return b
        return None

    def res_valid(self, edge):
        b = self.head()
        return b is not None and max(b.start + L + 3, self.next_show) <= edge

    def state(self, edge):
        if self.enable:
            return 1
        if self.running(edge) or self.held(edge):
            return 2
        return 0

    def take(self, edge):
        b = self.head()
        result = b.results[b.taken]
        record_id = b.ids[b.taken]
        b.taken += 1
        self.next_show = edge + 2
        if b.taken == b.count:
            self.batches.remove(b)
        return result, record_id, b.taken == b.count

    def registers(self, edge, write, address, data):
        if address == 0:
            if write:
                self.enable = data & 1
            return 0, self.enable
        if address == 1:
            if write:
                return 1, 0
            return 0, self.state(edge - 1) | ((self.finished & 0xFFFF) << 16)
        if address == 2:
            if write:
                self.seed_address = data & 0xFF
            return 0, self.seed_address
        if address == 3:
            if not write:
                return 1, 0
            idle = not self.enable and not self.running(edge - 1) and not self.held(edge - 1)
            if not idle:
                self.error = 1
                return 1, 0
            self.table[self.seed_address] = data & 0xFFFFFFFF
            self.seed_address = (self.seed_address + 1) & 0xFF
            return 0, 0
        if address == 4:
            if write and data & 1:
                self.error = 0
            return 0, self.error
        return 1, 0


class Region:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "free"
        self.batch = -1
        self.records = []


class Model:
    def __init__(self, stimulus):
        self.end = stimulus["E"]
        assert self.end is not None, "stimulus has no E line"

        self.clk_sync = ResetSync()
        self.ring_sync = ResetSync()
        self.top_reg = 1
        self.part_reg = 1
        self.top_ring_reg = 1
        self.stop_ring_reg = 1

        # seed tables hold nothing useful until the ring loads them
        self.lanes = [Lane(l, [0] * 256) for l in range(LANES)]
        self.regions = [Region() for _ in range(REGIONS)]
        self.scratch = 0
        self.reset_top()
        self.reset_staging()

        self.stops = [RingStop(0, self.top_registers),
                      RingStop(1, self.staging_registers)]
        for l in range(LANES):
            self.stops.append(RingStop(2 + l, self.lane_registers(l), member=True, last=l == LANES - 1))
        self.host = Host(stimulus["M"])
        self.host_flit = None
        self.ring_out_prev = None

        self.beats = stimulus["B"]
        self.beat_index = 0
        self.valid = Levels(stimulus["V"])
        self.dm_ready = Levels(stimulus["D"])
        self.resets = sorted([(t, "clk", level) for t, level in stimulus["R"]] +
                             [(t, "ring", level) for t, level in stimulus["Q"]])
        self.reset_index = 0

        self.edge = -1
        self.ring_cycle = -1
        self.trace = []
        self.last_c = None
        self.last_g = None

        self.next_record_id = 0
        self.expected_out = 0
        self.pop_edges = []
        self.first_edge_out = None
        self.was_in_reset = True
        self.accepted_before_reset = []
        self.accept_edges = []
        self.bank_writes_in_burst = 0
        self.est_ready_out = 0
        self.dm_valid_out = 0

    # reset states

    def reset_top(self):
        self.pointer = 0
        self.last_start = None
        self.start_q = None
        self.starts = 0
        self.scratch = 0

    def reset_staging(self):
        for region in self.regions:
            region.reset()
        self.writer = None
        self.beat = 0
        self.record = None
        self.batch_no = 0
        self.started = 0
        self.est_ready_q = 0
        self.protocol = 0
        self.records_in = 0
        self.records_out = 0
        self.served = 0
        self.queue = []
        self.res_ready = 0
        self.batch_ready = 0
        self.batch_count = 0

    # registers

    def top_registers(self, write, address, data):
        if address == 0:
            return (1, 0) if write else (0, ID_VALUE)
        if address == 1:
            if write:
                self.scratch = data
            return 0, self.scratch
        if address == 2:
            return (1, 0) if write else (0, self.starts & 0xFFFFFFFF)
        return 1, 0

    def staging_status(self):
        free = sum(1 for r in self.regions if r.state == "free")
        waiting_region = self.writer is None
        waiting_enable = (self.writer is not None and not self.has_beat() and
                          not self.lanes[self.batch_no % LANES].enable)
        return free | (waiting_region << 8) | (waiting_enable << 9)

    def staging_registers(self, write, address, data):
        if address == 0:
            return (1, 0) if write else (0, self.staging_status())
        if address == 1:
            return (1, 0) if write else (0, self.records_in & 0xFFFFFFFF)
        if address == 2:
            return (1, 0) if write else (0, self.records_out & 0xFFFFFFFF)
        if address == 3:
            if write and data & 1:
                self.protocol = 0
            return 0, self.protocol
        return 1, 0

    def lane_registers(self, l):
        lane = self.lanes[l]
        return lambda write, address, data: lane.registers(self.edge, write, address, data)

    # writer steps

    def has_beat(self):
        return self.beat > 0 or bool(self.writer is not None and self.regions[self.writer].records)

    def write_beat(self, edge, sop, last, exp, data):
        b = self.beat
        if (sop and b != 0) or (last and b != BEATS - 1):
            self.protocol = 1
        if b == 0:
            self.record = empty_record()
            self.record["exp"] = signed8(exp)
        low = element(data & 0xFFFFFFFF)
        high = element(data >> 32)
        if b < 32:
            row = self.record["H"][b // 2]
            column = 2 * (b % 2)
            row[column] = low
            row[column + 1] = high
            bank = b // 2
            self.note_bank_write(edge, bank)
        else:
            k = b - 32
            self.record["y"][2 * k] = low
            self.record["y"][2 * k + 1] = high
            self.note_bank_write(edge, 2 * k)
            self.note_bank_write(edge, 2 * k + 1)
        self.beat = b + 1
        if self.beat < BEATS:
            return
        self.beat = 0
        self.records_in += 1
        region = self.regions[self.writer]
        region.records.append((self.record, self.next_record_id))
        self.next_record_id += 1
        if len(region.records) == BATCH or last:
            region.state = "complete"
            region.batch = self.batch_no
            self.batch_no += 1
            self.writer = None

    def note_bank_write(self, edge, bank):
        for lane in self.lanes:
            if lane.running(edge):
                c = edge - lane.batches[-1].start
                if bank == 0 and c < 192:
                    self.bank_writes_in_burst += 1
                elif c >= 304 and bank >= 1:
                    i = (c - 304) // 320
                    if i == bank - 1 and (c - 304) % 320 < 192:
                        self.bank_writes_in_burst += 1

    # clock edges

    def clk_edge(self, n):
        self.edge = n
        in_reset = self.part_reg
        self.part_reg = self.top_reg
        self.top_reg = int(self.clk_sync.in_reset())
        self.clk_sync.edge()

        cycle = n - 1
        valid = cycle >= 0 and self.valid.at(cycle) and self.beat_index < len(self.beats)
        dm_ready = cycle >= 0 and self.dm_ready.at(cycle)
        enable_pre = [lane.enable for lane in self.lanes]
        self.enable_pre = enable_pre
        lane_ready_pre = [lane.lane_ready for lane in self.lanes]
        res_valid_pre = [lane.res_valid(n - 1) for lane in self.lanes]
        start_pre = self.start_q
        batch_ready_pre = self.batch_ready
        batch_count_pre = self.batch_count
        est_ready_pre = self.est_ready_out
        dm_valid_pre = self.dm_valid_out
        res_ready_pre = self.res_ready

        # register accesses see the state before the edge
        for stop in self.stops:
            stop.clk_edge(in_reset, self.stop_ring_reg)

        if in_reset:
            self.reset_top()
            self.reset_staging()
            for lane in self.lanes:
                lane.reset()
            if not self.was_in_reset:
                self.accepted_before_reset.append(self.beat_index)
            self.was_in_reset = True
            self.expected_out = self.next_record_id
            self.update_outputs(n)
            return
        if self.was_in_reset:
            self.first_edge_out = n
        self.was_in_reset = False

        # scheduler
        self.start_q = None
        if (batch_ready_pre and lane_ready_pre[self.pointer] and
                (self.last_start is None or n - self.last_start >= Q)):
            self.start_q = (self.pointer, batch_count_pre)
            self.last_start = n
            self.pointer = (self.pointer + 1) % LANES
            self.starts += 1

        # a region freed by this edge's start can be taken only from the next edge
        free = [i for i, r in enumerate(self.regions) if r.state == "free"]

        # batch start in the lane and in staging
        if start_pre is not None:
            l, count = start_pre
            region = next(r for r in self.regions if r.state == "complete" and r.batch == self.started)
            assert region.batch % LANES == l and len(region.records) == count
            for r in self.regions:
                if r.state == "active" and r.batch % LANES == l:
                    r.reset()
            region.state = "active"
            self.started += 1
            self.start_lane(n, l, region)

        for lane in self.lanes:
            if lane.batches and lane.batches[-1].start + L == n:
                lane.finished += 1

        # writer
        if valid and est_ready_pre:
            sop, last, exp, data = self.beats[self.beat_index]
            self.beat_index += 1
            self.accept_edges.append(n)
            self.write_beat(n, sop, last, exp, data)
        elif self.writer is None:
            if free:
                self.writer = free[0]
                self.regions[self.writer].state = "filling"
        self.est_ready_q = int(self.writer is not None and
                               (self.has_beat() or bool(enable_pre[self.batch_no % LANES])))

        # collector
        if dm_valid_pre and dm_ready:
            _, record_id = self.queue.pop(0)
            self.records_out += 1
            assert record_id == self.expected_out, \
                "result of record %d left, record %d expected" % (record_id, self.expected_out)
            self.expected_out += 1
            self.pop_edges.append(n)
        if res_valid_pre[self.served] and res_ready_pre:
            result, record_id, last = self.lanes[self.served].take(n)
            self.queue.append((result, record_id))
            if last:
                self.served = (self.served + 1) % LANES
        assert len(self.queue) <= 2
        self.res_ready = int(len(self.queue) <= 1)

        # registered status towards the scheduler
        for l, lane in enumerate(self.lanes):
            lane.lane_ready = int(enable_pre[l] and not lane.running(n) and lane.held(n) <= 1)
        next_batch = self.started + (self.start_q is not None)
        waiting = next((r for r in self.regions if r.state == "complete" and r.batch == next_batch), None)
        self.batch_ready = int(waiting is not None)
        self.batch_count = len(waiting.records) if waiting else 0

        self.update_outputs(n)

    def start_lane(self, n, l, region):
        lane = self.lanes[l]
        assert not lane.running(n - 1) and lane.held(n - 1) <= 1, "lane %d started while busy" % l
        for other in self.lanes:
            if other is not lane and other.running(n):
                offset = n - other.batches[-1].start
                for c, bank in READ_SCHEDULE.items():
                    assert READ_SCHEDULE.get(c + offset) != bank, \
                        "lanes %d and %d read bank %d in cycle %d" % (l, other.index, bank, n + c)
        count = len(region.records)
        records = [r for r, _ in region.records]
        records += [empty_record()] * (BATCH - count)
        results = lane_math.process_batch(records, count, list(lane.table))
        assert len(results) == count
        lane.batches.append(Batch(n, count, results, [i for _, i in region.records]))

    def update_outputs(self, n):
        est_ready = int(self.est_ready_q and not self.part_reg)
        dm_valid = int(bool(self.queue) and not self.part_reg)
        if self.est_ready_out and not est_ready and not self.part_reg:
            lane_off = not self.enable_pre[self.batch_no % LANES]
            assert self.writer is None or (not self.has_beat() and lane_off), \
                "est_ready fell in cycle %d without a cause" % n
        self.est_ready_out = est_ready
        self.dm_valid_out = dm_valid
        if n < 2:
            line = "x x x x x"
        elif dm_valid:
            result = self.queue[0][0]
            data = 0
            for j in range(4):
                data |= pack_element(result["x"][j]) << (32 * j)
            line = "%d 1 %032x %02x %x" % (est_ready, data, result["exp"] & 0xFF, result["flags"])
        else:
            line = "%d 0 %032x 00 0" % (est_ready, 0)
        if line != self.last_c:
            self.trace.append("C %d %s" % (n, line))
            self.last_c = line

    def ring_edge(self, m):
        self.ring_cycle = m
        in_reset = self.stop_ring_reg
        self.stop_ring_reg = self.top_ring_reg
        self.top_ring_reg = int(self.ring_sync.in_reset())
        self.ring_sync.edge()

        flits = [self.host_flit] + [stop.out for stop in self.stops[:-1]]
        for stop, flit in zip(self.stops, flits):
            stop.ring_edge(flit, in_reset)

        ready = int(not self.top_ring_reg and not self.stop_ring_reg)
        out = self.stops[-1].out if not self.stop_ring_reg else None
        self.host_flit = self.host.ring_cycle(m, ready, self.ring_out_prev)
        self.ring_out_prev = out

        if m < 2:
            line = "x x x x"
        elif out is None:
            line = "%d 0 0 0000" % ready
        else:
            line = "%d 1 %d %04x" % (ready, out[0], out[1])
        if line != self.last_g:
            self.trace.append("G %d %s" % (m, line))
            self.last_g = line

    def apply_resets(self, before):
        while self.reset_index < len(self.resets) and self.resets[self.reset_index][0] < before:
            t, kind, level = self.resets[self.reset_index]
            (self.clk_sync if kind == "clk" else self.ring_sync).set_level(level)
            self.reset_index += 1

    def run(self):
        for t, _, _ in self.resets:
            assert (t - CLK_FIRST_EDGE) % CLK_PERIOD and (t - RING_FIRST_EDGE) % RING_PERIOD, \
                "reset change at %d ps meets a clock edge" % t
        for n in range(self.end + 1):
            t = clk_time(n)
            while ring_time(self.ring_cycle + 1) < t:
                self.apply_resets(ring_time(self.ring_cycle + 1))
                self.ring_edge(self.ring_cycle + 1)
            self.apply_resets(t)
            self.clk_edge(n)
        end_time = clk_time(self.end + 1)
        while ring_time(self.ring_cycle + 1) < end_time:
            self.apply_resets(ring_time(self.ring_cycle + 1))
            self.ring_edge(self.ring_cycle + 1)
        return self

    # results

    def check_end(self):
        assert self.beat_index == len(self.beats), "%d beats left unsent" % (len(self.beats) - self.beat_index)
        assert self.host.done(), "ring messages left unsent"
        assert self.expected_out == self.next_record_id, \
            "%d accepted records gave no result" % (self.next_record_id - self.expected_out)

    def figures(self, records):
        edges = self.pop_edges
        assert len(edges) == records
        window = (edges[records - 1] - edges[255]) / (records - 256)
        whole = (edges[-1] - self.first_edge_out) / records
        return [("cycles_per_matrix", "%.3f" % window),
                ("cycles_per_matrix_whole", "%.3f" % whole),
                ("slots_per_record", "%d" % slots_per_record()),
                ("batch_cycles", "%d" % L)]


def summary(width):
    check_array(width)

    # lane_ready rises in batch cycle L and the start register takes one more edge
    round_cycles = max(LANES * Q, L + 2)
    print("batch_cycles %d" % L)
    print("slots_per_record %d" % slots_per_record())
    print("cycles_per_matrix_steady %.3f" % (round_cycles / (LANES * BATCH)))
    print("array_width %d" % width)


def main():
    parser = argparse.ArgumentParser(description="cycle-exact model of qrd_top")
    parser.add_argument("stimulus", nargs="?")
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--array-width", type=int, default=ARRAY_WIDTH)
    args = parser.parse_args()
    check_array(args.array_width)
    if args.summary:
        summary(args.array_width)
    if args.stimulus:
        with open(args.stimulus) as f:
            model = Model(parse_stimulus(f.read())).run()
        model.check_end()
        sys.stdout.write("\n".join(model.trace) + "\n")


if __name__ == "__main__":
    main()
