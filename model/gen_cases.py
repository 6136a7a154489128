# ----------------------------------------------------------------------
# gen_cases.py
# Stimulus and expected files of the bench cases
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys
from collections import Counter

from scr_model import (ACK_DUPLICATE, ACK_INSTALLED, ACK_NOT_COOKIE, ACK_PUNTED, PASS, COUNTER_BASE,
                       COUNTER_NAMES, FLAG_ACK, FLAG_FIN, FLAG_PSH, FLAG_RST, FLAG_SYN,
                       HEADER_FIELDS, INSTALL_TIMINGS, MASK32, MASK48, NOMINAL_INSTALL_GAP,
                       NOMINAL_INSTALL_OFFSET, REG_ADMIT_GUARD, REG_CONTROL, REG_FILTER_STATUS,
                       REG_HIGH_WATER, REG_ID, REG_KEY_COMMIT, REG_KEY_STAGE, REG_RATE,
                       RESULT_FIELDS, VERDICT_NAMES, InstallPort, ModelError, ScrModel,
                       expected_lines, pack, replay, time_slot, unpack)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
SIZE_LIMIT = 5 * 1024 * 1024

ADMIT_GUARD_CYCLES = 0x40
UNREAD_FIELDS = ["tcp_window", "tcp_checksum", "ip_total_length", "ip_id", "ip_frag", "ip_ttl",
                 "ip_tos", "ip_checksum", "tcp_data_offset", "tcp_urgent", "wscale_present",
                 "wscale_shift", "sack_permitted", "tsopt_present", "tsopt_value",
                 "ingress_port", "parser_flags", "reserved_447_432"]


# ----------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------

def vip_address(vip):
    return 0xC6330000 | vip


def vip_port(vip):
    return (80, 443, 8080)[vip % 3]


def slot_time(slot, offset_ns=0):
    return ((slot << 34) + offset_ns) & MASK48


class Flow:
    """One client connection to a VIP, from its SYN on."""

    def __init__(self, rng, vip, clients):
        while True:
            src = rng.getrandbits(32)
            sport = rng.randrange(1024, 65536)
            if (src, sport, vip) not in clients:
                break
        clients.add((src, sport, vip))
        self.vip = vip
        self.src = src
        self.sport = sport
        self.dst = vip_address(vip)
        self.dport = vip_port(vip)
        self.seq = rng.getrandbits(32)
        self.mss = rng.choice([(0, 0), (1, 1460), (1, 1460), (1, 1440), (1, 1300), (1, 1400),
                               (1, 536), (1, 500), (1, 9000), (1, 1459)])
        self.isn = None
        self.syn_cycle = None


