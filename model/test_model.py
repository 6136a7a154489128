# ----------------------------------------------------------------------
# test_model.py
# Tests of the reference model
# ----------------------------------------------------------------------

import os
import random
import subprocess
import sys

import pytest

import gen_cases
import scr_model
from scr_model import (ACK_DUPLICATE, ACK_INSTALLED, ACK_NOT_COOKIE, ACK_PUNTED, FLAG_ACK,
                       FLAG_SYN, HEADER_FIELDS, MASK16, RECORD_FIELDS, RESULT_FIELDS, SYN_COOKIE,
                       ModelError, ScrModel, checksum_delta, meter_decision, mss_class, pack,
                       unpack)
from siphash import REFERENCE_VECTORS, message_words, siphash, siphash_words, vector_mismatches

MODEL = os.path.dirname(os.path.abspath(__file__))


# ----------------------------------------------------------------------
# SipHash
# ----------------------------------------------------------------------

def test_siphash_reference_vectors():
    assert vector_mismatches() == []


def test_wrong_vector_is_caught():
    wrong = dict(REFERENCE_VECTORS)
    wrong[8] ^= 1 << 40
    assert [length for length, _, _ in vector_mismatches(wrong)] == [8]


def test_block_message_is_the_padded_14_byte_message():
    rng = random.Random(7)
    for _ in range(20):
        key = rng.getrandbits(128)
        message = bytes(rng.getrandbits(8) for _ in range(14))
        words = message_words(message)
        assert words[1] >> 48 == 0x0E00
        k0, k1 = key & ((1 << 64) - 1), key >> 64
        assert siphash_words(k0, k1, words, 1, 3) == siphash(key.to_bytes(16, "little"), message, 1, 3)


# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

@pytest.mark.parametrize("layout, bits", [(HEADER_FIELDS, 448), (RESULT_FIELDS, 128),
                                          (RECORD_FIELDS, 191)])
def test_layouts_are_contiguous(layout, bits):
    position = 0
    for lsb, width in sorted(layout.values()):
        assert lsb == position
        position += width
    assert position == bits


def test_pack_rejects_overflow():
    with pytest.raises(ValueError):
        pack(RESULT_FIELDS, {"verdict": 8})


# ----------------------------------------------------------------------
# Checksum delta
# ----------------------------------------------------------------------

def test_checksum_delta_hand_worked():
    # ~0 * 4 + ~2 + (0, 0, 0, 1, 0x12) = 0x5000C, folded 0x0011
    assert checksum_delta(0x00000000, 0x00000000, 0x02, 0x00000000) == 0x0011
    # edcb + a987 + ffff + ffff + fffd + 9abc + def0 + 1234 + 5679 + 0012 = 0x679B8, folded 0x79BE
    assert checksum_delta(0x12345678, 0x00000000, 0x02, 0x9ABCDEF0) == 0x79BE
    # Unchanged words sum to 0xFFFF, which is returned as zero
    assert checksum_delta(0x00000005, 0x00000006, 0x12, 0x00000005) == 0x0000


def ones_sum(words):
    return scr_model.ones_fold(sum(words))


def test_checksum_delta_updates_a_real_checksum():
    rng = random.Random(11)
    for _ in range(500):
        seq, ack, isn = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        flags = rng.choice([0x02, 0x42, 0xC2, 0x82])
        rest = [rng.getrandbits(16) for _ in range(12)]
        old = rest + [seq >> 16, seq & MASK16, ack >> 16, ack & MASK16, flags]
        new_ack = (seq + 1) & 0xFFFFFFFF
        new = rest + [isn >> 16, isn & MASK16, new_ack >> 16, new_ack & MASK16, 0x12]
        old_checksum = ~ones_sum(old) & MASK16
        delta = checksum_delta(seq, ack, flags, isn)
        updated = ~ones_sum([~old_checksum & MASK16, delta]) & MASK16
        assert updated % MASK16 == (~ones_sum(new) & MASK16) % MASK16


# ----------------------------------------------------------------------
# Meter rule
# ----------------------------------------------------------------------

TIGHT = (3 << 16) | 2  # i = 128 ns, tau = 192 ns


