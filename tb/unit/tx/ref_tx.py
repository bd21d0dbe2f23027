#!/usr/bin/env python3
"""Track allocation and output frame reference for the sorter and transmitter testbenches."""

SLOTS = 17
SYNC = 0x2BC
FRAME_WORDS = 144


def crc16(words, width=10, state=0xFFFF):
    """CRC-16 0x1021, initial 0xFFFF, most significant bit first, no final inversion."""
    for word in words:
        for b in range(width - 1, -1, -1):
            top = ((state >> 15) ^ (word >> b)) & 1
            state = ((state << 1) & 0xFFFF) ^ (0x1021 if top else 0)
    return state


def rank(tracks):
    """Grade sum, highest first, then candidate order."""
    return sorted(tracks, key=lambda t: (-t["grade_sum"], t["order"]))


def allocate(tracks):
    """Split an event's tracks over the two links as the specification says."""
    home = [rank([t for t in tracks if t["sector"] >> 1 == link]) for link in (0, 1)]
    final = [list(home[0][:SLOTS]), list(home[1][:SLOTS])]
    moved = [0, 0]     # moved from link 0 to 1, from link 1 to 0
    dropped = 0
    for link in (0, 1):
        other = 1 - link
        over = home[link][SLOTS:]
        room = max(0, SLOTS - len(home[other]))
        take = over[:room]
        final[other] = rank(final[other] + take)
        moved[link] += len(take)
        dropped += len(over) - len(take)
    return final, moved, dropped


def header(link, event, info, tracks, dropped):
    w1 = (link << 9) | (event & 0xFF)
    w2 = (info["sector_empty"] << 6) | (tracks & 0x3F)
    not_fitted = info["not_fitted"]
    w3 = (info["truncated"] << 9 | int(not_fitted != 0) << 8 | int(dropped != 0) << 7
          | info["capped"] << 6 | not_fitted)
    return (w1 << 70) | (w2 << 60) | (w3 << 50)


def buffer_entries(link, event, info, tracks):
    """The 18 transmit buffer entries of one link for one event."""
    final, _, dropped = allocate(tracks)
    entries = [header(link, event, info, len(tracks), dropped)]
    entries += [t["word"] for t in final[link]]
    entries += [0] * (SLOTS + 1 - len(entries))
    return entries


def frame_from_entries(link, entries):
    words = [SYNC]
    head = entries[0]
    words.append((link << 9) | ((head >> 70) & 0x1FF))
    words.append((head >> 60) & 0x3FF)
    words.append((head >> 50) & 0x3FF)
    for entry in entries[1:SLOTS + 1]:
        words += [(entry >> (70 - 10 * c)) & 0x3FF for c in range(8)]
    words += [0, 0]
    crc = crc16(words)
    words += [crc >> 8, crc & 0xFF]
    assert len(words) == FRAME_WORDS
    return words


def nodata_frame(link, event):
    words = [SYNC, (link << 9) | (1 << 8) | (event & 0xFF), 0xF << 6, 0]
    words += [0] * (SLOTS * 8 + 2)
    crc = crc16(words)
    words += [crc >> 8, crc & 0xFF]
    return words


def self_check():
    """Known answers that any change to this file must keep."""
    assert crc16([]) == 0xFFFF
    # CRC-16/CCITT-FALSE of "123456789" as 8-bit words
    assert crc16([ord(c) for c in "123456789"], width=8) == 0x29B1
    tracks = [{"grade_sum": g, "order": o, "sector": s, "word": o}
              for g, o, s in [(5, 3, 0), (5, 1, 1), (7, 2, 2), (-1, 0, 0)]]
    final, moved, dropped = allocate(tracks)
    assert [t["order"] for t in final[0]] == [1, 3, 0]
    assert [t["order"] for t in final[1]] == [2]
    assert moved == [0, 0] and dropped == 0
    many = [{"grade_sum": -i, "order": i, "sector": 0, "word": i} for i in range(20)]
    final, moved, dropped = allocate(many)
    assert len(final[0]) == 17 and [t["order"] for t in final[1]] == [17, 18, 19]
    assert moved == [3, 0] and dropped == 0


if __name__ == "__main__":
    self_check()
    print("ref_tx self check passed")