class CaseBuilder:
    """Writes one case while it runs the model and a flow table beside it."""

    def __init__(self, name, seed, filter_entries, summary):
        self.name = name
        self.seed = seed
        self.filter_entries = filter_entries
        self.summary = summary
        self.rng = random.Random(seed)
        self.model = ScrModel(filter_entries)
        self.shadows = [InstallPort(offset, gap) for offset, gap in INSTALL_TIMINGS]
        self.lines = []
        self.clients = set()
        self.flow_table_latency = None
        self.flow_table_notes = []
        self.plans = {}
        self.transfer_cycles = {}
        self.tags = {}
        self.completion_cycle = {}
        self.schedule = {}
        self.expectations = []

    # Register lines
    def guard(self, cycles):
        self.lines.append(f"G {cycles:04x}")
        self.model.write(REG_ADMIT_GUARD, cycles)

    def write(self, address, data):
        self.finish_segment()
        self.model.drain()
        self.model.write(address, data)
        self.lines.append(f"W {address:04x} {data:08x}")

    def read(self, address):
        self.finish_segment()
        self.model.drain()
        self.lines.append(f"R {address:04x} {self.model.read(address):08x}")

    def comment(self, text):
        self.lines.append(f"# {text}")

    def section(self, text):
        self.finish_segment()
        self.comment(text)

    def expect(self, index, verdict, tag=0):
        self.expectations.append((index, verdict, tag))

    def check_expectations(self):
        for index, verdict, tag in self.expectations:
            result = unpack(RESULT_FIELDS, self.model.results[index])
            if (result["verdict"], result["tag"]) != (verdict, tag):
                raise ModelError(f"{self.name}: header {index} gives {VERDICT_NAMES[result['verdict']]} "
                                 f"tag {result['tag']}, the case meant {VERDICT_NAMES[verdict]} tag {tag}")

    def write_key(self, vip, key, stage_words=(0, 1, 2, 3)):
        for word in stage_words:
            self.write(REG_KEY_STAGE + word, (key >> (32 * word)) & MASK32)
        self.write(REG_KEY_COMMIT + vip, 0)

    def read_status(self):
        for address in (REG_ID, REG_CONTROL, REG_HIGH_WATER, REG_FILTER_STATUS, REG_ADMIT_GUARD):
            self.read(address)
        for offset in range(len(COUNTER_NAMES)):
            self.read(COUNTER_BASE + offset)

    # Stream lines
    def step(self, header=None, inst_ready=1, completion=None):
        now = self.model.cycle
        scheduled = self.schedule.pop(now, None)
        if completion is not None and scheduled is not None:
            raise ModelError(f"{self.name}: two completions in cycle {now}")
        data = completion if completion is not None else scheduled
        hdr_valid = 0 if header is None else 1
        cmpl_valid = 0 if data is None else 1
        self.lines.append((hdr_valid, header or 0, inst_ready, cmpl_valid, data or 0))
        outcome = self.model.step(hdr_valid, header or 0, inst_ready, cmpl_valid, data or 0)

        if outcome["push"] is not None:
            index, tag, header_cycle = outcome["push"]
            self.tags[index] = tag
            self.transfer_cycles[index] = []
            for shadow in self.shadows:
                shadow.push(header_cycle, index)
            if index not in self.plans and self.flow_table_latency is not None:
                self.plans[index] = (self.flow_table_latency, 0)
        transfers = [shadow.cycle(now, inst_ready) for shadow in self.shadows]
        for index in transfers:
            if index is not None:
                self.transfer_cycles[index].append(now)
                if len(self.transfer_cycles[index]) == len(self.shadows):
                    self.transferred(index)
        return outcome

    def transferred(self, index):
        plan = self.plans.get(index)
        if plan is None:
            return
        latency, status = plan
        cycle = max(self.transfer_cycles[index]) + latency
        # Plans of different latency can meet; the later one slips a cycle.
        while cycle in self.schedule:
            cycle += 1
        self.schedule[cycle] = (status << 6) | self.tags[index]
        self.completion_cycle[index] = cycle

    def waiting(self):
        unsent = any(len(shadow) for shadow in self.shadows)
        return unsent or bool(self.schedule) or not self.model.settled()

    def finish_segment(self):
        if not self.model.in_segment:
            return
        idle = 0
        while self.waiting():
            if idle == 20000:
                raise ModelError(f"{self.name}: segment does not settle")
            self.step()
            idle += 1

    def idle(self, cycles, inst_ready=1):
        for _ in range(cycles):
            self.step(None, inst_ready)

    # Headers
    def header(self, ts, vip, flags, src, dst, sport, dport, seq, ack, vip_hit=1, flow_miss=1,
               ipv4_tcp=1, mss=(0, 0)):
        fields = {name: self.rng.getrandbits(HEADER_FIELDS[name][1]) for name in UNREAD_FIELDS}
        fields.update(ts_ns=ts & MASK48, vip_hit=vip_hit, vip_index=vip, flow_miss=flow_miss,
                      ipv4_tcp=ipv4_tcp, ip_src=src, ip_dst=dst, tcp_sport=sport, tcp_dport=dport,
                      tcp_seq=seq & MASK32, tcp_ack=ack & MASK32, tcp_flags=flags,
                      mss_present=mss[0], mss_value=mss[1])
        return pack(HEADER_FIELDS, fields)

    def new_flow(self, vip):
        return Flow(self.rng, vip, self.clients)

    def syn(self, flow, ts):
        old_ack = self.rng.getrandbits(32) if self.rng.random() < 0.3 else 0
        return self.header(ts, flow.vip, FLAG_SYN, flow.src, flow.dst, flow.sport, flow.dport,
                           flow.seq, old_ack, flow_miss=self.rng.getrandbits(1), mss=flow.mss)

    def step_syn(self, flow, ts):
        """Step a SYN of the flow; the first conforming one sets the flow's cookie."""
        outcome = self.step(self.syn(flow, ts))
        info = outcome["header"]
        if info["kind"] == "syn" and info["conform"] and flow.isn is None:
            flow.isn = info["isn"]
            flow.syn_cycle = self.model.cycle
        return info

    def ack(self, flow, ts, seq_offset=1, flags=FLAG_ACK, cookie=None):
        cookie = flow.isn if cookie is None else cookie
        return self.header(ts, flow.vip, flags, flow.src, flow.dst, flow.sport, flow.dport,
                           flow.seq + seq_offset, cookie + 1)

    def other(self, ts, vips):
        """A header that is neither a SYN nor a stateless ACK to a VIP."""
        rng = self.rng
        vip = rng.choice(vips)
        src, sport = rng.getrandbits(32), rng.randrange(1024, 65536)
        seq, ack = rng.getrandbits(32), rng.getrandbits(32)

        def to_vip(flags, **options):
            return self.header(ts, vip, flags, src, vip_address(vip), sport, vip_port(vip),
                               seq, ack, **options)

        kind = rng.randrange(8)
        if kind == 0:
            return self.header(ts, vip, FLAG_SYN, src, rng.getrandbits(32), sport, 80, seq, 0, vip_hit=0)
        if kind == 1:
            return to_vip(FLAG_ACK, ipv4_tcp=0)
        if kind in (2, 3):
            return to_vip(FLAG_ACK | FLAG_PSH, flow_miss=0)
        if kind == 4:
            return to_vip(FLAG_SYN | FLAG_ACK)
        if kind == 5:
            return to_vip(FLAG_RST | rng.choice([0, FLAG_ACK]))
        if kind == 6:
            return to_vip(FLAG_SYN | rng.choice([FLAG_FIN, FLAG_RST]))
        return to_vip(FLAG_FIN | FLAG_ACK, flow_miss=0)

    # Files
    def stream_lines(self):
        lines = []
        idle = 0
        for line in self.lines + [None]:
            if line == (0, 0, 1, 0, 0):
                idle += 1
                continue
            while idle:
                run = min(idle, 0xFFFF)
                lines.append(f"D {run:04x}")
                idle -= run
            if line is None:
                break
            if isinstance(line, tuple):
                hdr_valid, header, inst_ready, cmpl_valid, data = line
                lines.append(f"S {hdr_valid} {header:0112x} {inst_ready} {cmpl_valid} {data:02x}")
            else:
                lines.append(line)
        return lines

    def banner(self, command):
        text = [f"# Generated by model/gen_cases.py with the reference model model/scr_model.py; do not edit.",
                f"# Command: {command}",
                f"# Case {self.name}, FILTER_ENTRIES {self.filter_entries}, seed {self.seed}."]
        text += [f"# {line}" for line in self.summary]
        text += [f"# {line}" for line in self.flow_table_notes]
        offsets = sorted({offset for offset, _ in INSTALL_TIMINGS})
        gaps = sorted({gap for _, gap in INSTALL_TIMINGS})
        text.append(f"# The expected results hold for an install port that first offers a record in cycles "
                    f"{offsets[0]} to {offsets[-1]}")
        text.append(f"# of its header and then transfers one record every {' or '.join(map(str, gaps))} "
                    f"cycles while inst_ready is high.")
        return text


