# ===========================================================================
# flash.py
# User sector address record
# ===========================================================================

import struct
import zlib

USER_SECTOR    = 0x7F0000
RECORD_MAGIC   = 0x57464E41
RECORD_BYTES   = 20
PAGE_BYTES     = 256
DEFAULT_MAC    = 0x025746440001
DEFAULT_IP     = 0xC0A80A02


def address_record(mac, ip):
    """The 20 bytes of a valid record for the given addresses."""
    body = struct.pack(">IH", RECORD_MAGIC, 0) + mac.to_bytes(6, "big") + ip.to_bytes(4, "big")
    return body + struct.pack(">I", zlib.crc32(body))


def record_addresses(sector):
    """Addresses used after power-up, and whether the record was taken.

    sector holds the first bytes of the user sector. The record is taken
    only when its magic and its CRC-32 over bytes 0 to 15 both match.
    """
    record = bytes(sector[:RECORD_BYTES]).ljust(RECORD_BYTES, b"\xff")
    magic, = struct.unpack(">I", record[:4])
    crc, = struct.unpack(">I", record[16:20])
    if magic != RECORD_MAGIC or crc != zlib.crc32(record[:16]):
        return False, DEFAULT_MAC, DEFAULT_IP
    return True, int.from_bytes(record[6:12], "big"), int.from_bytes(record[12:16], "big")


def record_words(sector):
    """FLASH_DATA words 0 to 4 after the start-up read, byte 4k in 31:24."""
    record = bytes(sector[:RECORD_BYTES]).ljust(RECORD_BYTES, b"\xff")
    return list(struct.unpack(">5I", record))
