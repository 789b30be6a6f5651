#!/usr/bin/env python3
"""Write ghash_cases.hex, the windows that the GHASH core testbench hashes.

One-TLP windows are checked against AES-256-GCM from the cryptography
package. In windows of several TLPs each A and C segment is padded to 16
bytes on its own, and the MAC comes from the plain GHASH below, which is
checked against the packing of the reference model.

A speculative TLP is sent to the core with M and P clear in its prefix. The
MAC is always that of the true prefix, so the core must apply the correction
for a TLP that closes its window.
"""

import random
import sys
import zlib
from pathlib import Path

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ghash as model_ghash  # noqa: E402
from ide_tx import pcrc_word, prefix_word  # noqa: E402

R = 0xE1 << 120

SPECULATIVE = 1
CLOSES = 2

# prefix bits M (23) and P (20) of block DW 0, GCM coefficients x^8 and x^11
PREFIX_FLIP = (1 << 119) | (1 << 116)


def gf_mul(x, y):
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ R if v & 1 else v >> 1
    return z


def gf_power(h, n):
    result = 1 << 127
    for _ in range(n):
        result = gf_mul(result, h)
    return result


def blocks(dws):
    padded = dws + [0] * (-len(dws) % 4)
    for i in range(0, len(padded), 4):
        yield int.from_bytes(b"".join(d.to_bytes(4, "big") for d in padded[i:i + 4]), "big")


def window_ghash(h, tlps):
    y = 0
    a_bits = 0
    c_bits = 0
    for a_dws, c_dws in tlps:
        for block in list(blocks(a_dws)) + list(blocks(c_dws)):
            y = gf_mul(y ^ block, h)
        a_bits += 32 * len(a_dws)
        c_bits += 32 * len(c_dws)
    return gf_mul(y ^ (a_bits << 64 | c_bits), h)


def model_window_ghash(h, tlps):
    packed = []
    a_bits = 0
    c_bits = 0
    for a_dws, c_dws in tlps:
        packed += model_ghash.blocks_of(a_dws) + model_ghash.blocks_of(c_dws)
        a_bits += 32 * len(a_dws)
        c_bits += 32 * len(c_dws)
    return model_ghash.ghash(h, packed + [(a_bits << 64) | c_bits])