# ----------------------------------------------------------------------
# Common set-up
# ----------------------------------------------------------------------

def configure(builder, keys, rates, control=0x3):
    """Keys go to the idle epoch, so epoch 1 holds them once CONTROL sets it."""
    builder.guard(ADMIT_GUARD_CYCLES)
    stage_all = True
    for vip, key in keys.items():
        builder.write_key(vip, key, (0, 1, 2, 3) if stage_all else (0,))
        stage_all = False
    for vip, rate in rates.items():
        builder.write(REG_RATE + vip, rate)
    if control is not None:
        builder.write(REG_CONTROL, control)


def related_keys(rng, vips):
    """One random key, with a random low word for every VIP."""
    base = rng.getrandbits(128)
    return {vip: (base & ~MASK32) | rng.getrandbits(32) for vip in vips}


def rate_word(interval, tolerance):
    return (tolerance << 16) | interval


# ----------------------------------------------------------------------
# Case workload
# ----------------------------------------------------------------------

def case_workload(filter_entries):
    builder = CaseBuilder("workload", 1, filter_entries, [
        "One header every cycle: about 40% SYNs to 200 VIPs (12 with tight rates), 20% stateless",
        "ACKs of earlier cookies (new flows, duplicates and retransmissions), 5% ACKs with bad",
        "cookies and 35% other traffic, crossing a slot boundary at stream cycle 9000. Stream",
        "cycles 17000 to 18999 carry a validated new-flow ACK in every cycle.",
    ])
    rng = builder.rng
    vips = rng.sample(range(512), 200)
    tight = set(vips[:12])
    rates = {}
    for vip in vips:
        if vip in tight:
            rates[vip] = rate_word(rng.randrange(40, 61), rng.randrange(0, 5))
        else:
            rates[vip] = rate_word(rng.randrange(1, 5), rng.randrange(100, 401))
    configure(builder, related_keys(rng, vips), rates)

    latency = 64
    builder.flow_table_latency = latency
    builder.flow_table_notes = [
        f"Flow table: every record is answered with status 0, {latency} cycles after its transfer",
        "(at the latest install timing below), and inst_ready is always 1.",
    ]

    slot = 0x2A5B
    base = slot_time(slot + 1) - 9000 * 5 // 6
    mixed_cycles = 17000
    saturated_cycles = 2000
    unacked = []
    acked = []
    syn_flows = []

    builder.comment("stream start: the measured window runs to the end of the saturating phase")
    for cycle in range(mixed_cycles + saturated_cycles):
        ts = base + cycle * 5 // 6
        if cycle == mixed_cycles:
            builder.comment("saturating phase: a validated new-flow ACK in every cycle")
        eligible = [flow for flow in unacked[:400] if flow.syn_cycle + 40 <= builder.model.cycle]
        if cycle >= mixed_cycles:
            flow = eligible[0]
            unacked.remove(flow)
            acked.append(flow)
            builder.step(builder.ack(flow, ts))
            continue

        draw = rng.random()
        if draw < 0.40 or (draw < 0.60 and not eligible):
            if syn_flows and rng.random() < 0.1:
                flow = rng.choice(syn_flows[-300:])
            else:
                flow = builder.new_flow(rng.choice(vips))
                syn_flows.append(flow)
            had_cookie = flow.isn is not None
            info = builder.step_syn(flow, ts)
            if info["conform"] and not had_cookie:
                unacked.append(flow)
        elif draw < 0.60:
            if acked and rng.random() < 0.3:
                flow = rng.choice(acked[-6:] if rng.random() < 0.5 else acked[-300:])
                flags = rng.choice([FLAG_ACK, FLAG_ACK | FLAG_PSH, FLAG_ACK | FLAG_FIN])
                builder.step(builder.ack(flow, ts, flags=flags))
            else:
                flow = rng.choice(eligible)
                unacked.remove(flow)
                acked.append(flow)
                builder.step(builder.ack(flow, ts))
        elif draw < 0.65:
            builder.step(bad_cookie_ack(builder, rng.choice(syn_flows[-500:] or [None]), ts, vips))
        else:
            builder.step(builder.other(ts, vips))

    builder.finish_segment()
    builder.read_status()
    return builder


