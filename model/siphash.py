# ----------------------------------------------------------------------
# siphash.py
# SipHash with configurable round counts
# ----------------------------------------------------------------------

import sys
from functools import lru_cache

MASK64 = (1 << 64) - 1

# ----------------------------------------------------------------------
# Published SipHash-2-4 values
# ----------------------------------------------------------------------

# "SipHash: a fast short-input PRF", J.-P. Aumasson and D. J. Bernstein,
# Appendix A (test values): key 00 01 .. 0f, message 00 01 02 .. of the
# given length, 64-bit output read as a little-endian number.
REFERENCE_KEY = bytes(range(16))
REFERENCE_VECTORS = {
    0:  0x726FDB47DD0E0E31,
    1:  0x74F839C593DC67FD,
    7:  0xAB0200F58B01D137,
    8:  0x93F5F5799A932462,
    15: 0xA129CA6149BE45E5,
    63: 0x958A324CEB064572,
}


# ----------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------

def rotate_left(value, bits):
    return ((value << bits) | (value >> (64 - bits))) & MASK64


def sip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = rotate_left(v1, 13) ^ v0
    v0 = rotate_left(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = rotate_left(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK64
    v3 = rotate_left(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK64
    v1 = rotate_left(v1, 17) ^ v2
    v2 = rotate_left(v2, 32)
    return v0, v1, v2, v3


@lru_cache(maxsize=1 << 16)
def siphash_words(k0, k1, words, compression_rounds, finalization_rounds):
    """Hash message words that already carry SipHash's length padding."""
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573

    for word in words:
        v3 ^= word
        for _ in range(compression_rounds):
            v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
        v0 ^= word

    v2 ^= 0xFF
    for _ in range(finalization_rounds):
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def message_words(message):
    words = []
    full = len(message) // 8 * 8
    for offset in range(0, full, 8):
        words.append(int.from_bytes(message[offset:offset + 8], "little"))
    tail = int.from_bytes(message[full:], "little")
    words.append(((len(message) & 0xFF) << 56) | tail)
    return tuple(words)


def siphash(key, message, compression_rounds=2, finalization_rounds=4):
    k0 = int.from_bytes(key[0:8], "little")
    k1 = int.from_bytes(key[8:16], "little")
    return siphash_words(k0, k1, message_words(message),
                         compression_rounds, finalization_rounds)


# ----------------------------------------------------------------------
# Reference check
# ----------------------------------------------------------------------

def vector_mismatches(vectors=REFERENCE_VECTORS):
    mismatches = []
    for length, expected in sorted(vectors.items()):
        actual = siphash(REFERENCE_KEY, bytes(range(length)))
        if actual != expected:
            mismatches.append((length, expected, actual))
    return mismatches


def main():
    mismatches = vector_mismatches()
    for length, expected, actual in mismatches:
        print(f"SipHash-2-4 length {length}: expected {expected:016x}, got {actual:016x}")
    print("SipHash-2-4 vectors", "FAIL" if mismatches else "PASS")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
