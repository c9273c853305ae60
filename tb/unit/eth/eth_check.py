#!/usr/bin/env python3
# ============================================================================
# eth_check.py
# Checks the eth_core testbench log against expected frames
# ============================================================================

import os
import struct
import sys
import zlib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eth_frames as ef  # noqa: E402
from eth_frames import (HEAD_IP, HEAD_MAC, HOST_IP, HOST_MAC, HOST_PORT, LINE_IP,  # noqa: E402
                        LINE_MAC, LINE_PORT, OTHER_IP, OTHER_MAC, OTHER_PORT, REGISTER_PORT,
                        ip_checksum)

PREAMBLE = b"\x55" * 7 + b"\xd5"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))
        return ok


# ============================================================================
# Log reading
# ============================================================================

def read_log(path):
    phases = {}
    order = []
    current = None
    ended = False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PHASE":
                current = {"tx": [], "req": [], "line": [], "count": {}, "check": []}
                phases[fields[1]] = current
                order.append(fields[1])
            elif fields[0] == "END":
                ended = True
            elif current is None:
                continue
            elif fields[0] == "TX":
                current["tx"].append({"gap": int(fields[1]), "error": fields[2] == "1",
                                      "wire": bytes.fromhex(fields[3]) if len(fields) > 3 else b""})
            elif fields[0] == "REQ":
                current["req"].append({"mac": bytes.fromhex(fields[1]), "ip": bytes.fromhex(fields[2]),
                                       "port": int(fields[3], 16),
                                       "payload": bytes.fromhex(fields[4]) if len(fields) > 4 else b""})
            elif fields[0] == "LINE":
                current["line"].append((int(fields[1]), int(fields[2]), fields[3] == "1"))
            elif fields[0] == "COUNT":
                current["count"][fields[1]] = tuple(int(v) for v in fields[2:5])
            elif fields[0] == "CHECK":
                current["check"].append((fields[1] == "1", " ".join(fields[3:])))
    return phases, order, ended


# ============================================================================
# Frame decoding
# ============================================================================

def frame_of(tx):
    wire = tx["wire"]
    if not wire.startswith(PREAMBLE) or len(wire) < 12:
        return None
    frame, check = wire[8:-4], wire[-4:]
    if struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF) != check:
        return None
    return frame


def check_wire(results, name, tx):
    results.check(not tx["error"], f"{name} no error symbol")
    results.check(tx["gap"] >= 12, f"{name} gap", f"{tx['gap']} idle bytes before the frame")
    frame = frame_of(tx)
    results.check(frame is not None, f"{name} preamble and FCS", tx["wire"][:16].hex())
    if frame is not None:
        results.check(len(frame) >= 60, f"{name} padded to 60 bytes", f"{len(frame)} bytes")
    return frame


def check_ipv4(results, name, frame, proto, dst_mac, dst_ip, payload_length):
    ok = results.check(frame[0:6] == dst_mac and frame[6:12] == HEAD_MAC and frame[12:14] == b"\x08\x00",
                       f"{name} Ethernet header", frame[:14].hex())
    header = frame[14:34]
    version, _, total, _, flags, ttl, protocol, _, src, dst = struct.unpack(">BBHHHBBH4s4s", header)
    ok &= results.check(version == 0x45 and flags == 0x4000 and ttl == 64 and protocol == proto,
                        f"{name} IPv4 version, DF, TTL and protocol", header[:10].hex())
    ok &= results.check(total == 20 + payload_length, f"{name} IPv4 total length",
                        f"{total}, expected {20 + payload_length}")
    ok &= results.check(ip_checksum(header) == 0, f"{name} IPv4 header checksum")
    ok &= results.check(src == HEAD_IP and dst == dst_ip, f"{name} IPv4 addresses", header[12:].hex())
    results.check(len(frame) >= 14 + total and frame[14 + total:] == bytes(max(0, len(frame) - 14 - total)),
                  f"{name} padding is zero")
    return ok