def bad_cookie_ack(builder, flow, ts, vips):
    """A stateless ACK to a VIP whose cookie cannot validate."""
    rng = builder.rng
    kind = rng.randrange(4)
    if flow is None or flow.isn is None:
        kind = 3
    if kind == 0:
        return builder.ack(flow, ts, cookie=flow.isn ^ rng.randrange(1, 1 << 24))
    if kind == 1:
        return builder.ack(flow, ts, seq_offset=1 + 1448 * rng.randrange(1, 8))
    if kind == 2:
        stale_slot = (time_slot(ts) - rng.randrange(2, 31)) & 0x1F
        return builder.ack(flow, ts, cookie=(flow.isn & ~(0x1F << 27)) | (stale_slot << 27))
    vip = rng.choice(vips)
    cookie = rng.getrandbits(32) | (1 << 26)
    return builder.header(ts, vip, FLAG_ACK, rng.getrandbits(32), vip_address(vip),
                          rng.randrange(1024, 65536), vip_port(vip), rng.getrandbits(32), cookie + 1)


# ----------------------------------------------------------------------
# Case meter
# ----------------------------------------------------------------------

def case_meter(filter_entries):
    builder = CaseBuilder("meter", 2, filter_entries, [
        "SYNs to one VIP 1, 2, 3 and 4 cycles apart with a tight rate, interleaved with VIPs that",
        "share its meter address in the other macros; exact distances at the rule's boundaries;",
        "timestamps below and above 2^47, across the 2^48 wrap, and after more than 2^47 ns idle.",
    ])
    rng = builder.rng
    rates = {
        1:   rate_word(2, 3),
        2:   rate_word(2, 0),
        3:   rate_word(0, 0),
        4:   rate_word(3, 200),
        5:   rate_word(1, 2),
        6:   rate_word(2, 3),
        129: rate_word(3, 2),
        257: rate_word(1, 1),
        385: rate_word(4, 5),
    }
    configure(builder, related_keys(rng, rates), rates)
    flows = {vip: [builder.new_flow(vip) for _ in range(4)] for vip in rates}
    last_use = {}

    def syn(vip, ts):
        last_use[vip] = ts & MASK48
        return builder.step_syn(rng.choice(flows[vip]), ts)

    # Spacing on one VIP
    builder.comment("SYNs to VIP 1 spaced 1 to 4 cycles, timestamps below 2^47")
    ts = 0x0000_1234_5678_0000
    for spacing in (1, 2, 3, 4):
        for step_ns in (50, 97, 13, 190):
            for _ in range(12):
                syn(1, ts)
                for _ in range(spacing - 1):
                    choice = rng.randrange(5)
                    if choice == 0:
                        builder.step()
                    elif choice == 1:
                        builder.step(builder.other(ts, [1, 2]))
                    else:
                        syn(rng.choice([2, 129, 257, 385]), ts)
                ts += step_ns
            builder.idle(rng.randrange(0, 3))

    builder.comment("random interleaving of the VIPs at meter address 1 and VIP 2")
    for _ in range(600):
        ts += rng.randrange(0, 120)
        if rng.random() < 0.85:
            syn(rng.choice([1, 1, 2, 129, 257, 385]), ts)
        else:
            builder.step(builder.other(ts, [1]))

    # Exact boundaries of the rule
    builder.comment("distances tau, tau+1, tau+i, tau+i+1, 0 and tau-1 in consecutive cycles; VIP 3 has no limit")
    syn(3, ts)
    for _ in range(6):
        for vip in (1, 385):
            rate = rates[vip]
            interval, tolerance = 64 * (rate & 0xFFFF), 64 * (rate >> 16)
            for distance in (tolerance, tolerance + 1, tolerance + interval,
                             tolerance + interval + 1, 0, tolerance - 1):
                syn(vip, builder.model.meter[vip][1] - distance)
        for _ in range(4):
            syn(3, builder.model.meter[3][1] - rng.randrange(0, 3))
    builder.idle(8)

    # Around 2^47
    builder.comment("timestamps from below to above 2^47; VIPs 5 and 6 first seen above it")
    ts = (1 << 47) - 3000
    syn(6, 0x9000_0000_0000)
    for _ in range(400):
        ts += rng.randrange(0, 40)
        syn(rng.choice([1, 1, 129, 385, 4] if ts < (1 << 47) else [1, 5, 129, 385, 4]), ts)
    syn(6, 0x9000_0000_0000 + 100)

    # Across the wrap and after a long idle
    builder.comment("timestamps across the 2^48 wrap; VIPs 2, 3 and 257 idle for more than 2^47 ns")
    ts = (1 << 48) - 2500
    for vip in (257, 2, 3):
        assert (ts - last_use[vip]) & MASK48 > (1 << 47)
        syn(vip, ts)
    for _ in range(300):
        ts = (ts + rng.randrange(0, 40)) & MASK48
        syn(rng.choice([1, 1, 2, 257, 385]), ts)

    # Rate rewrites between segments
    builder.write(REG_RATE + 1, rate_word(1, 20))
    builder.write(REG_RATE + 2, rate_word(0, 0))
    builder.comment("VIPs 1 and 2 after rate writes")
    for _ in range(200):
        ts = (ts + rng.randrange(0, 30)) & MASK48
        syn(rng.choice([1, 2, 129]), ts)

    builder.finish_segment()
    builder.read_status()
    return builder


