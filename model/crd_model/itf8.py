def encode(value):
    value &= 0xFFFFFFFF
    if value < 0x80:
        return bytes([value])
    if value < 0x4000:
        return bytes([0x80 | (value >> 8), value & 0xFF])
    if value < 0x200000:
        return bytes([0xC0 | (value >> 16), (value >> 8) & 0xFF, value & 0xFF])
    if value < 0x10000000:
        return bytes([0xE0 | (value >> 24), (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF])
    return bytes([0xF0 | (value >> 28), (value >> 20) & 0xFF, (value >> 12) & 0xFF, (value >> 4) & 0xFF,
                  value & 0x0F])


def length(first):
    if first < 0x80:
        return 1
    if first < 0xC0:
        return 2
    if first < 0xE0:
        return 3
    if first < 0xF0:
        return 4
    return 5


def decode(data, position=0):
    first = data[position]
    count = length(first)
    rest = [data[position + k] for k in range(1, count)]
    if count == 1:
        value = first
    elif count == 2:
        value = ((first & 0x3F) << 8) | rest[0]
    elif count == 3:
        value = ((first & 0x1F) << 16) | (rest[0] << 8) | rest[1]
    elif count == 4:
        value = ((first & 0x0F) << 24) | (rest[0] << 16) | (rest[1] << 8) | rest[2]
    else:
        # the fifth byte gives only its low four bits
        value = ((first & 0x0F) << 28) | (rest[0] << 20) | (rest[1] << 12) | (rest[2] << 4) | (rest[3] & 0x0F)
    return value, position + count


def encode_all(values):
    return b"".join(encode(value) for value in values)
