# ============================================================================
# hostnet.py
# Host-side Ethernet, IPv4 and UDP framing for the testbench
# ============================================================================

import struct

HEAD_MAC = bytes.fromhex("020000464c53")
HEAD_IP = bytes([192, 168, 1, 50])
HOST_MAC = bytes.fromhex("02000000aa01")
HOST_IP = bytes([192, 168, 1, 1])
REGISTER_PORT = 6000
HOST_PORT = 40000
LINE_PORT = 6001

REQUEST_MAGIC = 0x5245
REPLY_MAGIC = 0x5250
LINE_MAGIC = 0x4C4E
OP_READ = 1
OP_WRITE = 2


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def udp_frame(payload, src_port=HOST_PORT, dst_port=REGISTER_PORT, ident=0,
              src_mac=HOST_MAC, dst_mac=HEAD_MAC, src_ip=HOST_IP, dst_ip=HEAD_IP):
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), ident & 0xFFFF,
                                   0x4000, 64, 17, 0, src_ip, dst_ip))
    struct.pack_into(">H", header, 10, ip_checksum(header))
    frame = dst_mac + src_mac + b"\x08\x00" + bytes(header) + udp
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame


def register_request(session, sequence, operations, open_session=False):
    payload = struct.pack(">HBBHH", REQUEST_MAGIC, 1 if open_session else 0,
                          len(operations), session & 0xFFFF, sequence & 0xFFFF)
    for code, address, data in operations:
        payload += struct.pack(">BBHI", code, 0, address, data & 0xFFFFFFFF)
    return payload


def parse_frame(frame):
    """Returns (kind, fields) for a frame captured from the head."""
    if len(frame) < 14:
        return "short", {}
    ethertype = struct.unpack(">H", frame[12:14])[0]
    if ethertype == 0x0806:
        return "arp", {"frame": frame}
    if ethertype != 0x0800 or len(frame) < 42:
        return "other", {}
    header = frame[14:34]
    if ip_checksum(header) != 0:
        return "bad_ip_checksum", {}
    total_length = struct.unpack(">H", header[2:4])[0]
    protocol = header[9]
    if protocol == 1:
        return "icmp", {"frame": frame}
    if protocol != 17:
        return "other", {}
    src_port, dst_port, length = struct.unpack(">HHH", frame[34:40])
    payload = frame[42:42 + length - 8]
    if len(payload) != length - 8 or total_length != 20 + length:
        return "bad_length", {}
    magic = struct.unpack(">H", payload[:2])[0] if len(payload) >= 2 else 0
    fields = {"src_port": src_port, "dst_port": dst_port, "payload": payload,
              "dst_mac": frame[0:6], "src_mac": frame[6:12],
              "src_ip": header[12:16], "dst_ip": header[16:20]}
    if magic == LINE_MAGIC:
        return "line", fields
    if magic == REPLY_MAGIC:
        return "reply", fields
    return "udp", fields


def parse_reply(payload):
    magic, status, count, session, sequence = struct.unpack(">HBBHH", payload[:8])
    operations = []
    for i in range(count):
        code, op_status, address, data = struct.unpack(">BBHI", payload[8 + 8 * i:16 + 8 * i])
        operations.append((code, op_status, address, data))
    return {"status": status, "session": session, "sequence": sequence, "operations": operations}


# ============================================================================
# ARP and ICMP echo
# ============================================================================

BROADCAST_MAC = b"\xff" * 6
OTHER_MAC = bytes.fromhex("020000009999")


def counted_as(frame):
    """How the receive MAC counts a well-formed frame, by its destination."""
    if frame[0:6] == HEAD_MAC or frame[0] & 1:
        return "received"
    return "dropped"


def arp_request(target_ip, src_mac=HOST_MAC, src_ip=HOST_IP):
    arp = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, src_mac, src_ip, bytes(6), target_ip)
    frame = BROADCAST_MAC + src_mac + b"\x08\x06" + arp
    return frame + bytes(60 - len(frame))


def icmp_echo_request(identifier, sequence, payload, dst_ip=HEAD_IP, ident=0,
                      src_mac=HOST_MAC, dst_mac=HEAD_MAC, src_ip=HOST_IP):
    message = bytearray(struct.pack(">BBHHH", 8, 0, 0, identifier, sequence) + payload)
    struct.pack_into(">H", message, 2, ip_checksum(pad_even(message)))
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(message), ident & 0xFFFF,
                                   0x4000, 64, 1, 0, src_ip, dst_ip))
    struct.pack_into(">H", header, 10, ip_checksum(header))
    frame = dst_mac + src_mac + b"\x08\x00" + bytes(header) + bytes(message)
    return frame + bytes(max(0, 60 - len(frame)))


def pad_even(data):
    return bytes(data) + (b"\x00" if len(data) % 2 else b"")


def parse_arp(frame):
    fields = struct.unpack(">HHBBH6s4s6s4s", frame[14:42])
    names = ("htype", "ptype", "hlen", "plen", "operation", "sha", "spa", "tha", "tpa")
    parsed = dict(zip(names, fields))
    parsed.update({"dst_mac": frame[0:6], "src_mac": frame[6:12]})
    return parsed


def parse_icmp(frame):
    """Fields of an ICMP message and whether its IP and ICMP checksums hold."""
    header = frame[14:34]
    total_length = struct.unpack(">H", header[2:4])[0]
    message = frame[34:14 + total_length]
    kind, code, checksum, identifier, sequence = struct.unpack(">BBHHH", message[:8])
    return {"type": kind, "code": code, "identifier": identifier, "sequence": sequence,
            "payload": message[8:], "ip_checksum_ok": ip_checksum(header) == 0,
            "icmp_checksum_ok": ip_checksum(pad_even(message)) == 0,
            "ttl": header[8], "flags": struct.unpack(">H", header[6:8])[0] >> 13,
            "src_ip": header[12:16], "dst_ip": header[16:20],
            "dst_mac": frame[0:6], "src_mac": frame[6:12]}