# ----------------------------------------------------------------------
# Case filter
# ----------------------------------------------------------------------

def case_filter(filter_entries):
    builder = CaseBuilder("filter", 3, filter_entries, [
        "Back-to-back duplicate ACKs; a freed entry's stale tuple (alone, and behind the ACK that",
        "reuses the entry); flows whose tuples differ in one bit; filling the filter and punting,",
        "with the alarm below and at the mark; stale, duplicated, unsent and out-of-range",
        "completion tags; the 40-cycle guard delay at its exact edge, with a completion at the",
        "shortest latency while later segments of the flow are in flight; ACKs whose seq is not ISN+1.",
    ])
    rng = builder.rng
    entries = filter_entries
    rates = {7: rate_word(0, 0), 300: rate_word(0, 0)}
    configure(builder, related_keys(rng, rates), rates)
    builder.flow_table_notes = [
        "Flow table: where a segment says so, every record is answered with status 0, 64 cycles",
        "after its transfer (at the latest install timing below); other completions are listed.",
    ]

    slot = 0x0777
    clock = [slot_time(slot, 1 << 30)]

    def now_ts():
        clock[0] += 1
        return clock[0]

    # Cookies
    builder.section("SYNs that give the cookies of every later ACK")
    flows = []
    for _ in range(220):
        flow = builder.new_flow(rng.choice(list(rates)))
        flows.append(flow)
        builder.step_syn(flow, now_ts())
    base = builder.new_flow(7)
    builder.step_syn(base, now_ts())
    twins = [base]
    for bit_field in ("src0", "src31", "sport15", "dport0", "dst0"):
        twin = builder.new_flow(base.vip)
        twin.src, twin.sport, twin.dport, twin.dst = base.src, base.sport, base.dport, base.dst
        if bit_field == "src0":
            twin.src ^= 1
        elif bit_field == "src31":
            twin.src ^= 1 << 31
        elif bit_field == "sport15":
            twin.sport ^= 1 << 15
        elif bit_field == "dport0":
            twin.dport ^= 1
        else:
            twin.dst ^= 1
        twin.seq = base.seq
        twins.append(twin)
        builder.step_syn(twin, now_ts())
    assert all(flow.isn is not None for flow in flows + twins)
    spare = list(flows)

    def take():
        return spare.pop(0)

    def ack(flow, inst_ready=1, **options):
        builder.step(builder.ack(flow, now_ts(), **options), inst_ready)
        return builder.model.headers - 1

    def expect(flows_and_verdicts):
        for index, verdict, tag in flows_and_verdicts:
            builder.expect(index, verdict, tag)

    # Back-to-back duplicates
    builder.flow_table_latency = 64
    builder.read(REG_FILTER_STATUS)
    builder.section("back-to-back duplicates, A A A B B A B, C D C D, and one-bit tuple twins")
    a, b, c, d = take(), take(), take(), take()
    order = [(a, ACK_INSTALLED, 0), (a, ACK_DUPLICATE, 0), (a, ACK_DUPLICATE, 0),
             (b, ACK_INSTALLED, 1), (b, ACK_DUPLICATE, 1), (a, ACK_DUPLICATE, 0),
             (b, ACK_DUPLICATE, 1), (c, ACK_INSTALLED, 2), (d, ACK_INSTALLED, 3),
             (c, ACK_DUPLICATE, 2), (d, ACK_DUPLICATE, 3)]
    expect((ack(flow), verdict, tag) for flow, verdict, tag in order)
    builder.idle(3)
    expect((ack(flow), ACK_INSTALLED, 4 + number) for number, flow in enumerate(twins))
    expect((ack(flow), ACK_DUPLICATE, 9 - number) for number, flow in enumerate(twins[::-1]))
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)

    # Stale tuple of a freed entry
    builder.section("X frees entry 0, then X alone, then Y and X in consecutive cycles")
    x, y = take(), take()
    builder.expect(ack(x), ACK_INSTALLED, 0)
    builder.idle(200)
    builder.expect(ack(x), ACK_INSTALLED, 0)
    builder.idle(200)
    order = [(y, ACK_INSTALLED, 0), (x, ACK_INSTALLED, 1), (y, ACK_DUPLICATE, 0), (x, ACK_DUPLICATE, 1)]
    expect((ack(flow), verdict, tag) for flow, verdict, tag in order)
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)

    # Fill, punt and alarm
    builder.flow_table_latency = None
    builder.section(f"{entries} new flows fill the filter, then punts and a duplicate")
    filled = [take() for _ in range(entries)]
    expect((ack(flow), ACK_INSTALLED, tag) for tag, flow in enumerate(filled))
    punted = [take(), take()]
    expect((ack(flow), ACK_PUNTED, 0) for flow in punted)
    builder.expect(ack(filled[17]), ACK_DUPLICATE, 17)
    builder.expect(ack(punted[0]), ACK_PUNTED, 0)
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)
    builder.write(REG_HIGH_WATER, 0x7F)
    builder.read(REG_FILTER_STATUS)
    builder.read(REG_HIGH_WATER)

    # Completion tags
    builder.section("completions for every entry with statuses 0 to 3, out-of-range tags,")
    builder.comment("duplicates inside and after the guard delay, then new flows into the freed entries")
    plan = {10: 5}
    for offset in (11, 29, 49, 50, 51, 70):
        plan[offset] = (3 << 6) | 5
    if entries < 64:
        for offset in (3, 7, 15, 23, 61, 72):
            plan[offset] = (rng.randrange(4) << 6) | rng.randrange(entries, 64)
        plan[73] = 63
    offset = 0
    for tag in range(entries):
        if tag == 5:
            continue
        while offset in plan:
            offset += 1
        plan[offset] = ((tag % 4) << 6) | tag
    for offset in range(max(plan) + 1):
        builder.step(None, 1, plan.get(offset))
    builder.idle(10)
    builder.flow_table_latency = 64
    expect((ack(take()), ACK_INSTALLED, tag) for tag in range(6))
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)

    # High-water alarm does not stop admission in A0
    builder.write(REG_HIGH_WATER, 8)
    builder.flow_table_latency = None
    builder.section("ten new flows with the mark at 8")
    ten = [ack(take()) for _ in range(10)]
    expect((index, ACK_INSTALLED, tag) for tag, index in enumerate(ten))
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)
    builder.write(REG_HIGH_WATER, entries)
    builder.section("completions for the ten flows")
    for index in ten:
        builder.step(None, 1, builder.tags[index])
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)

    # Completion before the transfer
    builder.section("inst_ready low; a completion for the unsent entry and for a free entry")
    builder.flow_table_latency = None
    builder.expect(ack(take(), inst_ready=0), ACK_INSTALLED, 0)
    for cycle in range(60):
        completion = None
        if cycle == 40:
            completion = builder.tags[builder.model.headers - 1]
        elif cycle == 45:
            completion = entries - 1
        builder.step(None, 0, completion)
    index = builder.model.headers - 1
    builder.plans[index] = (30, 1)
    builder.idle(10)
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)

    # Guard delay edge
    builder.section("completion at the shortest latency while copies of the flow arrive every")
    builder.comment("cycle; the copy 24 cycles after the completion is a duplicate, the one 25 after reinstalls")
    flow = take()
    builder.flow_table_latency = None
    index = ack(flow)
    builder.plans[index] = (8, 0)
    while index not in builder.completion_cycle:
        ack(flow)
    completion = builder.completion_cycle[index]
    builder.flow_table_latency = 64
    while builder.model.cycle <= completion + 30:
        sampled = builder.model.cycle
        copy = ack(flow)
        if sampled == completion + 24:
            builder.expect(copy, ACK_DUPLICATE, 0)
        elif sampled == completion + 25:
            builder.expect(copy, ACK_INSTALLED, 0)
    builder.section("the same edge with the copies at sample + 24 and sample + 25 only")
    builder.flow_table_latency = None
    flow = take()
    index = ack(flow)
    builder.expect(index, ACK_INSTALLED, 0)
    builder.plans[index] = (8, 2)
    while index not in builder.completion_cycle:
        builder.step()
    completion = builder.completion_cycle[index]
    while builder.model.cycle < completion + 24:
        builder.step()
    builder.expect(ack(flow), ACK_DUPLICATE, 0)
    index = ack(flow)
    builder.expect(index, ACK_INSTALLED, 0)
    builder.plans[index] = (64, 0)
    builder.idle(10)
    builder.finish_segment()
    builder.read(REG_FILTER_STATUS)

    # Sequence not ISN+1
    builder.flow_table_latency = 64
    builder.section("ACKs whose seq is ISN+2, ISN and ISN+1449 fail; ISN+1-2^24 passes the 24-bit compare")
    flow = take()
    order = [(2, ACK_NOT_COOKIE), (0, ACK_NOT_COOKIE), (1449, ACK_NOT_COOKIE),
             (1 - (1 << 24), ACK_INSTALLED), (1, ACK_DUPLICATE)]
    expect((ack(flow, seq_offset=offset), verdict, 0) for offset, verdict in order)
    builder.section("a stateless FIN-ACK is in the ACK class; an RST-ACK passes")
    flow = take()
    builder.expect(ack(flow, flags=FLAG_ACK | FLAG_FIN), ACK_INSTALLED, 0)
    builder.expect(ack(flow, flags=FLAG_ACK | FLAG_RST), PASS, 0)
    builder.finish_segment()

    builder.read_status()
    return builder