def test_meter_hand_worked_sequence():
    steps = [(1000, True, 1128, 0), (1001, True, 1256, 0), (1002, False, 1256, 1),
             (1100, True, 1384, 1), (1064, False, 1384, 2), (1063, True, 1191, 2),
             (1191, True, 1319, 2)]
    state = (False, 0, 0)
    for ts, conform, tat, refusals in steps:
        decided, state = meter_decision(state, TIGHT, ts)
        assert (decided, state) == (conform, (True, tat, refusals)), ts


def test_meter_wrap_idle_saturation_and_zero_rate():
    near_wrap = (1 << 48) - 50
    assert meter_decision((True, 50, 0), TIGHT, near_wrap) == (True, (True, 178, 0))
    idle = 1128 + (1 << 47) + 1
    assert meter_decision((True, 1128, 5), TIGHT, idle) == (True, (True, idle + 128, 5))
    assert meter_decision((True, 1000, 16383), TIGHT, 807) == (False, (True, 1000, 16383))
    assert meter_decision((True, 500, 0), 0, 499) == (True, (True, 499, 0))
    assert meter_decision((True, 499, 0), 0, 499) == (True, (True, 499, 0))


@pytest.mark.parametrize("present, value, expected", [
    (0, 1460, 0), (1, 0, 0), (1, 535, 0), (1, 536, 0), (1, 1299, 0), (1, 1300, 1),
    (1, 1439, 1), (1, 1440, 2), (1, 1459, 2), (1, 1460, 3), (1, 9000, 3)])
def test_mss_class(present, value, expected):
    assert mss_class(present, value) == expected


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------

KEY = 0x0F0E0D0C0B0A09080706050403020100
VIP = 37


def enabled_model(**options):
    model = ScrModel(**options)
    for word in range(4):
        model.write(scr_model.REG_KEY_STAGE + word, (KEY >> (32 * word)) & 0xFFFFFFFF)
    model.write(scr_model.REG_KEY_COMMIT + VIP, 0)
    model.write(scr_model.REG_RATE + VIP, 0)
    model.write(scr_model.REG_ADMIT_GUARD, 0)
    model.write(scr_model.REG_CONTROL, 3)
    return model


def header(flags, seq, ack, src=0x0A000001, sport=40000, ts=5 << 34):
    return pack(HEADER_FIELDS, {"ts_ns": ts, "vip_hit": 1, "vip_index": VIP, "flow_miss": 1,
                                "ipv4_tcp": 1, "ip_src": src, "ip_dst": 0xC6330025,
                                "tcp_sport": sport, "tcp_dport": 443, "tcp_seq": seq,
                                "tcp_ack": ack, "tcp_flags": flags, "mss_present": 1,
                                "mss_value": 1460})


def verdicts(model):
    return [unpack(RESULT_FIELDS, result)["verdict"] for result in model.results]


def syn_cookie(model, seq, **fields):
    info = model.step(1, header(FLAG_SYN, seq, 0, **fields), 1, 0, 0)["header"]
    assert info["conform"]
    return info["isn"]


def test_cookie_round_trip_and_seq_check():
    model = enabled_model()
    isn = syn_cookie(model, 1000)
    for seq in (1002, 1001, 1001):
        model.step(1, header(FLAG_ACK, seq, isn + 1), 1, 0, 0)
    model.drain()
    assert verdicts(model) == [SYN_COOKIE, ACK_NOT_COOKIE, ACK_INSTALLED, ACK_DUPLICATE]
    result = unpack(RESULT_FIELDS, model.results[2])
    assert (result["isn"], result["ack"], result["mss"], result["tag"]) == (isn, 1000, 1460, 0)
    record = unpack(RECORD_FIELDS, model.records[0])
    assert (record["server_isn"], record["client_isn"], record["vip"]) == (isn, 1000, VIP)


@pytest.mark.parametrize("after, verdict", [(24, ACK_DUPLICATE), (25, ACK_INSTALLED)])
def test_guard_delay_edge(after, verdict):
    model = enabled_model()
    isn = syn_cookie(model, 77)
    ack = header(FLAG_ACK, 78, isn + 1)
    model.step(1, ack, 1, 0, 0)
    for _ in range(40):
        model.step(0, 0, 1, 0, 0)
    assert model.entries[0].sent
    completion = model.cycle
    model.step(0, 0, 1, 1, 0x00)
    while model.cycle < completion + after:
        model.step(0, 0, 1, 0, 0)
    model.step(1, ack, 1, 0, 0)
    model.drain()
    assert verdicts(model)[-1] == verdict


