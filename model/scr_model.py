# ----------------------------------------------------------------------
# scr_model.py
# Cycle-level reference model of Iasi-SCR
# ----------------------------------------------------------------------

import argparse
import sys
from collections import deque

from siphash import siphash_words

MASK14 = (1 << 14) - 1
MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


class ModelError(Exception):
    """Stimulus whose outcome is undefined, or that the testbench cannot apply."""


# ----------------------------------------------------------------------
# Vector layouts (lsb, width)
# ----------------------------------------------------------------------

HEADER_FIELDS = {
    "ts_ns":            (0,   48),
    "vip_hit":          (48,  1),
    "vip_index":        (49,  9),
    "flow_miss":        (58,  1),
    "ipv4_tcp":         (59,  1),
    "ip_src":           (60,  32),
    "ip_dst":           (92,  32),
    "tcp_sport":        (124, 16),
    "tcp_dport":        (140, 16),
    "tcp_seq":          (156, 32),
    "tcp_ack":          (188, 32),
    "tcp_flags":        (220, 8),
    "tcp_window":       (228, 16),
    "tcp_checksum":     (244, 16),
    "mss_present":      (260, 1),
    "mss_value":        (261, 16),
    "ip_total_length":  (277, 16),
    "ip_id":            (293, 16),
    "ip_frag":          (309, 16),
    "ip_ttl":           (325, 8),
    "ip_tos":           (333, 8),
    "ip_checksum":      (341, 16),
    "tcp_data_offset":  (357, 4),
    "tcp_urgent":       (361, 16),
    "wscale_present":   (377, 1),
    "wscale_shift":     (378, 4),
    "sack_permitted":   (382, 1),
    "tsopt_present":    (383, 1),
    "tsopt_value":      (384, 32),
    "ingress_port":     (416, 8),
    "parser_flags":     (424, 8),
    "reserved_447_432": (432, 16),
}

RESULT_FIELDS = {
    "verdict":    (0,   3),
    "vip":        (3,   9),
    "isn":        (12,  32),
    "ack":        (44,  32),
    "csum_delta": (76,  16),
    "mss":        (92,  16),
    "tag":        (108, 6),
    "refusals":   (114, 14),
}

RECORD_FIELDS = {
    "ip_src":     (0,   32),
    "ip_dst":     (32,  32),
    "tcp_sport":  (64,  16),
    "tcp_dport":  (80,  16),
    "vip":        (96,  9),
    "server_isn": (105, 32),
    "client_isn": (137, 32),
    "mss":        (169, 16),
    "tag":        (185, 6),
}

HEADER_BITS = 448
RESULT_BITS = 128
RECORD_BITS = 192


def pack(layout, values):
    word = 0
    for name, value in values.items():
        lsb, width = layout[name]
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        word |= value << lsb
    return word


def unpack(layout, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width) in layout.items()}


# ----------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------

PASS           = 0
SYN_COOKIE     = 1
SYN_REFUSED    = 2
ACK_INSTALLED  = 3
ACK_DUPLICATE  = 4
ACK_PUNTED     = 5
ACK_NOT_COOKIE = 6

VERDICT_NAMES = ["PASS", "SYN_COOKIE", "SYN_REFUSED", "ACK_INSTALLED",
                 "ACK_DUPLICATE", "ACK_PUNTED", "ACK_NOT_COOKIE"]

FLAG_FIN = 0x01
FLAG_SYN = 0x02
FLAG_RST = 0x04
FLAG_PSH = 0x08
FLAG_ACK = 0x10

MSS_BY_CLASS = (536, 1300, 1440, 1460)

COUNTER_NAMES = ["SYN_COOKIE", "SYN_REFUSED", "RATE_DISPLACED", "ACK_INSTALLED",
                 "ACK_DUPLICATE", "ACK_PUNTED", "ACK_NOT_COOKIE", "KEY_DISPLACED",
                 "INSTALLS_SENT", "CMPL_ACCEPTED", "CMPL_IGNORED"]
COUNTER_BASE = 0x0020

REG_ID            = 0x0000
REG_CONTROL       = 0x0001
REG_HIGH_WATER    = 0x0002
REG_FILTER_STATUS = 0x0003
REG_ADMIT_GUARD   = 0x0004
REG_KEY_STAGE     = 0x0010
REG_KEY_COMMIT    = 0x0100
REG_RATE          = 0x1000

ID_VALUE = {"a0": 0x5C2A0000, "b0": 0x5C2A00B0}

ADMIT_GUARD_RESET = 4095
REFUSALS_MAX      = 16383