# ----------------------------------------------------------------------
# Case epoch
# ----------------------------------------------------------------------

def case_epoch(filter_entries):
    builder = CaseBuilder("epoch", 4, filter_entries, [
        "SYNs and ACKs around epoch switches: cookies of the old epoch returning in the next slot,",
        "slot ages 0, 1 and 2, a cookie 32 slots old, the 5-bit slot wrap, key writes into the idle",
        "epoch after two slot boundaries, and headers while the block is disabled.",
    ])
    rng = builder.rng
    vips = [20, 400]
    rates = {vip: rate_word(1, 500) for vip in vips}
    keys_one = related_keys(rng, vips)
    configure(builder, keys_one, rates, control=None)
    builder.flow_table_latency = 64
    builder.flow_table_notes = [
        "Flow table: every record is answered with status 0, 64 cycles after its transfer",
        "(at the latest install timing below).",
    ]
    slot = 0x013E

    def flows_of(count):
        return [builder.new_flow(rng.choice(vips)) for _ in range(count)]

    def syns(flows, at_slot):
        for number, flow in enumerate(flows):
            builder.step_syn(flow, slot_time(at_slot, 5000 + number))
        assert all(flow.isn is not None for flow in flows)

    def acks(flows, at_slot, expect_valid):
        for number, flow in enumerate(flows):
            outcome = builder.step(builder.ack(flow, slot_time(at_slot, 1 << 33 | number)))
            assert outcome["header"]["valid"] == expect_valid, (at_slot, expect_valid)

    builder.section("block disabled, slot 0x13e; every header passes")
    early = flows_of(8)
    for flow in early:
        builder.step(builder.syn(flow, slot_time(slot, 100)))
        builder.step(builder.ack(flow, slot_time(slot, 200), cookie=rng.getrandbits(32)))
    builder.write(REG_CONTROL, 0x3)
    builder.read(REG_CONTROL)

    set_a, set_b, set_c, set_d = flows_of(40), flows_of(30), flows_of(30), flows_of(30)
    builder.section("epoch 1, slot 0x13e: SYNs of set A and ACKs at age 0")
    syns(set_a, slot)
    acks(set_a[:10], slot, True)
    builder.section("slot 0x13f: ACKs of set A at age 1, SYNs of set B")
    builder.read(REG_CONTROL)
    acks(set_a[10:20], slot + 1, True)
    syns(set_b, slot + 1)
    builder.section("slot 0x140 (5-bit wrap): set A at age 2, set B at age 1, SYNs of set C")
    builder.read(REG_CONTROL)
    acks(set_a[20:30], slot + 2, False)
    acks(set_b[:10], slot + 2, True)
    syns(set_c, slot + 2)

    keys_zero = related_keys(rng, vips)
    for vip in vips:
        builder.write_key(vip, keys_zero[vip])
    builder.write(REG_CONTROL, 0x1)
    builder.read(REG_CONTROL)
    builder.section("epoch 0 from slot 0x140: SYNs of set D, ACKs of sets B and C (epoch 1) and D")
    syns(set_d, slot + 2)
    acks(set_b[10:20], slot + 2, True)
    acks(set_c[:10], slot + 2, True)
    acks(set_d[:10], slot + 2, True)
    builder.section("slot 0x141: old-epoch set C at age 1, set D at age 1, set B at age 2")
    builder.read(REG_CONTROL)
    acks(set_c[10:20], slot + 3, True)
    acks(set_d[10:20], slot + 3, True)
    acks(set_b[20:30], slot + 3, False)
    builder.section("slot 0x160 and 0x161: set D 32 and 33 slots old")
    builder.read(REG_CONTROL)
    acks(set_d[20:25], slot + 34, False)
    acks(set_d[25:30], slot + 35, False)
    acks(set_c[20:30], slot + 34, False)

    keys_new = related_keys(rng, vips)
    builder.write_key(20, keys_new[20])
    builder.write(REG_CONTROL, 0x3)
    builder.section("epoch 1 with a new key for VIP 20, slot 0x161")
    set_f = flows_of(30)
    syns(set_f, slot + 35)
    acks(set_f, slot + 35, True)
    builder.write(REG_CONTROL, 0x2)
    builder.read(REG_CONTROL)
    builder.section("block disabled again; SYNs and valid-looking ACKs pass")
    set_g = flows_of(10)
    for flow in set_g:
        flow.isn = rng.getrandbits(32)
        builder.step(builder.syn(flow, slot_time(slot + 35, 7000)))
        builder.step(builder.ack(flow, slot_time(slot + 35, 8000)))
    builder.finish_segment()
    builder.read_status()
    return builder


