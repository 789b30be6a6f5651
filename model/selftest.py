import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from aes import Aes256
import ide_tx
import vectors
from ide_tx import IdeTx, slot_of

# FIPS-197 appendix C.3
FIPS_KEY = "000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f"
FIPS_PLAINTEXT = "00112233445566778899aabbccddeeff"
FIPS_CIPHERTEXT = "8ea2b7ca516745bfeafc49904b496089"

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def words(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def key_words(key):
    return words(key)


def load_key(model, slot, key, continuing=False):
    for index, word in enumerate(key_words(key)):
        model.write(ide_tx.ADDR_KEY + index, word)
    model.write(ide_tx.ADDR_KEY_CMD, slot | (int(continuing) << 8))
    return model.read(ide_tx.ADDR_KEY_STATUS)


def configure(model, stream, window_limit=1, sets=(0, 0, 0), stream_id=0):
    value = 1 | ((window_limit - 1) << 1) | (sets[0] << 4) | (sets[1] << 5) | (sets[2] << 6) | (stream_id << 8)
    model.write(ide_tx.ADDR_STREAM_CTRL + stream, value)


def make_tlp(rng, four_dw, with_data, length):
    fmt = (int(with_data) << 1) | int(four_dw)
    dw0 = (fmt << 29) | (rng.randrange(32) << 24) | (rng.randrange(1 << 14) << 10) | (length & 0x3FF)
    header = [dw0] + [rng.randrange(1 << 32) for _ in range(3 if four_dw else 2)]
    payload_dws = (1024 if length == 0 else length) if with_data else 0
    return header + [rng.randrange(1 << 32) for _ in range(payload_dws)]


def counter_value(model, slot):
    model.write(ide_tx.ADDR_COUNT_SEL, slot)
    return (model.read(ide_tx.ADDR_COUNT_HI) << 32) | model.read(ide_tx.ADDR_COUNT_LO)


def test_fips():
    cipher = Aes256(bytes.fromhex(FIPS_KEY))
    result = cipher.encrypt(bytes.fromhex(FIPS_PLAINTEXT)).hex()
    check(result == FIPS_CIPHERTEXT, "AES-256 FIPS-197 C.3: got %s" % result)


def expected_one_tlp(key, fixed, count, key_set, substream, stream_id, dws):
    header_dws = ide_tx.header_length(dws[0])
    prefix = (0x92 << 24) | (1 << 23) | (key_set << 22) | (1 << 20) | (substream << 16) | (stream_id << 8)
    associated = ide_tx.dw_bytes([prefix] + dws[:header_dws])
    payload = ide_tx.dw_bytes(dws[header_dws:])
    crc = zlib.crc32(payload)
    plaintext = payload + crc.to_bytes(4, "little")
    nonce = fixed.to_bytes(4, "big") + count.to_bytes(8, "big")
    sealed = AESGCM(key).encrypt(nonce, plaintext, associated)
    return words(associated) + words(sealed[:-16]) + words(sealed[-16:-4])


def test_one_tlp_windows(rng, trials):
    checked = 0
    for trial in range(trials):
        model = IdeTx()
        stream = rng.randrange(4)
        substream = rng.randrange(3)
        key_set = rng.randrange(2)
        stream_id = rng.randrange(256)
        fixed = rng.randrange(1 << 32)
        key = bytes(rng.randrange(256) for _ in range(32))
        sets = [rng.randrange(2) for _ in range(3)]
        sets[substream] = key_set
        configure(model, stream, 1, sets, stream_id)
        model.write(ide_tx.ADDR_FIXED + stream, fixed)
        slot = slot_of(stream, substream, key_set)
        load_key(model, slot, key)
        for count in range(1, rng.randrange(2, 5)):
            four_dw = rng.random() < 0.5
            with_data = rng.random() < 0.85
            length = rng.choice([rng.randrange(1, 12), rng.randrange(1, 300), 64, 0]) if with_data else rng.randrange(1024)
            dws = make_tlp(rng, four_dw, with_data, length)
            model.tlp(dws, stream, substream, True, visible_next=rng.random() < 0.5)
            records = model.drain()
            expected = expected_one_tlp(key, fixed, count, key_set, substream, stream_id, dws)
            got = records[0].dws if len(records) == 1 else None
            if got != expected:
                failures.append("one-TLP window trial %d count %d (%d DW): egress differs from AES-GCM"
                                % (trial, count, len(dws)))
                break
            checked += 1
    return checked


def test_window_keystream(rng):
    # three short TLPs and a long one in one window: the keystream runs on across TLPs
    model = IdeTx()
    key = bytes(rng.randrange(256) for _ in range(32))
    configure(model, 1, 4, (0, 0, 0), 7)
    model.write(ide_tx.ADDR_FIXED + 1, 0x01020304)
    load_key(model, slot_of(1, 0, 0), key)
    tlps = [make_tlp(rng, False, True, 3), make_tlp(rng, True, True, 1),
            make_tlp(rng, False, True, 5), make_tlp(rng, True, True, 40)]
    for dws in tlps:
        model.tlp(dws, 1, 0, True, visible_next=True)
    records = model.drain()
    check(len(records) == 4, "window of four: %d egress TLPs" % len(records))
    if len(records) != 4:
        return
    closing = [(record.dws[0] >> 23) & 1 for record in records]
    check(closing == [0, 0, 0, 1], "window of four: M bits %s" % closing)
    plaintext = b"".join(ide_tx.dw_bytes(dws[ide_tx.header_length(dws[0]):]) for dws in tlps)
    plaintext += zlib.crc32(plaintext).to_bytes(4, "little")
    nonce = (0x01020304).to_bytes(4, "big") + (1).to_bytes(8, "big")
    counter = nonce + (2).to_bytes(4, "big")
    encryptor = Cipher(algorithms.AES(key), modes.CTR(counter)).encryptor()
    expected = words(encryptor.update(plaintext) + encryptor.finalize())
    got = []
    for record, dws in zip(records, tlps):
        header_dws = ide_tx.header_length(dws[0])
        got += record.dws[1 + header_dws:1 + len(dws)]
    got.append(records[-1].dws[1 + len(tlps[-1])])
    check(got == expected, "window of four: ciphertext and PCRC differ from AES-CTR")


def test_rules(rng):
    key_a = bytes(range(32))
    key_b = bytes(range(32, 64))
    write = make_tlp(rng, True, True, 2)

    # counters per slot: a load into the idle set leaves the active slot's count alone
    model = IdeTx()
    configure(model, 0, 1, (0, 0, 0))
    load_key(model, slot_of(0, 0, 0), key_a)
    for _ in range(5):
        model.tlp(write, 0, 0)
    load_key(model, slot_of(0, 0, 1), key_b)
    check(counter_value(model, slot_of(0, 0, 0)) == 6, "idle-set load changed the active slot's counter")
    check(counter_value(model, slot_of(0, 0, 1)) == 1, "new-key load did not set the counter to 1")

    # continuing load refused after a tx_clk reset, new-key load accepted
    model.reset_tx()
    configure(model, 0, 1, (0, 0, 0))
    status = load_key(model, slot_of(0, 0, 0), key_a, continuing=True)
    check(status == (2 | (ide_tx.CAUSE_NO_COUNT << 4)), "continuing load after reset: status %x" % status)
    status = load_key(model, slot_of(0, 0, 0), key_a)
    check(status == 4, "new-key load after reset: status %x" % status)

    # no valid key on the active slot: dropped and counted
    model = IdeTx()
    configure(model, 2, 1, (0, 0, 0))
    load_key(model, slot_of(2, 0, 0), key_a)
    model.tlp(write, 2, 2)
    model.tlp(write, 2, 3)
    model.tlp(write, 3, 0)
    check(model.drain() == [], "dropped TLPs reached egress")
    check(model.read(ide_tx.ADDR_DROP_STATE) == 2, "DROP_STATE %d" % model.read(ide_tx.ADDR_DROP_STATE))
    check(model.read(ide_tx.ADDR_DROP_TAG) == 1, "DROP_TAG %d" % model.read(ide_tx.ADDR_DROP_TAG))

    # FIXED written after the load takes effect at the next load
    model = IdeTx()
    configure(model, 0, 1, (0, 0, 0))
    load_key(model, slot_of(0, 0, 0), key_a)
    model.write(ide_tx.ADDR_FIXED, 0xF00DF00D)
    model.tlp(write, 0, 0)
    record = model.drain()[0]
    check(record.dws == expected_one_tlp(key_a, 0, 1, 0, 0, 0, write), "FIXED after load was used at once")

    # isolation cutting a window clears count-valid; a continuing load is then refused
    model = IdeTx()
    configure(model, 0, 1, (0, 0, 0))
    load_key(model, slot_of(0, 0, 0), key_a)
    model.tlp(make_tlp(rng, True, True, 64), 0, 0)
    model.isolate(cut_dw=20)
    record = model.drain()[0]
    check(record.abort and record.dws[20:] == [0] * (len(record.dws) - 20), "cut TLP not zeroed and aborted")
    check(model.read(ide_tx.ADDR_COUNT_VALID) == 0, "cut window left count-valid set")
    check(model.read(ide_tx.ADDR_POWER) & 4, "cut window did not set the sticky bit")
    model.tlp(write, 0, 0)
    check(model.read(ide_tx.ADDR_DROP_POWER) == 1, "IDE TLP while isolated not counted")
    model.power_up()
    status = load_key(model, slot_of(0, 0, 0), key_a, continuing=True)
    check(status == (2 | (ide_tx.CAUSE_NO_COUNT << 4)), "continuing load after a cut: status %x" % status)

    # a power cycle without a cut keeps the count: the continuing load goes on from it
    model = IdeTx()
    configure(model, 0, 1, (0, 0, 0))
    load_key(model, slot_of(0, 0, 0), key_a)
    model.tlp(write, 0, 0)
    model.drain()
    model.isolate()
    check(model.read(ide_tx.ADDR_KEY_VALID) == 0, "isolation left a key-valid flag set")
    model.power_up()
    status = load_key(model, slot_of(0, 0, 0), key_a, continuing=True)
    check(status == 4 and counter_value(model, slot_of(0, 0, 0)) == 2, "continuing load after a clean power cycle")

    # a load into the slot of the open window is refused
    model = IdeTx()
    configure(model, 0, 2, (0, 0, 0))
    load_key(model, slot_of(0, 0, 0), key_a)
    model.tlp(make_tlp(rng, False, True, 1), 0, 0, True, visible_next=True)
    status = load_key(model, slot_of(0, 0, 0), key_b)
    check(status == (2 | (ide_tx.CAUSE_WINDOW_OPEN << 4)), "load into the open window's slot: status %x" % status)


def test_vector_files():
    # the committed vector files must match what the generator writes now
    sets = {"single": vectors.single_windows, "windows": vectors.multi_windows, "keys": vectors.key_windows}
    rng = random.Random(vectors.SEED)
    for name, builder in sets.items():
        expected = ["%08x" % word for word in vectors.run(builder(rng))]
        path = os.path.join(vectors.OUTPUT, "vectors_%s.hex" % name)
        try:
            with open(path) as handle:
                lines = [line.strip() for line in handle if not line.startswith("//")]
        except OSError:
            lines = None
        check(lines == expected, "vector file %s missing or stale" % os.path.basename(path))


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    test_fips()
    checked = test_one_tlp_windows(rng, 120)
    test_window_keystream(rng)
    test_rules(rng)
    test_vector_files()
    print("FIPS-197 C.3 AES-256 example: %s" % ("mismatch" if any("FIPS" in f for f in failures) else "match"))
    print("one-TLP windows checked against AES-GCM: %d" % checked)
    for failure in failures:
        print("FAIL " + failure)
    print("SELFTEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