# ----------------------------------------------------------------------
# Pipeline timing (header cycle 0 = the S line that carries it)
# ----------------------------------------------------------------------

DECISION_CYCLE   = 16
CMPL_GUARD_DELAY = 40

# Install-port latency and rate are left to the design. The model offers a
# record from cycle 20 of its header and transfers at most one a cycle, and
# the case generator proves every case for all timings in INSTALL_TIMINGS.
NOMINAL_INSTALL_OFFSET = 20
NOMINAL_INSTALL_GAP    = 1
INSTALL_TIMINGS = [(offset, gap) for gap in (1, 2) for offset in range(18, 27)]


# ----------------------------------------------------------------------
# Cookie arithmetic
# ----------------------------------------------------------------------

def time_slot(ts_ns):
    return (ts_ns >> 34) & MASK14


def mss_class(mss_present, mss_value):
    # A present MSS below 536 also falls back to class 0.
    if not mss_present:
        return 0
    chosen = 0
    for index, mss in enumerate(MSS_BY_CLASS):
        if mss <= mss_value:
            chosen = index
    return chosen


def cookie_hash(key, ip_src, ip_dst, sport, dport, slot, mss_cls):
    m0 = (ip_dst << 32) | ip_src
    m1 = (0x0E << 56) | (slot << 34) | (mss_cls << 32) | (dport << 16) | sport
    k0 = key & ((1 << 64) - 1)
    k1 = key >> 64
    return siphash_words(k0, k1, (m0, m1), 1, 3) & MASK24


def cookie_isn(slot, epoch, mss_cls, hash24, seq):
    return ((slot & 0x1F) << 27) | (epoch << 26) | (mss_cls << 24) | ((hash24 + seq) & MASK24)


def ones_fold(total):
    while total > MASK16:
        total = (total & MASK16) + (total >> 16)
    return total


def checksum_delta(seq, old_ack, flags, isn):
    new_ack = (seq + 1) & MASK32
    old = [seq >> 16, seq & MASK16, old_ack >> 16, old_ack & MASK16, flags]
    new = [isn >> 16, isn & MASK16, new_ack >> 16, new_ack & MASK16, 0x0012]
    total = sum(~word & MASK16 for word in old) + sum(new)
    delta = ones_fold(total)
    return 0 if delta == MASK16 else delta


def cookie_age(slot, cookie_slot):
    return ((slot & 0x1F) - cookie_slot) % 32


# ----------------------------------------------------------------------
# Meter rule
# ----------------------------------------------------------------------

def meter_decision(state, rate, ts):
    """Return (conform, new state) for state (valid, tat, refusals)."""
    valid, tat, refusals = state
    interval = 64 * (rate & MASK16)
    tolerance = 64 * (rate >> 16)
    distance = (tat - ts) & MASK48

    if not valid or distance > tolerance + interval:
        return True, (True, (ts + interval) & MASK48, refusals)
    if distance <= tolerance:
        return True, (True, (tat + interval) & MASK48, refusals)
    return False, (True, tat, min(refusals + 1, REFUSALS_MAX))


# ----------------------------------------------------------------------
# Install port
# ----------------------------------------------------------------------

class InstallPort:
    """Queue order and transfer timing of install records."""

    def __init__(self, offset=NOMINAL_INSTALL_OFFSET, gap=NOMINAL_INSTALL_GAP):
        if offset < DECISION_CYCLE + 2:
            raise ValueError("a record cannot be offered before cycle 18 of its header")
        self.offset = offset
        self.gap = gap
        self.queue = deque()
        self.next_allowed = 0

    def push(self, header_cycle, item):
        self.queue.append((header_cycle + self.offset, item))

    def cycle(self, now, inst_ready):
        if not self.queue or not inst_ready:
            return None
        offer_cycle, item = self.queue[0]
        if offer_cycle > now or now < self.next_allowed:
            return None
        self.queue.popleft()
        self.next_allowed = now + self.gap
        return item

    def __len__(self):
        return len(self.queue)


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------

class Entry:
    __slots__ = ("valid", "flow", "sent", "free_pending")

    def __init__(self):
        self.valid = False
        self.flow = None
        self.sent = False
        self.free_pending = False


class Pending:
    __slots__ = ("decision_cycle", "result", "flow", "record", "index")

    def __init__(self, decision_cycle, result, flow=None, record=None, index=0):
        self.decision_cycle = decision_cycle
        self.result = result
        self.flow = flow
        self.record = record
        self.index = index


