# Flit CRC-64

import sys

POLY = 0x42F0E1EBA9EA3693
MASK = (1 << 64) - 1
INIT = MASK


def crc64(data, init=INIT):
    crc = init
    for byte in data:
        for bit in range(8):
            feedback = (crc >> 63) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & MASK
            if feedback:
                crc ^= POLY
    return crc


def reverse_bits(byte):
    return int(f"{byte:08b}"[::-1], 2)


# Known answers
# The flit CRC feeds bit 0 of each byte first into a register that shifts
# left. Feeding it bit-reversed bytes therefore gives the catalogue's
# non-reflected CRC-64 of the original bytes, which is how the check values
# below are reached.
CHECK_MESSAGE = b"123456789"
CHECK_ECMA_182 = 0x6C40DF5F0B497347
CHECK_WE = 0x62EC59E3F1A4F00A


def self_check():
    reversed_message = bytes(reverse_bits(byte) for byte in CHECK_MESSAGE)
    results = [
        ("CRC-64/ECMA-182", crc64(reversed_message, init=0), CHECK_ECMA_182),
        ("CRC-64/WE", crc64(reversed_message) ^ MASK, CHECK_WE),
    ]
    passed = True
    for name, got, expected in results:
        state = "ok" if got == expected else "FAIL"
        print(f"crc64: {name} check {got:016x} expected {expected:016x} {state}")
        passed = passed and got == expected
    return passed


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
