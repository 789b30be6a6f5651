def multiply_bytes(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def make_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if multiply_bytes(value, candidate) == 1:
                inverse[value] = candidate
                break
    table = []
    for value in range(256):
        x = inverse[value]
        result = 0x63
        for shift in range(5):
            result ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        table.append(result)
    return table


SBOX = make_sbox()


def expand_key(key):
    if len(key) != 32:
        raise ValueError("AES-256 needs a 32-byte key")
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        word = list(words[i - 1])
        if i % 8 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= rcon
            rcon = multiply_bytes(rcon, 2)
        elif i % 8 == 4:
            word = [SBOX[b] for b in word]
        words.append([a ^ b for a, b in zip(words[i - 8], word)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(15)]


def add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def sub_bytes(state):
    return [SBOX[b] for b in state]


def shift_rows(state):
    # state byte 4*c+r is row r of column c, as FIPS-197 numbers the input
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def mix_columns(state):
    result = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        for r in range(4):
            result.append(multiply_bytes(a[r], 2) ^ multiply_bytes(a[(r + 1) % 4], 3)
                          ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return result


class Aes256:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))

    def encrypt(self, block):
        if len(block) != 16:
            raise ValueError("AES works on 16-byte blocks")
        state = add_round_key(list(block), self.round_keys[0])
        for round_number in range(1, 15):
            state = sub_bytes(state)
            state = shift_rows(state)
            if round_number != 14:
                state = mix_columns(state)
            state = add_round_key(state, self.round_keys[round_number])
        return bytes(state)