class ScrModel:
    def __init__(self, filter_entries=48, install_offset=NOMINAL_INSTALL_OFFSET,
                 install_gap=NOMINAL_INSTALL_GAP, stepping="a0"):
        if not 32 <= filter_entries <= 64:
            raise ValueError("FILTER_ENTRIES must be 32 to 64")
        self.filter_entries = filter_entries
        self.install_offset = install_offset
        self.install_gap = install_gap
        self.stepping = stepping
        self.keys = {}
        self.rates = {}
        self.key_stage = [None] * 4
        self.results = []
        self.records = []
        self.headers = 0
        self.cycle = 0
        self.core_reset()

    # Reset and sweep
    def core_reset(self):
        self.enable = 0
        self.epoch = 0
        self.high_water = self.filter_entries
        self.admit_guard = ADMIT_GUARD_RESET
        self.guard_running = False
        self.mark_punt = False
        self.meter = {}
        self.counters = [0] * len(COUNTER_NAMES)
        self.entries = [Entry() for _ in range(self.filter_entries)]
        self.install = InstallPort(self.install_offset, self.install_gap)
        self.pending_records = {}
        self.pipeline = deque()
        self.pushed = None
        self.cmpl_register = None
        self.frees = {}
        self.sent_updates = {}
        self.latest_slot = 0
        self.window_slot = None
        self.in_segment = False

    def count(self, name):
        index = COUNTER_NAMES.index(name)
        self.counters[index] = (self.counters[index] + 1) & MASK32

    @property
    def occupancy(self):
        return sum(entry.valid for entry in self.entries)

    # Register access
    def write(self, address, data):
        if self.in_segment:
            raise ModelError("register access inside a segment")
        if address == REG_CONTROL:
            enable = data & 1
            epoch = (data >> 1) & 1
            if enable and not self.enable:
                self.guard_running = True
            if epoch != self.epoch:
                self.window_slot = self.latest_slot
            self.enable = enable
            self.epoch = epoch
        elif address == REG_HIGH_WATER:
            self.high_water = data & 0x7F
        elif address == REG_FILTER_STATUS and self.stepping == "b0":
            if data & (1 << 9):
                self.mark_punt = False
        elif address == REG_ADMIT_GUARD:
            self.admit_guard = data & MASK16
        elif REG_KEY_STAGE <= address < REG_KEY_STAGE + 4:
            self.key_stage[address - REG_KEY_STAGE] = data & MASK32
        elif REG_KEY_COMMIT <= address < REG_KEY_COMMIT + 512:
            if self.window_slot is not None:
                # The commit stays busy, so the testbench would retry it forever.
                raise ModelError("key commit inside the epoch window")
            if None in self.key_stage:
                raise ModelError("key commit before all four stage words were written")
            key = sum(word << (32 * index) for index, word in enumerate(self.key_stage))
            self.keys[(1 - self.epoch, address - REG_KEY_COMMIT)] = key
        elif REG_RATE <= address < REG_RATE + 512:
            self.rates[address - REG_RATE] = data & MASK32
        else:
            raise ModelError(f"write to {address:#06x} returns error")

    def read(self, address):
        if self.in_segment:
            raise ModelError("register access inside a segment")
        if address == REG_ID:
            return ID_VALUE[self.stepping]
        if address == REG_CONTROL:
            return self.enable | (self.epoch << 1)
        if address == REG_HIGH_WATER:
            return self.high_water
        if address == REG_FILTER_STATUS:
            if self.guard_running:
                raise ModelError("guard state is undefined until the next segment starts")
            status = self.occupancy
            status |= (self.occupancy >= self.high_water) << 8
            status |= (self.stepping == "b0" and self.mark_punt) << 9
            return status
        if address == REG_ADMIT_GUARD:
            return self.admit_guard
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            return self.counters[address - COUNTER_BASE]
        raise ModelError(f"read of {address:#06x} returns error")

    # Segments
    def settled(self):
        return (not self.pipeline and not len(self.install) and self.cmpl_register is None
                and not self.frees and not self.sent_updates)

    def drain(self, limit=10000):
        """Idle cycles until nothing is in flight; returns how many were needed."""
        needed = 0
        while not self.settled():
            if needed == limit:
                raise ModelError("the block does not settle")
            self.step(0, 0, 1, 0, 0)
            needed += 1
        self.in_segment = False
        # The bench spends its drain and ring accesses here; nothing changes in them.
        self.cycle += 1000
        return needed

    # One cycle of stimulus
    def step(self, hdr_valid, hdr_data, inst_ready, cmpl_valid, cmpl_data):
        """Apply one S line and return what happened in it."""
        if not self.in_segment:
            self.in_segment = True
            # The bench waits out ADMIT_GUARD before every segment after an enable.
            self.guard_running = False
        now = self.cycle

        if self.cmpl_register is not None:
            self.evaluate_completion(now, self.cmpl_register)
            self.cmpl_register = None

        self.pushed = None
        if self.pipeline and self.pipeline[0].decision_cycle == now:
            self.decide(self.pipeline.popleft(), now)

        transferred = self.install.cycle(now, inst_ready)
        if transferred is not None:
            record_index, tag = transferred
            self.records.append(self.pending_records.pop(record_index))
            self.count("INSTALLS_SENT")
            # The sent flag is set one edge after the transfer, by a registered pulse.
            self.sent_updates.setdefault(now + 1, []).append(tag)

        # Edge at the end of the cycle
        for tag in self.frees.pop(now, []):
            entry = self.entries[tag]
            entry.valid = False
            entry.sent = False
            entry.free_pending = False
        for tag in self.sent_updates.pop(now, []):
            self.entries[tag].sent = True

        info = None
        if hdr_valid:
            info = self.sample_header(now, hdr_data)
        if cmpl_valid:
            self.cmpl_register = cmpl_data & 0xFF

        self.cycle += 1
        return {"transfer": None if transferred is None else transferred[0],
                "push": self.pushed, "header": info}

    # Completion port
    def evaluate_completion(self, now, data):
        tag = data & 0x3F
        if tag < self.filter_entries:
            entry = self.entries[tag]
            if entry.valid and entry.sent and not entry.free_pending:
                entry.free_pending = True
                # Sampled in the previous cycle, freed at the end of cycle sample + 40.
                self.frees.setdefault(now - 1 + CMPL_GUARD_DELAY, []).append(tag)
                self.count("CMPL_ACCEPTED")
                return
        self.count("CMPL_IGNORED")

    # Filter decision in cycle 16
    def decide(self, pending, now):
        result = pending.result
        if pending.flow is not None:
            match = [tag for tag, entry in enumerate(self.entries)
                     if entry.valid and entry.flow == pending.flow]
            if match:
                result["verdict"] = ACK_DUPLICATE
                result["tag"] = match[0]
            else:
                free = [tag for tag, entry in enumerate(self.entries) if not entry.valid]
                over_mark = self.occupancy >= self.high_water
                admit = free and not self.guard_running
                if self.stepping == "b0" and over_mark:
                    admit = False
                if admit:
                    tag = free[0]
                    entry = self.entries[tag]
                    entry.valid = True
                    entry.flow = pending.flow
                    entry.sent = False
                    entry.free_pending = False
                    result["verdict"] = ACK_INSTALLED
                    result["tag"] = tag
                    record = dict(pending.record, tag=tag)
                    self.pending_records[pending.index] = pack(RECORD_FIELDS, record)
                    self.install.push(now - DECISION_CYCLE, (pending.index, tag))
                    self.pushed = (pending.index, tag, now - DECISION_CYCLE)
                else:
                    result["verdict"] = ACK_PUNTED
                    if over_mark:
                        self.mark_punt = True
            self.count(VERDICT_NAMES[result["verdict"]])
        self.results.append(pack(RESULT_FIELDS, result))

    # Cycles 1 to 15, in header order
    def sample_header(self, now, hdr_data):
        header = unpack(HEADER_FIELDS, hdr_data)
        index = self.headers
        self.headers += 1
        slot = time_slot(header["ts_ns"])
        self.latest_slot = slot
        if self.window_slot is not None and (slot - self.window_slot) & MASK14 >= 2:
            self.window_slot = None

        flags = header["tcp_flags"]
        to_vip = self.enable and header["ipv4_tcp"] and header["vip_hit"]
        is_syn = (to_vip and flags & FLAG_SYN
                  and not flags & (FLAG_ACK | FLAG_RST | FLAG_FIN))
        is_ack = (to_vip and header["flow_miss"] and flags & FLAG_ACK
                  and not flags & (FLAG_SYN | FLAG_RST))

        decision_cycle = now + DECISION_CYCLE
        vip = header["vip_index"]
        seq = header["tcp_seq"]
        if is_syn:
            result, info = self.syn(header, slot)
            self.pipeline.append(Pending(decision_cycle, result))
            return info
        if is_ack:
            cookie = (header["tcp_ack"] - 1) & MASK32
            cookie_slot = cookie >> 27
            cookie_epoch = (cookie >> 26) & 1
            cookie_class = (cookie >> 24) & 3
            age = cookie_age(slot, cookie_slot)
            result = {"vip": vip, "isn": cookie, "ack": (seq - 1) & MASK32,
                      "mss": MSS_BY_CLASS[cookie_class]}
            valid = False
            if age <= 1:
                key = self.keys.get((cookie_epoch, vip))
                if key is None:
                    raise ModelError(f"ACK to VIP {vip} needs the unwritten key of epoch {cookie_epoch}")
                full_slot = (slot - age) & MASK14
                expected = cookie_hash(key, header["ip_src"], header["ip_dst"],
                                       header["tcp_sport"], header["tcp_dport"],
                                       full_slot, cookie_class)
                valid = ((cookie - (seq - 1)) & MASK24) == expected
            if not valid:
                result["verdict"] = ACK_NOT_COOKIE
                self.pipeline.append(Pending(decision_cycle, result))
                self.count("ACK_NOT_COOKIE")
                return {"kind": "ack", "valid": False}
            flow = (header["ip_src"], header["ip_dst"], header["tcp_sport"], header["tcp_dport"])
            record = {"ip_src": header["ip_src"], "ip_dst": header["ip_dst"],
                      "tcp_sport": header["tcp_sport"], "tcp_dport": header["tcp_dport"],
                      "vip": vip, "server_isn": cookie, "client_isn": (seq - 1) & MASK32,
                      "mss": MSS_BY_CLASS[cookie_class]}
            self.pipeline.append(Pending(decision_cycle, result, flow, record, index))
            return {"kind": "ack", "valid": True, "index": index}
        self.pipeline.append(Pending(decision_cycle, {"verdict": PASS}))
        return {"kind": "pass"}

    def syn(self, header, slot):
        vip = header["vip_index"]
        key = self.keys.get((self.epoch, vip))
        rate = self.rates.get(vip)
        if key is None or rate is None:
            raise ModelError(f"SYN to VIP {vip} before its key and rate were written")
        seq = header["tcp_seq"]
        mss_cls = mss_class(header["mss_present"], header["mss_value"])
        hash24 = cookie_hash(key, header["ip_src"], header["ip_dst"],
                             header["tcp_sport"], header["tcp_dport"], slot, mss_cls)
        isn = cookie_isn(slot, self.epoch, mss_cls, hash24, seq)

        state = self.meter.get(vip, (False, 0, 0))
        conform, state = meter_decision(state, rate, header["ts_ns"])
        self.meter[vip] = state
        verdict = SYN_COOKIE if conform else SYN_REFUSED
        self.count(VERDICT_NAMES[verdict])

        result = {"verdict": verdict, "vip": vip, "isn": isn, "ack": (seq + 1) & MASK32,
                  "csum_delta": checksum_delta(seq, header["tcp_ack"], header["tcp_flags"], isn),
                  "mss": MSS_BY_CLASS[mss_cls], "refusals": state[2]}
        return result, {"kind": "syn", "conform": conform, "isn": isn}


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def expected_lines(model):
    lines = [f"E {result:032x}" for result in model.results]
    lines += [f"I {record:048x}" for record in model.records]
    lines.append(f"N {len(model.results):08x} {len(model.records):08x}")
    return lines