def test_completion_needs_a_sent_entry():
    model = enabled_model()
    isn = syn_cookie(model, 5)
    model.step(1, header(FLAG_ACK, 6, isn + 1), 0, 0, 0)
    for cycle in range(40):
        model.step(0, 0, 0, int(cycle == 30), 0x00)
    model.drain()
    assert model.counters[scr_model.COUNTER_NAMES.index("CMPL_IGNORED")] == 1
    assert model.occupancy == 1


def test_full_filter_punts():
    model = enabled_model(filter_entries=32)
    cookies = [(sport, syn_cookie(model, sport, sport=sport)) for sport in range(1, 35)]
    for sport, isn in cookies:
        model.step(1, header(FLAG_ACK, sport + 1, isn + 1, sport=sport), 1, 0, 0)
    model.drain()
    assert verdicts(model)[-3:] == [ACK_INSTALLED, ACK_PUNTED, ACK_PUNTED]
    assert model.read(scr_model.REG_FILTER_STATUS) == 0x100 | 32


def test_b0_punts_at_the_mark():
    model = enabled_model(stepping="b0")
    model.write(scr_model.REG_HIGH_WATER, 2)
    cookies = [(sport, syn_cookie(model, sport, sport=sport)) for sport in range(1, 4)]
    for sport, isn in cookies:
        model.step(1, header(FLAG_ACK, sport + 1, isn + 1, sport=sport), 1, 0, 0)
    model.drain()
    assert verdicts(model)[-3:] == [ACK_INSTALLED, ACK_INSTALLED, ACK_PUNTED]
    assert model.read(scr_model.REG_FILTER_STATUS) == 0x300 | 2
    model.write(scr_model.REG_FILTER_STATUS, 1 << 9)
    assert model.read(scr_model.REG_FILTER_STATUS) == 0x100 | 2
    assert model.read(scr_model.REG_ID) == 0x5C2A00B0


def test_epoch_window_holds_key_commits():
    model = enabled_model()
    model.step(1, header(FLAG_SYN, 1, 0, ts=9 << 34), 1, 0, 0)
    model.drain()
    model.write(scr_model.REG_CONTROL, 1)
    model.write(scr_model.REG_KEY_STAGE, 0x1234)
    with pytest.raises(ModelError):
        model.write(scr_model.REG_KEY_COMMIT + VIP, 0)
    for slot in (10, 11):
        model.step(1, header(scr_model.FLAG_RST, 1, 0, ts=slot << 34), 1, 0, 0)
        model.drain()
    model.write(scr_model.REG_KEY_COMMIT + VIP, 0)
    assert model.keys[(1, VIP)] == (KEY & ~0xFFFFFFFF) | 0x1234


def test_unwritten_key_is_refused():
    model = ScrModel()
    model.write(scr_model.REG_CONTROL, 1)
    with pytest.raises(ModelError):
        model.step(1, header(FLAG_SYN, 1, 0), 1, 0, 0)


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def test_replay_rejects_a_wrong_read():
    lines = ["G 0000", "R 0000 5c2a0001"]
    with pytest.raises(ModelError):
        scr_model.replay(lines, ScrModel())


def test_check_rejects_an_edited_case(tmp_path):
    script = os.path.join(MODEL, "gen_cases.py")
    subprocess.run([sys.executable, script, "--out", str(tmp_path), "epoch"], check=True,
                   capture_output=True)
    passed = subprocess.run([sys.executable, script, "--out", str(tmp_path), "--check", "epoch"],
                            capture_output=True, text=True)
    assert passed.returncode == 0

    expected = tmp_path / "epoch.exp"
    lines = expected.read_text().splitlines()
    number = next(index for index, line in enumerate(lines) if line.startswith("E "))
    lines[number] = lines[number][:-1] + ("0" if lines[number][-1] != "0" else "1")
    expected.write_text("\n".join(lines) + "\n")
    failed = subprocess.run([sys.executable, script, "--out", str(tmp_path), "--check", "epoch"],
                            capture_output=True, text=True)
    assert failed.returncode == 1
    assert "differs" in failed.stdout


def test_committed_cases_are_current():
    directory = gen_cases.CASE_DIRECTORY
    if not os.listdir(directory):
        pytest.fail("tests/cases holds no case files")
    checked = subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--check"],
                             capture_output=True, text=True)
    assert checked.returncode == 0, checked.stdout
