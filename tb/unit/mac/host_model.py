#!/usr/bin/env python3
"""Frame builder and reference model of the host MAC."""

import struct
import zlib

BOARD_ID = 5
OWN_MAC = bytes([0x02, 0x46, 0x46, 0x00, 0x00, BOARD_ID])
OWN_IP = bytes([192, 168, 70, 100 + BOARD_ID])
HOST_PORT = 17990

PEER_MAC = bytes.fromhex("0a1b2c3d4e5f")
PEER_IP = bytes([192, 168, 70, 1])
PEER_PORT = 40000
BROADCAST = b"\xff" * 6

STATUS_OK, STATUS_SESSION, STATUS_SEQUENCE, STATUS_MALFORMED = 0, 1, 2, 3

COUNTS = ["bad_crc", "dropped", "run", "repeat", "session", "sequence", "busy", "malformed"]

# Register responder of the testbench: 1024 words that start at 0x10000000 + index,
# every address with bit 19 set is refused
MEMORY_WORDS = 1024


def fcs(body):
    return struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def ethernet(dst, src, ethertype, payload, bad_fcs=False):
    body = dst + src + struct.pack(">H", ethertype) + payload
    if len(body) < 60:
        body += bytes(60 - len(body))
    tail = fcs(body)
    if bad_fcs:
        tail = bytes([tail[0] ^ 0x01]) + tail[1:]
    return body + tail


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ipv4_udp(src_ip, dst_ip, src_port, dst_port, payload, flags=0x4000, bad_checksum=False,
             protocol=17, version_ihl=0x45):
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    header = struct.pack(">BBHHHBBH4s4s", version_ihl, 0, 20 + len(udp), 0x1234, flags, 64,
                         protocol, 0, src_ip, dst_ip)
    checksum = ip_checksum(header)
    if bad_checksum:
        checksum ^= 0x0100
    header = header[:10] + struct.pack(">H", checksum) + header[12:]
    return header + udp


def arp_request(target_ip, sender_mac=PEER_MAC, sender_ip=PEER_IP, dst=BROADCAST):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, sender_mac, sender_ip,
                       bytes(6), target_ip)
    return ethernet(dst, sender_mac, 0x0806, body)


def arp_reply(peer_mac=PEER_MAC, peer_ip=PEER_IP):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, OWN_MAC, OWN_IP, peer_mac, peer_ip)
    return ethernet(peer_mac, OWN_MAC, 0x0806, body)


def request_payload(tag, number, entries, count=None):
    words = [(tag << 16) | number, (count if count is not None else len(entries)) << 16]
    for write, address, data in entries:
        words += [(int(write) << 31) | address, data]
    return b"".join(struct.pack(">I", w) for w in words)


def request_frame(tag, number, entries, count=None, dst_mac=OWN_MAC, dst_ip=OWN_IP,
                  dst_port=HOST_PORT, **ip_options):
    payload = request_payload(tag, number, entries, count)
    return ethernet(dst_mac, PEER_MAC, 0x0800,
                    ipv4_udp(PEER_IP, dst_ip, PEER_PORT, dst_port, payload, **ip_options))


def response_frame(words):
    payload = b"".join(struct.pack(">I", w) for w in words)
    udp = struct.pack(">HHHH", HOST_PORT, PEER_PORT, 8 + len(payload), 0) + payload
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), 0, 0x4000, 64, 17, 0,
                         OWN_IP, PEER_IP)
    header = header[:10] + struct.pack(">H", ip_checksum(header)) + header[12:]
    return ethernet(PEER_MAC, OWN_MAC, 0x0800, header + udp)


def parse_request(frame):
    """Tag, number, count, entries and malformed flag of a request frame."""
    payload_length = struct.unpack(">H", frame[38:40])[0] - 8
    payload = frame[42:42 + payload_length]
    tag, number = struct.unpack(">HH", payload[0:4])
    count = payload[5]
    entries = []
    for k in range((len(payload) - 8) // 8):
        command, data = struct.unpack(">II", payload[8 + 8 * k:16 + 8 * k])
        entries.append((command >> 31, command & 0xFFFFF, data))
    malformed = (count > 128 or payload_length != 8 + 8 * count or (number == 0 and count != 0))
    return tag, number, count, entries, malformed


class HostMac:
    """The MAC's kept session and the register responder behind it."""

    def __init__(self):
        self.reset()
        self.memory = [0x10000000 + i for i in range(MEMORY_WORDS)]
        self.bus = []
        self.counts = dict.fromkeys(COUNTS, 0)

    def reset(self):
        self.session_open = False
        self.tag = 0
        self.kept_number = 0
        self.kept_entries = []

    def access(self, write, address, data):
        """One bus transfer, returning (error, read data)."""
        if write:
            self.bus.append(("W", address, data))
        else:
            self.bus.append(("R", address, 0))
        if address & 0x80000:
            return 1, 0
        if write:
            self.memory[address % MEMORY_WORDS] = data
            return 0, 0
        return 0, self.memory[address % MEMORY_WORDS]

    def request(self, frame, taken=None):
        """Response words for a request frame. taken limits how many entries the
        processing side took before a reset; the rest are refused."""
        tag, number, count, entries, malformed = parse_request(frame)
        head = (tag << 16) | number

        def answer(status, body):
            return [head, (status << 24) | ((len(body) // 2) << 16)] + body

        if malformed:
            self.counts["malformed"] += 1
            return answer(STATUS_MALFORMED, [])
        if number == 0:
            if not self.session_open or tag != self.tag:
                self.session_open, self.tag = True, tag
                self.kept_number, self.kept_entries = 0, []
                return answer(STATUS_OK, [])
            if self.kept_number == 0:
                return answer(STATUS_OK, [])
            self.counts["session"] += 1
            return answer(STATUS_SESSION, [])
        if not self.session_open or tag != self.tag:
            self.counts["session"] += 1
            return answer(STATUS_SESSION, [])
        if number == self.kept_number:
            self.counts["repeat"] += 1
            return answer(STATUS_OK, self.kept_entries)
        following = 1 if self.kept_number == 0xFFFF else self.kept_number + 1
        if number != following:
            self.counts["sequence"] += 1
            return answer(STATUS_SEQUENCE, [])
        body = []
        for k, (write, address, data) in enumerate(entries[:count]):
            if taken is None or k < taken:
                error, rdata = self.access(write, address, data)
            else:
                error, rdata = 1, 0
            body += [(write << 31) | (error << 30) | address, data if write else rdata]
        self.kept_number, self.kept_entries = number, body
        self.counts["run"] += 1
        return answer(STATUS_OK, body)


def check_frame(frame):
    """Problems of a transmitted frame as a list of strings."""
    problems = []
    if frame[:8] != bytes([0x55] * 7 + [0xD5]):
        problems.append("bad preamble")
    body = frame[8:]
    if len(body) < 64:
        problems.append(f"short frame of {len(body)} bytes")
    if len(body) >= 4 and fcs(body[:-4]) != body[-4:]:
        problems.append("bad FCS")
    return problems