def replay(stim_lines, model):
    """Run a stimulus file through a model; R lines are checked as they come."""
    first = True
    for number, line in enumerate(stim_lines, 1):
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        kind = tokens[0]
        if kind == "G":
            if not first:
                raise ModelError(f"line {number}: G must come first")
            model.write(REG_ADMIT_GUARD, int(tokens[1], 16))
        elif kind in ("W", "R"):
            model.drain()
            address, data = int(tokens[1], 16), int(tokens[2], 16)
            if kind == "W":
                model.write(address, data)
            elif model.read(address) != data:
                raise ModelError(f"line {number}: read of {address:#06x} gives "
                                 f"{model.read(address):08x}, file has {data:08x}")
        elif kind == "S":
            model.step(int(tokens[1]), int(tokens[2], 16), int(tokens[3]),
                       int(tokens[4]), int(tokens[5], 16))
        elif kind == "D":
            for _ in range(int(tokens[1], 16)):
                model.step(0, 0, 1, 0, 0)
        else:
            raise ModelError(f"line {number}: unknown line kind {kind}")
        first = False
    model.drain()
    return expected_lines(model)


def main():
    parser = argparse.ArgumentParser(description="Replay a stimulus file and print the expected file")
    parser.add_argument("stim")
    parser.add_argument("--filter-entries", type=int, default=48)
    parser.add_argument("--stepping", choices=sorted(ID_VALUE), default="a0")
    args = parser.parse_args()
    with open(args.stim) as handle:
        lines = handle.read().splitlines()
    model = ScrModel(args.filter_entries, stepping=args.stepping)
    print("\n".join(replay(lines, model)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
