#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import elc_model as model


def check(condition, message):
    if not condition:
        print("test_model: FAIL %s" % message)
        sys.exit(1)


# round trip every data and K character at both disparities
print("test_model: 8b/10b round trip")
count = 0
for control, bytes_ in ((0, range(256)), (1, sorted(model.K_NEGATIVE))):
    for byte in bytes_:
        for disparity in (0, 1):
            code, after = model.encode(byte, control, disparity)
            check(model.ones(code) in (4, 5, 6), "code %03x has %d ones" % (code, model.ones(code)))
            decoded, decoded_control, error, decoded_after = model.decode(code, disparity)
            check(error is None, "%s%02x at %d decodes with %s error" % ("KD"[1 - control], byte, disparity, error))
            check((decoded, decoded_control) == (byte, control), "%02x decodes as %02x" % (byte, decoded))
            check(decoded_after == after, "%02x disparity after differs" % byte)
            count += 1
check(count == 536, "character count %d" % count)

# check the comma forms and a few code groups
print("test_model: code groups")
check(model.encode(0xBC, 1, 0)[0] == 0b0011111010, "K28.5 negative")
check(model.encode(0xBC, 1, 1)[0] == 0b1100000101, "K28.5 positive")
check(model.encode(0x00, 0, 0)[0] == 0b1001110100, "D0.0 negative")
check(model.encode(0xF1, 0, 0)[0] == 0b1000110111, "D17.7 negative uses A7")
check(model.encode(0xEB, 0, 1)[0] == 0b1101001000, "D11.7 positive uses A7")
check(model.encode(0xF1, 0, 1)[0] == 0b1000110001, "D17.7 positive uses P7")
check(model.decode(0b0000011111, 0)[2] == "code", "invalid code group")
wrong = model.encode(0x00, 0, 1)[0]
check(model.decode(wrong, 0)[2] == "disparity", "disparity error")

# running disparity by sub-blocks, also after a character in error
print("test_model: running disparity after errors")
for (control, byte, disparity), (code, after) in model.ENCODE.items():
    check(model.sub_block_disparity(code, disparity) == after, "sub-block rule differs for %03x" % code)
check(model.decode(wrong, 0) == (0x00, 0, "disparity", 1), "D0.0+ at negative disparity leaves it positive")
check(model.decode(0b0000011111, 0) == (None, 0, "code", 1), "000001 1111 leaves it positive")
check(model.decode(0b0000011111, 1)[3] == 1, "000001 1111 from positive")
check(model.decode(0b0101011111, 0)[3] == 1, "010101 1111 leaves it positive")
check(model.decode(0b1010100000, 1)[3] == 0, "101010 0000 leaves it negative")
check(model.decode(0b0001110011, 0)[3] == 1, "000111 0011 sets positive")
check(model.decode(0b1110001100, 1)[3] == 0, "111000 1100 sets negative")

# locking comma judged at either disparity, leaving the link's own
print("test_model: start mark")
for comma, after in ((model.COMMA_NEGATIVE, 1), (model.COMMA_POSITIVE, 0)):
    for disparity in (0, 1):
        check(model.decode(comma, disparity, True) == (model.K28_5, 1, None, after),
              "K28.5 %03x with start mark at %d" % (comma, disparity))
check(model.decode(model.COMMA_POSITIVE, 0)[2] == "disparity", "K28.5+ without start mark at negative disparity")
check(model.decode(0b0000011111, 1, True)[2] == "code", "invalid code group with start mark")

# CRC-16/CCITT-FALSE check value
print("test_model: CRC-16")
check(model.crc16(b"123456789") == 0x29B1, "CRC-16 of 123456789 is %04x" % model.crc16(b"123456789"))
word = 0x0123456789ABCDEF
check(model.crc16_word(0xFFFF, word) == model.crc16(word.to_bytes(8, "big")), "CRC-16 of a 64-bit word")

# header formats
print("test_model: word formats")
check(model.lane_header(5, 0xABC, 7) == 0x28ABC007, "lane header")
check(model.event_header(0x123, 0x456, 0x80001, 0xBEEF) == 0x12345680001 << 20 | 0xBEEF, "event header")
check(model.sram_location(6, 9) == (3, 128 * 2 + 4), "SRAM location")
check([model.ring_words(count) for count in (1, 2, 3, 30, 31)] == [2, 4, 4, 32, 32], "ring words of a packet")
check(model.LANES == 12 and model.ELC_ID == 0xEC0C, "lane count")

print("test_model: PASS")
