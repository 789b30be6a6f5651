REDUCTION = 0xE1 << 120


def multiply(x, y):
    # bit 127 of an integer is the first bit of the block, as GCM numbers it
    product = 0
    v = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= v
        if v & 1:
            v = (v >> 1) ^ REDUCTION
        else:
            v >>= 1
    return product


def blocks_of(dws):
    padded = list(dws) + [0] * (-len(dws) % 4)
    return [(padded[i] << 96) | (padded[i + 1] << 64) | (padded[i + 2] << 32) | padded[i + 3]
            for i in range(0, len(padded), 4)]


def ghash(h, blocks):
    y = 0
    for block in blocks:
        y = multiply(y ^ block, h)
    return y