def check_reply(results, name, tx, request_frame, mac, ip, port):
    frame = check_wire(results, name, tx)
    if frame is None:
        return None
    request_payload = request_frame[42:14 + struct.unpack(">H", request_frame[16:18])[0]]
    expected = ef.echo_reply(request_payload)
    check_ipv4(results, name, frame, 17, mac, ip, 8 + len(expected))
    src_port, dst_port, length, checksum = struct.unpack(">HHHH", frame[34:42])
    results.check(src_port == REGISTER_PORT and dst_port == port, f"{name} UDP ports",
                  f"{src_port} to {dst_port}, expected {REGISTER_PORT} to {port}")
    results.check(length == 8 + len(expected), f"{name} UDP length")
    segment = frame[34:34 + length]
    results.check(checksum != 0 and ef.udp_sum(HEAD_IP, ip, segment[:6] + b"\x00\x00" + segment[8:]) == checksum,
                  f"{name} UDP checksum", f"{checksum:04x}")
    results.check(segment[8:] == expected, f"{name} reply payload is the register engine's",
                  f"{segment[8:24].hex()} against {expected[:16].hex()}")
    return frame


def check_line(results, name, tx, seed, length):
    frame = check_wire(results, name, tx)
    if frame is None:
        return None
    check_ipv4(results, name, frame, 17, LINE_MAC, LINE_IP, 8 + length)
    _, dst_port, udp_length, checksum = struct.unpack(">HHHH", frame[34:42])
    results.check(dst_port == LINE_PORT and udp_length == 8 + length and checksum == 0,
                  f"{name} UDP port, length and zero checksum", frame[34:42].hex())
    results.check(frame[42:42 + length] == ef.pattern(seed, length), f"{name} line payload")
    return frame


def check_icmp(results, name, tx, request_frame):
    frame = check_wire(results, name, tx)
    if frame is None:
        return None
    total = struct.unpack(">H", request_frame[16:18])[0]
    message = request_frame[34:14 + total]
    check_ipv4(results, name, frame, 1, HOST_MAC, HOST_IP, len(message))
    reply = frame[34:34 + len(message)]
    results.check(reply[0:2] == b"\x00\x00", f"{name} echo reply type and code", reply[:2].hex())
    results.check(ip_checksum(reply + b"\x00" * (len(reply) % 2)) == 0, f"{name} ICMP checksum")
    results.check(reply[4:8] == message[4:8], f"{name} identifier and sequence",
                  f"{reply[4:8].hex()} against {message[4:8].hex()}")
    results.check(reply[8:] == message[8:], f"{name} echo data ({len(message) - 8} bytes)")
    return frame


def check_arp(results, name, tx):
    frame = check_wire(results, name, tx)
    if frame is None:
        return None
    expected = (HOST_MAC + HEAD_MAC + b"\x08\x06" +
                struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, HEAD_MAC, HEAD_IP, HOST_MAC, HOST_IP))
    results.check(frame[:42] == expected, f"{name} ARP reply", frame[:42].hex())
    return frame


def check_requests(results, name, delivered, expected):
    results.check(len(delivered) == len(expected), f"{name} requests delivered exactly once",
                  f"{len(delivered)} delivered, {len(expected)} expected")
    for index, (frame, mac, ip, port) in enumerate(expected):
        if index >= len(delivered):
            break
        got = delivered[index]
        total = struct.unpack(">H", frame[16:18])[0]
        results.check(got["payload"] == frame[42:14 + total], f"{name} request {index} bytes",
                      f"{len(got['payload'])} bytes delivered")
        results.check((got["mac"], got["ip"], got["port"]) == (mac, ip, port),
                      f"{name} request {index} requester address",
                      f"{got['mac'].hex()} {got['ip'].hex()} {got['port']}")


def expect_count(results, name, tx, count):
    return results.check(len(tx) == count, f"{name} frame count", f"{len(tx)} sent, {count} expected")


# ============================================================================
# Phases
# ============================================================================