def digit_steps(tlps):
    """Digit steps that the core takes for one window."""
    segments = []
    for a_dws, c_dws in tlps:
        segments += [len(a_dws), len(c_dws)]
    segments = [n for n in segments if n]
    steps = sum(2 * ((n + 3) // 4) for n in segments)
    first = segments[0]
    second_block_is_last = len(segments) == 1 and (first + 3) // 4 == 2
    if first > 4 and first - 4 <= 2 and not second_block_is_last:
        steps -= 1
    return steps


def dws_of(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def dw_bytes(dws):
    return b"".join(d.to_bytes(4, "big") for d in dws)


def aes(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return int.from_bytes(encryptor.update(block) + encryptor.finalize(), "big")


def make_window(rng, shape, check_gcm):
    key = rng.randbytes(32)
    iv = rng.randbytes(12)
    h = aes(key, bytes(16))
    ekj0 = aes(key, iv + (1).to_bytes(4, "big"))
    tlps = []
    for a_count, p_count in shape:
        tlps.append((dws_of(rng.randbytes(4 * a_count)), dws_of(rng.randbytes(4 * p_count))))
    if check_gcm:
        a_dws, p_dws = tlps[0]
        aad = b"".join(d.to_bytes(4, "big") for d in a_dws)
        plain = b"".join(d.to_bytes(4, "big") for d in p_dws)
        sealed = AESGCM(key).encrypt(iv, plain, aad)
        tlps = [(a_dws, dws_of(sealed[:-16]))]
        tag = int.from_bytes(sealed[-16:], "big")
        assert tag == window_ghash(h, tlps) ^ ekj0
    else:
        tag = window_ghash(h, tlps) ^ ekj0
    return h, ekj0, tag >> 32, [(a, c, 0) for a, c in tlps]


def check_correction(h, sent, true, prefix_block):
    """The difference of the two GHASH values is D times a power of H."""
    sent_blocks = [b for a, c in sent for b in list(blocks(a)) + list(blocks(c))]
    true_blocks = [b for a, c in true for b in list(blocks(a)) + list(blocks(c))]
    flips = [s ^ t for s, t in zip(sent_blocks, true_blocks) if s != t]
    assert flips == [PREFIX_FLIP]
    power = len(sent_blocks) - prefix_block + 1
    difference = window_ghash(h, sent) ^ window_ghash(h, true)
    assert difference == gf_mul(PREFIX_FLIP, gf_power(h, power))


def make_speculative_window(rng, shape, check_gcm):
    """shape: (header DWs, payload DWs, speculative) per TLP; the last TLP closes."""
    key = rng.randbytes(32)
    iv = rng.randbytes(12)
    h = aes(key, bytes(16))
    ekj0 = aes(key, iv + (1).to_bytes(4, "big"))
    key_set = rng.randrange(2)
    substream = rng.randrange(3)
    stream_id = rng.randrange(256)
    sent = []
    true = []
    flags = []
    crc = 0
    for index, (header_count, payload_count, speculative) in enumerate(shape):
        closes = index == len(shape) - 1
        header = dws_of(rng.randbytes(4 * header_count))
        payload = dws_of(rng.randbytes(4 * payload_count))
        crc = zlib.crc32(dw_bytes(payload), crc)
        true_prefix = prefix_word(int(closes), key_set, substream, stream_id)
        sent_prefix = prefix_word(0, key_set, substream, stream_id) if speculative else true_prefix
        plain = payload + ([pcrc_word(crc)] if closes else [])
        sent.append(([sent_prefix] + header, plain))
        true.append(([true_prefix] + header, plain))
        flags.append((SPECULATIVE if speculative else 0) | (CLOSES if closes and speculative else 0))
    if check_gcm:
        assert len(shape) == 1
        a_dws, p_dws = true[0]
        sealed = AESGCM(key).encrypt(iv, dw_bytes(p_dws), dw_bytes(a_dws))
        cipher = dws_of(sealed[:-16])
        tag = int.from_bytes(sealed[-16:], "big")
        sent = [(sent[0][0], cipher)]
        true = [(true[0][0], cipher)]
        assert tag == window_ghash(h, true) ^ ekj0
    else:
        # ciphertext is random here, since GHASH does not depend on it being made from the payload
        sent = [(a, dws_of(rng.randbytes(4 * len(c)))) for a, c in sent]
        true = [(t[0], s[1]) for t, s in zip(true, sent)]
        tag = window_ghash(h, true) ^ ekj0
    assert tag == model_window_ghash(h, true) ^ ekj0
    if flags[-1] & CLOSES:
        prefix_block = sum(len(list(blocks(a))) + len(list(blocks(c))) for a, c in sent[:-1])
        check_correction(h, sent, true, prefix_block)
    return h, ekj0, tag >> 32, [(a, c, f) for (a, c), f in zip(sent, flags)]


def main():
    rng = random.Random(20260)
    plain_shapes = [([(a, p)], True) for a in (4, 5) for p in (0, 1, 3, 65)]
    plain_shapes += [
        ([(5, 16), (4, 4)], False),
        ([(4, 0), (5, 2)], False),
        ([(4, 1)] * 7 + [(5, 2)], False),
    ]
    speculative_shapes = [([(h, p, True)], True) for h, p in ((3, 0), (3, 1), (3, 5), (4, 0), (4, 2), (4, 4))]
    speculative_shapes += [
        ([(3, 2, True), (4, 2, True)], False),
        ([(4, 0, True), (3, 4, True), (3, 1, False), (3, 1, True)], False),
        ([(4, 4, True), (4, 64, False)], False),
        ([(3, 1, False), (3, 5, True), (4, 0, True)], False),
        ([(3, 1, True)] * 7 + [(4, 2, False)], False),
        ([(4, 3, True), (3, 0, True), (4, 4, True)], False),
    ]
    windows = [make_window(rng, shape, check_gcm) for shape, check_gcm in plain_shapes]
    windows += [make_speculative_window(rng, shape, check_gcm) for shape, check_gcm in speculative_shapes]
    kinds = ["AES-GCM" if check else "own GHASH" for _, check in plain_shapes + speculative_shapes]

    lines = ["// generated by ghash_cases.py, do not edit",
             "// windows, then per window: TLPs, digit steps, H, E_K(J0), MAC,",
             "// then per TLP: A DWs, C DWs, flags (1 speculative, 2 resolved as closing),",
             "// the A DWs and the C DWs",
             f"{len(windows):08x}"]
    for (h, ekj0, mac, tlps), kind in zip(windows, kinds):
        sizes = " ".join(f"A{len(a)}/C{len(c)}{'s' if f & SPECULATIVE else ''}" for a, c, f in tlps)
        lines.append(f"// {sizes}, {kind}")
        lines.append(f"{len(tlps):08x} {digit_steps([(a, c) for a, c, _ in tlps]):08x}")
        lines.append(" ".join(f"{d:08x}" for d in dws_of(h.to_bytes(16, "big"))))
        lines.append(" ".join(f"{d:08x}" for d in dws_of(ekj0.to_bytes(16, "big"))))
        lines.append(" ".join(f"{d:08x}" for d in dws_of(mac.to_bytes(12, "big"))))
        for a_dws, c_dws, flags in tlps:
            lines.append(f"{len(a_dws):08x} {len(c_dws):08x} {flags:08x}")
            for part in (a_dws, c_dws):
                for i in range(0, len(part), 8):
                    lines.append(" ".join(f"{d:08x}" for d in part[i:i + 8]))
    Path(__file__).with_name("ghash_cases.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
