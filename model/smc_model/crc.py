POLYNOMIAL = 0xEDB88320
MASK32 = 0xFFFFFFFF


def crc32_update(crc, value, width):
    # Bit-serial register update, bit 0 of value first
    for index in range(width):
        feedback = (crc ^ (value >> index)) & 1
        crc >>= 1
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def crc32_bytes(data):
    crc = MASK32
    for byte in data:
        crc = crc32_update(crc, byte, 8)
    return crc ^ MASK32


def crc32_bits(value, width):
    return crc32_update(MASK32, value, width) ^ MASK32


def lane_crc(words):
    crc = MASK32
    for word in words:
        crc = crc32_update(crc, word, 64)
    return crc ^ MASK32


def frame_crc(frame):
    return crc32_bits(frame & ((1 << 480) - 1), 480)