# ----------------------------------------------------------------------
# Case backpressure
# ----------------------------------------------------------------------

def case_backpressure(filter_entries):
    builder = CaseBuilder("backpressure", 5, filter_entries, [
        "A mix of SYNs, new-flow and duplicate ACKs while inst_ready is low for stretches of up to",
        "1500 cycles, toggles every cycle or every two cycles, and is high a quarter of the time.",
    ])
    rng = builder.rng
    vips = [9, 77, 140, 265, 333, 510]
    rates = {vip: rate_word(1, 1000) for vip in vips}
    configure(builder, related_keys(rng, vips), rates)
    latency = 64
    builder.flow_table_latency = latency
    builder.flow_table_notes = [
        f"Flow table: every record is answered with status 0, {latency} cycles after its transfer",
        "(at the latest install timing below).",
    ]

    def ready_at(cycle):
        if cycle < 300 or 1300 <= cycle < 1600 or 4000 <= cycle < 4500:
            return 1
        if 1600 <= cycle < 2000:
            return cycle & 1
        if 3000 <= cycle < 3200:
            return (cycle >> 1) & 1
        if 3200 <= cycle < 4000:
            return int(rng.random() < 0.25)
        if cycle >= 6000:
            return 1
        return 0

    slot = 0x1F00
    base = slot_time(slot, 1 << 20)
    unacked, acked = [], []
    builder.comment("inst_ready low in stream cycles 300-1299, 2000-2999 and 4500-5999")
    for cycle in range(6200):
        ts = base + cycle * 5 // 6
        ready = ready_at(cycle)
        draw = rng.random()
        eligible = [flow for flow in unacked[:200] if flow.syn_cycle + 40 <= builder.model.cycle]
        if draw < 0.3 or (draw < 0.55 and not eligible):
            flow = builder.new_flow(rng.choice(vips))
            outcome = builder.step(builder.syn(flow, ts), ready)
            if outcome["header"]["conform"]:
                flow.isn = outcome["header"]["isn"]
                flow.syn_cycle = builder.model.cycle
                unacked.append(flow)
        elif draw < 0.55:
            flow = rng.choice(eligible)
            unacked.remove(flow)
            acked.append(flow)
            builder.step(builder.ack(flow, ts), ready)
        elif draw < 0.62 and acked:
            builder.step(builder.ack(rng.choice(acked[-60:]), ts), ready)
        else:
            builder.step(builder.other(ts, vips), ready)
    builder.finish_segment()
    builder.read_status()
    return builder


