# ============================================================================
# eth_frames.py
# Receive frames and expected outcomes for eth_core
# ============================================================================

import os
import struct
import sys
import zlib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "top"))

from hostnet import (HEAD_IP, HEAD_MAC, HOST_IP, HOST_MAC, HOST_PORT, LINE_PORT,  # noqa: E402
                     OP_READ, OP_WRITE, REGISTER_PORT, ip_checksum, register_request)

BROADCAST = b"\xff" * 6
OTHER_MAC = bytes.fromhex("02000000bb02")
OTHER_IP = bytes([192, 168, 1, 9])
OTHER_PORT = 51000
FOREIGN_MAC = bytes.fromhex("020000009999")
LINE_MAC = bytes.fromhex("02000000cc03")
LINE_IP = bytes([192, 168, 1, 20])


# ============================================================================
# Framing
# ============================================================================

def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def pad(frame):
    return frame + bytes(max(0, 60 - len(frame)))


def ipv4(proto, body, src_ip, dst_ip, ident=0x100, bad_sum=False):
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(body), ident,
                                   0x4000, 64, proto, 0, src_ip, dst_ip))
    struct.pack_into(">H", header, 10, ip_checksum(header) ^ (0x0100 if bad_sum else 0))
    return bytes(header) + body


def udp_sum(src_ip, dst_ip, segment):
    pseudo = src_ip + dst_ip + struct.pack(">BBH", 0, 17, len(segment))
    data = pseudo + segment + (b"\x00" if len(segment) % 2 else b"")
    total = ip_checksum(data)
    return 0xFFFF if total == 0 else total


def udp(payload, src_mac=HOST_MAC, src_ip=HOST_IP, src_port=HOST_PORT, dst_mac=HEAD_MAC,
        dst_ip=HEAD_IP, dst_port=REGISTER_PORT, checksum="good", bad_ip_sum=False):
    segment = bytearray(struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload)
    if checksum == "good":
        struct.pack_into(">H", segment, 6, udp_sum(src_ip, dst_ip, bytes(segment)))
    elif checksum == "bad":
        struct.pack_into(">H", segment, 6, udp_sum(src_ip, dst_ip, bytes(segment)) ^ 0x0010)
    ip = ipv4(17, bytes(segment), src_ip, dst_ip, bad_sum=bad_ip_sum)
    return pad(dst_mac + src_mac + b"\x08\x00" + ip)


def arp_request(target_ip, sender_mac=HOST_MAC, sender_ip=HOST_IP):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, sender_mac, sender_ip,
                       bytes(6), target_ip)
    return pad(BROADCAST + sender_mac + b"\x08\x06" + body)


def icmp_echo(identifier, sequence, data, bad_sum=False):
    message = bytearray(struct.pack(">BBHHH", 8, 0, 0, identifier, sequence) + data)
    struct.pack_into(">H", message, 2, ip_checksum(bytes(message) + b"\x00" * (len(message) % 2))
                     ^ (0x0004 if bad_sum else 0))
    return pad(HEAD_MAC + HOST_MAC + b"\x08\x00" + ipv4(1, bytes(message), HOST_IP, HEAD_IP))


def pattern(seed, length):
    return bytes((seed + 11 * i + (i >> 8)) & 0xFF for i in range(length))


def request(sequence, operations):
    ops = [(OP_WRITE if k % 2 else OP_READ, 0x10 + k, 0x1000 * sequence + k) for k in range(operations)]
    return register_request(0x77, sequence, ops)


def echo_reply(payload):
    return (b"\x52\x50" + payload[2:])[:1023]


# ============================================================================
# Receive frames by name
# ============================================================================

ICMP_SIZES = (0, 32, 33, 1472)

# Minimum frames queued behind a held request, 2,880 bytes of the receive FIFO
FLOOD_FRAMES = 48


def build():
    frames = {}

    def add(name, frame, bad_fcs=False, error_at=None):
        check = fcs(frame)
        if bad_fcs:
            check = bytes([check[0] ^ 0x01]) + check[1:]
        frames[name] = {"frame": frame, "wire": b"\x55" * 7 + b"\xd5" + frame + check,
                        "error_at": None if error_at is None else 8 + error_at}

    add("arp_head", arp_request(HEAD_IP))
    add("arp_other", arp_request(bytes([192, 168, 1, 77])))
    for k, size in enumerate(ICMP_SIZES):
        add(f"icmp_{size}", icmp_echo(0x1230 + k, k + 1, pattern(k, size)))
    add("icmp_bad_sum", icmp_echo(0x1240, 9, pattern(9, 32), bad_sum=True))

    add("req_host", udp(request(1, 2)))
    add("req_other", udp(request(2, 3), src_mac=OTHER_MAC, src_ip=OTHER_IP, src_port=OTHER_PORT))
    add("req_zero_sum", udp(request(3, 1), checksum="zero"))
    add("req_bad_udp", udp(request(4, 1), checksum="bad"))

    add("drop_fcs", udp(request(5, 1)), bad_fcs=True)
    add("drop_rx_er", udp(request(6, 1)), error_at=30)
    add("drop_runt", (HEAD_MAC + HOST_MAC + b"\x08\x00" + bytes(45)))
    add("drop_long", HEAD_MAC + HOST_MAC + b"\x88\xb5" + bytes(1501))
    add("drop_foreign", udp(request(7, 1), dst_mac=FOREIGN_MAC))
    add("drop_ip_sum", udp(request(8, 1), bad_ip_sum=True))

    add("req_priority", udp(request(10, 4)))
    add("req_rx_cut", udp(request(11, 40)))
    add("req_rx_first", udp(request(12, 2)))
    add("req_rx_next", udp(request(13, 2)))
    add("req_proc_cut", udp(request(14, 64)))
    add("req_proc_first", udp(request(15, 2)))
    add("req_proc_next", udp(request(16, 2)))
    add("icmp_tx_cut", icmp_echo(0x1250, 20, pattern(20, 1472)))
    add("icmp_tx_queued", icmp_echo(0x1251, 21, b""))
    add("arp_tx_first", arp_request(HEAD_IP))
    add("req_tx_next", udp(request(17, 2)))
    add("req_flood", udp(request(18, 1)))
    return frames


def write(out):
    frames = build()
    os.makedirs(out, exist_ok=True)
    address = 0
    with open(os.path.join(out, "rx_frames.mem"), "w") as memory, \
         open(os.path.join(out, "rx_frames.svh"), "w") as header:
        header.write("// Generated by eth_frames.py\n")
        for index, (name, entry) in enumerate(frames.items()):
            wire = entry["wire"]
            for k, value in enumerate(wire):
                error = 1 if k == entry["error_at"] else 0
                memory.write(f"{(error << 8) | value:03x}\n")
            header.write(f"localparam int F_{name.upper():16s} = {index};\n")
            entry["start"] = address
            address += len(wire)
        header.write(f"localparam int FRAME_COUNT = {len(frames)};\n")
        header.write(f"localparam int FLOOD_FRAMES = {FLOOD_FRAMES};\n")
        header.write(f"localparam int WIRE_WORDS = {address};\n")
    with open(os.path.join(out, "rx_index.mem"), "w") as index_file:
        for entry in frames.values():
            index_file.write(f"{entry['start']:08x}{len(entry['wire']):08x}\n")


if __name__ == "__main__":
    write(sys.argv[1])