def main():
    results = Results()
    path = sys.argv[1]
    if not os.path.exists(path):
        print(f"FAIL missing log {path}")
        print("0 passed, 1 failed")
        return 1
    phases, order, ended = read_log(path)
    results.check(ended, "simulation reached its end", "no END line, crash or time-out")
    frames = {name: entry["frame"] for name, entry in ef.build().items()}
    host = (HOST_MAC, HOST_IP, HOST_PORT)
    other = (OTHER_MAC, OTHER_IP, OTHER_PORT)

    def phase(name):
        present = results.check(name in phases, f"phase {name} ran")
        got = phases.get(name, {"tx": [], "req": [], "line": [], "count": {}, "check": []})
        for ok, text in got["check"]:
            results.check(ok, f"{name} {text}")
        return got

    def count(got, tag):
        value = got["count"].get(tag)
        results.check(value is not None, f"count {tag} logged")
        return value or (-1, -1, -1)

    # Traffic disabled
    got = phase("disabled")
    expect_count(results, "disabled", got["tx"], 0)
    results.check(not got["req"], "disabled no request delivered")
    results.check(count(got, "disabled") == (0, 0, 0), "disabled frames neither taken nor counted",
                  str(count(got, "disabled")))

    got = phase("arp")
    if expect_count(results, "arp", got["tx"], 1):
        check_arp(results, "arp", got["tx"][0])
    received, dropped, _ = count(got, "arp")
    results.check((received, dropped) == (2, 0), "arp counts", f"{received} received, {dropped} dropped")

    got = phase("icmp")
    if expect_count(results, "icmp", got["tx"], len(ef.ICMP_SIZES)):
        for tx, size in zip(got["tx"], ef.ICMP_SIZES):
            check_icmp(results, f"icmp {size}", tx, frames[f"icmp_{size}"])
    results.check(count(got, "icmp")[:2] == (7, 0), "icmp counts", str(count(got, "icmp")))

    got = phase("request")
    check_requests(results, "request", got["req"],
                   [(frames["req_host"], *host), (frames["req_other"], *other),
                    (frames["req_zero_sum"], *host)])
    if expect_count(results, "request", got["tx"], 3):
        check_reply(results, "request reply host", got["tx"][0], frames["req_host"], *host)
        check_reply(results, "request reply other", got["tx"][1], frames["req_other"], *other)
        check_reply(results, "request reply zero sum", got["tx"][2], frames["req_zero_sum"], *host)
    results.check(count(got, "request")[:2] == (11, 0), "request counts", str(count(got, "request")))

    got = phase("drops")
    expect_count(results, "drops", got["tx"], 0)
    results.check(not got["req"], "drops no request delivered")
    results.check(count(got, "drops")[:2] == (12, 5), "drops counted",
                  f"{count(got, 'drops')[:2]}, expected 12 received and 5 dropped")

    got = phase("lines")
    if expect_count(results, "lines", got["tx"], len(got["line"])):
        for tx, (seed, length, _) in zip(got["tx"], got["line"]):
            check_line(results, f"line {seed}", tx, seed, length)
    results.check(count(got, "lines")[2] == 4, "lines counted", str(count(got, "lines")))

    # Line first, then the reply
    got = phase("priority")
    check_requests(results, "priority", got["req"], [(frames["req_priority"], *host)])
    if expect_count(results, "priority", got["tx"], 3):
        check_line(results, "priority first", got["tx"][0], 5, 1048)
        check_line(results, "priority line before reply", got["tx"][1], 6, 408)
        check_reply(results, "priority reply after line", got["tx"][2], frames["req_priority"], *host)
    results.check(count(got, "priority")[2] == 6, "priority lines counted", str(count(got, "priority")))

    got = phase("line_disabled")
    expect_count(results, "line_disabled", got["tx"], 0)
    results.check(count(got, "line_disabled")[2] == 6, "line_disabled not counted as sent",
                  str(count(got, "line_disabled")))

    # Minimum frames queued behind a held request
    got = phase("flood")
    check_requests(results, "flood", got["req"], [(frames["req_flood"], *host)])
    if expect_count(results, "flood", got["tx"], 5):
        check_reply(results, "flood reply", got["tx"][0], frames["req_flood"], *host)
        check_arp(results, "flood arp", got["tx"][1])
        check_line(results, "flood held line", got["tx"][2], 8, 1048)
        check_arp(results, "flood arp behind the line", got["tx"][3])
        check_arp(results, "flood second arp behind the line", got["tx"][4])
    before, after = count(got, "flood_before"), count(got, "flood_after")
    results.check(after[:2] == (before[0] + ef.FLOOD_FRAMES + 20, before[1]), "flood every frame counted",
                  f"{before[:2]} before, {after[:2]} after {ef.FLOOD_FRAMES + 20} frames")

    # Receive reset
    got = phase("rx_reset")
    check_requests(results, "rx_reset", got["req"],
                   [(frames["req_rx_first"], *host), (frames["req_rx_next"], *host)])
    if expect_count(results, "rx_reset", got["tx"], 2):
        check_reply(results, "rx_reset first after release", got["tx"][0], frames["req_rx_first"], *host)
        check_reply(results, "rx_reset next", got["tx"][1], frames["req_rx_next"], *host)
    results.check(count(got, "rx_released")[:2] == (0, 0), "rx_reset counts cleared by receive reset",
                  str(count(got, "rx_released")[:2]))
    results.check(count(got, "rx_after")[:2] == (len(got["req"]), 0), "rx_reset counts restart from zero",
                  f"{count(got, 'rx_after')[:2]} after {len(got['req'])} requests")

    # Processing reset
    got = phase("proc_reset")
    check_requests(results, "proc_reset", got["req"],
                   [(frames["req_proc_first"], *host), (frames["req_proc_next"], *host)])
    if expect_count(results, "proc_reset", got["tx"], 2):
        check_reply(results, "proc_reset first after release", got["tx"][0], frames["req_proc_first"], *host)
        check_reply(results, "proc_reset next", got["tx"][1], frames["req_proc_next"], *host)
    before, after = count(got, "proc_before"), count(got, "proc_after")
    results.check(after[:2] == (before[0] + 3, before[1]), "proc_reset receive counts kept",
                  f"{before[:2]} before, {after[:2]} after")

    # Transmit reset
    got = phase("tx_reset")
    if expect_count(results, "tx_reset", got["tx"], 3):
        cut = got["tx"][0]
        results.check(frame_of(cut) is None, "tx_reset cut frame fails its FCS")
        results.check(len(cut["wire"]) < 8 + 1514 + 4, "tx_reset cut frame is short",
                      f"{len(cut['wire'])} bytes on the wire")
        results.check(cut["wire"][8:14] == HOST_MAC and cut["wire"][42:44] == b"\x00\x00",
                      "tx_reset cut frame is the echo reply", cut["wire"][:40].hex())
        check_arp(results, "tx_reset first after release", got["tx"][1])
        check_reply(results, "tx_reset next", got["tx"][2], frames["req_tx_next"], *host)

        # The queued echo reply took the identification in between
        cut_id = struct.unpack(">H", cut["wire"][26:28])[0]
        next_id = struct.unpack(">H", got["tx"][2]["wire"][26:28])[0]
        results.check((next_id - cut_id) & 0xFFFF == 2, "tx_reset queued reply built, then discarded",
                      f"identification {cut_id} cut, {next_id} next")
    check_requests(results, "tx_reset", got["req"], [(frames["req_tx_next"], *host)])

    # IP identification, restarted by the processing reset
    for first, last in (("arp", "rx_reset"), ("proc_reset", "proc_reset")):
        names = order[order.index(first):order.index(last) + 1] if first in order and last in order else []
        identities = []
        for name in names:
            for tx in phases[name]["tx"]:
                wire = tx["wire"]
                if len(wire) >= 8 + 34 and wire[20:22] == b"\x08\x00":
                    identities.append(struct.unpack(">H", wire[26:28])[0])
        steps = [(b - a) & 0xFFFF for a, b in zip(identities, identities[1:])]
        results.check(len(identities) >= 2 and all(step == 1 for step in steps),
                      f"IP identification increments from {first} to {last}", str(identities))

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a checker crash must read as a failure
        print(f"FAIL checker stopped: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(1)