CASES = {
    "workload":     case_workload,
    "meter":        case_meter,
    "filter":       case_filter,
    "epoch":        case_epoch,
    "backpressure": case_backpressure,
}


# ----------------------------------------------------------------------
# Build, prove and write
# ----------------------------------------------------------------------

def build(name, filter_entries, command):
    builder = CASES[name](filter_entries)
    builder.finish_segment()
    builder.model.drain()
    builder.check_expectations()
    stim = builder.banner(command) + builder.stream_lines()
    body = [line for line in stim if not line.startswith("#")]

    nominal = expected_lines(builder.model)
    replayed = replay(body, ScrModel(filter_entries))
    if replayed != nominal:
        raise ModelError(f"{name}: replay of the written stimulus differs from the generator's run")
    for offset, gap in INSTALL_TIMINGS:
        if (offset, gap) == (NOMINAL_INSTALL_OFFSET, NOMINAL_INSTALL_GAP):
            continue
        variant = replay(body, ScrModel(filter_entries, offset, gap))
        if variant != nominal:
            first = next(number for number, pair in enumerate(zip(variant, nominal)) if pair[0] != pair[1])
            raise ModelError(f"{name}: install timing ({offset}, {gap}) changes expected line {first}")

    exp = builder.banner(command) + nominal
    return builder, stim, exp


def summary(name, builder, stim_text, exp_text):
    verdicts = Counter(unpack(RESULT_FIELDS, result)["verdict"] for result in builder.model.results)
    counters = dict(zip(COUNTER_NAMES, builder.model.counters))
    cycles = sum(1 for line in builder.lines if isinstance(line, tuple))
    mix = ", ".join(f"{VERDICT_NAMES[code]} {verdicts[code]}" for code in sorted(verdicts))
    return (f"{name:13s} cycles {cycles:6d}  headers {len(builder.model.results):6d}  "
            f"installs {len(builder.model.records):5d}  accepted {counters['CMPL_ACCEPTED']:5d}  "
            f"ignored {counters['CMPL_IGNORED']:3d}  stim {len(stim_text) / 1e6:.2f} MB  "
            f"exp {len(exp_text) / 1e6:.2f} MB\n{'':13s} {mix}")


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files")
    parser.add_argument("--filter-entries", type=int, default=48)
    parser.add_argument("--out", default=CASE_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    command = "python3 model/gen_cases.py"
    if args.filter_entries != 48:
        command += f" --filter-entries {args.filter_entries}"

    failed = False
    for name in args.cases:
        builder, stim, exp = build(name, args.filter_entries, command)
        stim_text = "\n".join(stim) + "\n"
        exp_text = "\n".join(exp) + "\n"
        for text, suffix in ((stim_text, "stim"), (exp_text, "exp")):
            if len(text) > SIZE_LIMIT:
                raise ModelError(f"{name}.{suffix} is {len(text)} bytes, over the limit")
            path = os.path.join(args.out, f"{name}.{suffix}")
            if args.check:
                current = open(path).read() if os.path.exists(path) else None
                if current != text:
                    print(f"{path}: differs from the generator")
                    failed = True
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        print(summary(name, builder, stim_text, exp_text))
    if args.check:
        print("case files", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
