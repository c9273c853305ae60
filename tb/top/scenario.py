#!/usr/bin/env python3
# ============================================================================
# scenario.py
# Builds stimulus files for one top-level testbench case
# ============================================================================

import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flsmodel import regproto, scene, tables  # noqa: E402
import hostnet  # noqa: E402

OPERATIONS_PER_REQUEST = 64


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    case.setdefault("sound_speed", 1500.0)
    case.setdefault("first_bin", 20)
    case.setdefault("shift", 0)
    case.setdefault("noise_rms", 1.0)
    case.setdefault("seed", 1)
    case.setdefault("ping_period", 8)
    case.setdefault("selection", 0xFFFFFFFF)
    case.setdefault("plusargs", [])
    case.setdefault("table_overrides", {})
    return case


def table_set_for(spec, case):
    table_set = tables.nominal(spec.get("sound_speed", case["sound_speed"]),
                               spec.get("first_bin", case["first_bin"]),
                               spec.get("shift", case["shift"]))
    for key, value in spec.get("table_overrides", {}).items():
        if key == "delay":
            for element, sector, delay in value:
                table_set.delays[element, sector] = delay
        elif key == "gain":
            for element, gain in value:
                table_set.gain[element] = gain
        elif key == "gain_all":
            table_set.gain[:] = value
        elif key == "shading_all":
            table_set.shading[:, :] = value
        else:
            raise ValueError("unknown table override %s" % key)
    return table_set


def case_tables(case):
    return table_set_for(case, case)


def case_table_sets(case):
    """Table sets named by the case, default the single set of the case itself."""
    if "tables" in case:
        return [table_set_for(spec, case) for spec in case["tables"]]
    return [case_tables(case)]


def case_samples(case):
    targets = []
    for target in case["targets"]:
        arrival = scene.arrival_for_hop(target["hop"]) if "hop" in target else target["arrival"]
        options = {key: target[key] for key in ("bandwidth", "frequency") if key in target}
        targets.append(scene.Target(bearing=target["bearing"], arrival=arrival,
                                    amplitude=target.get("amplitude", 800.0), **options))
    samples = scene.element_samples(targets, case["n_samples"], seed=case["seed"],
                                    noise_rms=case["noise_rms"], sound_speed=case["sound_speed"])
    if "ramp" in case:
        # Ramp data: element e carries (n + 7e) mod 4096 as a signed 12-bit value
        n = np.arange(case["n_samples"])[None, :]
        e = np.arange(128)[:, None]
        samples = ((n * case["ramp"] + 7 * e) % 4096 + 2048) % 4096 - 2048
    return samples


def table_entries(table_set):
    entries = [(regproto.gain_address(e), int(table_set.gain[e])) for e in range(128)]
    for s in range(6):
        entries += [(regproto.delay_address(e, s), int(table_set.delays[e, s])) for e in range(128)]
        entries += [(regproto.shading_address(k, s), int(table_set.shading[k, s])) for k in range(15)]
    entries += [(regproto.sigma_address(beta), int(table_set.sigma[beta])) for beta in range(96)]
    entries += [(0x3200, int(table_set.first_bin)), (0x3201, int(table_set.shift))]
    return entries


def table_operations(table_set, base=None):
    """Writes of every entry, or of the entries that differ from base."""
    entries = table_entries(table_set)
    if base is not None:
        previous = dict(table_entries(base))
        entries = [(address, value) for address, value in entries if previous[address] != value]
    return [(hostnet.OP_WRITE, address, value) for address, value in entries]


def network_operations(case):
    mac = hostnet.HOST_MAC
    control = 0x4 | (0x1 if case.get("internal_ping", True) else 0) | \
        (0x2 if case.get("external_ping", False) else 0)
    return [
        (hostnet.OP_WRITE, 0x0013, int.from_bytes(mac[:2], "big")),
        (hostnet.OP_WRITE, 0x0014, int.from_bytes(mac[2:], "big")),
        (hostnet.OP_WRITE, 0x0015, int.from_bytes(hostnet.HOST_IP, "big")),
        (hostnet.OP_WRITE, 0x0016, hostnet.LINE_PORT),
        (hostnet.OP_WRITE, 0x0003, case["ping_period"]),
        (hostnet.OP_WRITE, 0x0005, case["selection"]),
        (hostnet.OP_WRITE, 0x0002, control),
    ]


def write_samples(samples, out_dir):
    for board in range(4):
        path = os.path.join(out_dir, "board%d.hex" % board)
        with open(path, "w") as handle:
            for n in range(samples.shape[1]):
                word = 0
                for element in range(32):
                    word |= (int(samples[32 * board + element, n]) & 0xFFF) << (12 * element)
                handle.write("%096x\n" % word)


class HostScript:
    def __init__(self):
        self.lines = []
        self.sequence = 100
        self.ident = 0
        self.replies = 0
        self.expectations = []
        self.network = []
        self.mdio = []
        self.sent = []
        self.count_reads = []
        self.tx_access = None

    def request(self, operations, expect=None, open_session=False):
        self.ident += 1
        self.sequence += 1
        command = "send " if open_session else "send_session "
        frame = hostnet.udp_frame(
            hostnet.register_request(0, self.sequence, operations, open_session=open_session),
            ident=self.ident)
        self.lines.append(command + frame.hex())
        self.sent.append(frame)
        self.replies += 1
        self.lines.append("wait_replies %d 200000" % self.replies)
        expected = {"sequence": self.sequence & 0xFFFF, "status": 0,
                    "operations": [[0, None, 0] for _ in operations], "open": open_session}
        if expect is not None:
            expected["status"] = expect.get("status", 0)
            expected["operations"] = expect.get("operations", expected["operations"])
        self.expectations.append(expected)

    def unanswered(self, operations, replies=0):
        """A request whose reply is lost to a reset, or may be."""
        self.ident += 1
        self.sequence += 1
        frame = hostnet.udp_frame(hostnet.register_request(0, self.sequence, operations), ident=self.ident)
        self.lines.append("send_session " + frame.hex())
        self.sent.append(frame)
        self.expectations.append({"sequence": self.sequence & 0xFFFF, "replies": replies, "open": False,
                                  "status": 0, "operations": [[0, None, 0] for _ in operations]})

    def injected(self, operations, expect=None, answered=True):
        """A request that the testbench drives onto a port, returned as bytes."""
        self.ident += 1
        self.sequence += 1
        payload = hostnet.register_request(0, self.sequence, operations)
        expected = {"sequence": self.sequence & 0xFFFF, "status": 0,
                    "operations": [[0, None, 0] for _ in operations], "open": False}
        if expect is not None:
            expected["status"] = expect.get("status", 0)
            expected["operations"] = expect.get("operations", expected["operations"])
        if not answered:
            expected["replies"] = [0, 1]
        self.expectations.append(expected)
        return payload, hostnet.udp_frame(payload, ident=self.ident)

    def requests(self, operations):
        for i in range(0, len(operations), OPERATIONS_PER_REQUEST):
            self.request(operations[i:i + OPERATIONS_PER_REQUEST])

    def frame_counts(self):
        """Receive and drop count steps between successive reads of the frame counts."""
        steps = []
        for (before, start), (after, end) in zip(self.count_reads, self.count_reads[1:]):
            kinds = [hostnet.counted_as(frame) for frame in self.sent[start:end]]
            steps.append({"before": before & 0xFFFF, "after": after & 0xFFFF,
                          "received": kinds.count("received"), "dropped": kinds.count("dropped")})
        return steps


# ============================================================================
# Minimum-frame flood
# ============================================================================

FRAME_COUNTS_REGISTER = 0x0018
IDENTITY = 0x464C5301


def flood(host, step):
    """Back-to-back minimum frames at line rate, then register requests in the same burst."""
    frames = []
    for _ in range(step["repeat"]):
        for symbol in step["pattern"]:
            if symbol in "HO":
                target = hostnet.HEAD_IP if symbol == "H" else bytes([192, 168, 1, 100 + len(frames) % 100])
                frames.append((0, hostnet.arp_request(target)))
                host.network.append({"kind": "arp", "target_ip": list(target), "answered": symbol == "H"})
            elif symbol == "F":
                host.ident += 1
                payload = hostnet.register_request(0, len(frames), [(hostnet.OP_READ, 0, 0)])
                frames.append((0, hostnet.udp_frame(payload, ident=host.ident, dst_mac=hostnet.OTHER_MAC)))
            else:
                raise ValueError("unknown flood symbol %s" % symbol)
    for _ in range(step.get("requests", 0)):
        host.ident += 1
        host.sequence += 1
        payload = hostnet.register_request(0, host.sequence, [(hostnet.OP_READ, 0x0000, 0)])
        frames.append((1, hostnet.udp_frame(payload, ident=host.ident)))
        host.replies += 1
        host.expectations.append({"sequence": host.sequence & 0xFFFF, "status": 0, "open": False,
                                  "operations": [[0, IDENTITY, 0xFFFFFFFF]]})
    if any(len(frame) != 60 for _, frame in frames):
        raise ValueError("flood frame other than 60 bytes")
    host.lines.append("burst %d %s" % (len(frames), " ".join("%d %s" % (patch, frame.hex())
                                                             for patch, frame in frames)))
    host.sent += [frame for _, frame in frames]
    answered = sum(1 for item in host.network if item["answered"])
    timeout = step.get("timeout_ns", 2000000)
    host.lines.append("wait_network %d %d" % (answered, timeout))
    host.lines.append("wait_replies %d %d" % (host.replies, timeout))


# ============================================================================
# ARP, ICMP, flash and MDIO steps
# ============================================================================

FLASH_REGISTER = 0x0030
MDIO_REGISTER = 0x0020
FLASH_SELECT = 0x100
FLASH_READ_MASK = 0x800001FF
MDIO_READ_MASK = 0x8000FFFF
MDIO_SETTLE_NS = 80000


def flash_array_byte(address):
    return (address * 37 + (address >> 8) * 11 + 5) & 0xFF


def flash_transaction(host, sent, expected):
    """One SPI transaction, a byte per request, each reading back the byte before."""
    for index, byte in enumerate(sent + [None]):
        operations = [(hostnet.OP_READ, FLASH_REGISTER, 0)]
        operations.append((hostnet.OP_WRITE, FLASH_REGISTER,
                           0 if byte is None else FLASH_SELECT | byte))
        check = [0, None, 0] if index == 0 else [0, FLASH_SELECT | expected[index - 1], FLASH_READ_MASK]
        host.request(operations, {"status": 0, "operations": [check, [0, None, 0]]})
        host.lines[-1] = host.lines[-1].replace("wait_replies", "wait_replies_fast")
        host.expectations[-1]["check"] = "flash" if index > 0 else "flash_start"
    host.request([(hostnet.OP_READ, FLASH_REGISTER, 0)],
                 {"status": 0, "operations": [[0, 0, 0x80000100]]})
    host.expectations[-1]["check"] = "flash_release"


def host_interface_step(host, step):
    action = step["do"]
    if action == "arp":
        target = bytes(step["target_ip"])
        host.lines.append("send " + hostnet.arp_request(target).hex())
        host.sent.append(hostnet.arp_request(target))
        host.network.append({"kind": "arp", "target_ip": list(target),
                             "answered": target == hostnet.HEAD_IP})
    elif action == "icmp":
        destination = bytes(step.get("dst_ip", list(hostnet.HEAD_IP)))
        payload = bytes((7 * i + step["sequence"]) & 0xFF for i in range(step["length"]))
        host.ident += 1
        frame = hostnet.icmp_echo_request(step["identifier"], step["sequence"], payload,
                                          dst_ip=destination, ident=host.ident)
        host.lines.append("send " + frame.hex())
        host.sent.append(frame)
        host.network.append({"kind": "icmp", "identifier": step["identifier"],
                             "sequence": step["sequence"], "payload": payload.hex(),
                             "answered": destination == hostnet.HEAD_IP})
    elif action == "wait_network":
        host.lines.append("wait_network %d %d" % (step["count"], step.get("timeout_ns", 200000)))
    elif action == "flash_read_id":
        flash_transaction(host, [0x9F, 0, 0, 0], [0, 0x5A, 0x40, 0x18])
    elif action == "flash_read":
        address, length = step["address"], step["length"]
        sent = [0x03, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF] + [0] * length
        contents = {address + i: flash_array_byte(address + i) for i in range(length)}
        if "program" in step:
            for i, byte in enumerate(step["program"]["data"]):
                if step["program"]["address"] + i in contents:
                    contents[step["program"]["address"] + i] &= byte
        expected = [0] * 4 + [contents[address + i] for i in range(length)]
        flash_transaction(host, sent, expected)
    elif action == "flash_status":
        flash_transaction(host, [0x05, 0], [0, step["expect"]])
    elif action == "flash_program":
        address, data = step["address"], step["data"]
        flash_transaction(host, [0x06], [0])
        flash_transaction(host, [0x05, 0], [0, 0x02])
        sent = [0x02, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF] + data
        flash_transaction(host, sent, [0] * len(sent))
    elif action == "wait_mdio_frame":
        host.lines.append("wait_mdio_frame %d" % step.get("timeout_ns", 1000000))
    elif action == "mdio":
        write = bool(step.get("write", False))
        command = 1 << 31 | write << 30 | step.get("phy", 0) << 21 | step["register"] << 16 | \
            step.get("data", 0)
        host.request([(hostnet.OP_WRITE, MDIO_REGISTER, command)])
        host.lines.append("delay %d" % MDIO_SETTLE_NS)
        expected = [0, None, 0] if write else [0, step["expect"], MDIO_READ_MASK]
        host.request([(hostnet.OP_READ, MDIO_REGISTER, 0)], {"status": 0, "operations": [expected]})
        host.expectations[-1]["check"] = "mdio"
        host.mdio.append({"phy": step.get("phy", 0), "register": step["register"], "write": write,
                          "data": step.get("data", 0) if write else step["expect"],
                          "during_sequencer": bool(step.get("during_sequencer", False))})
    else:
        return False
    return True


def default_steps(case):
    # Traffic is enabled only after the PHY settings read back, some time
    # after the PHY sees them written
    return [{"do": "wait_init"}, {"do": "delay", "ns": 60000}, {"do": "open"},
            {"do": "tables", "set": 0}, {"do": "network"}, {"do": "commit"},
            {"do": "wait_lines", "count": case["lines"],
             "timeout_ns": case.get("lines_timeout_ns", 2000000)}]


def injected_access(host, step, out_dir):
    """Bytes of a request driven in the first cycle after a domain reset."""
    action = step["do"]
    operations = [tuple(operation) for operation in step.get("operations", [])]
    path = os.path.join(out_dir, action + ".hex")
    if action == "proc_access":
        # Straight onto the register engine, so the reply never reaches the
        # wire while the PHY is held in reset after the processing reset
        payload, _ = host.injected(operations, step.get("expect"), answered=False)
        data = payload
    elif action == "phy_access":
        # One copy while traffic is still held off after the PHY reset, which
        # must go unanswered, then one in the first cycle the MAC takes
        _, closed = host.injected(operations, {"status": 0})
        host.expectations[-1]["replies"] = 0
        closed_path = os.path.join(out_dir, "phy_access_closed.hex")
        with open(closed_path, "w") as handle:
            handle.write("\n".join("%02x" % byte for byte in closed) + "\n")
        _, data = host.injected(operations, step.get("expect"))
        host.replies += 1
        host.lines.append("wait_replies %d %d" % (host.replies, step.get("timeout_ns", 3000000)))
        with open(path, "w") as handle:
            handle.write("\n".join("%02x" % byte for byte in data) + "\n")
        return ["+phy_access=%s" % path, "+phy_access_closed=%s" % closed_path]
    elif action == "eth_tx_access":
        # A frame of the head's own, offered at the transmit FIFO read side
        data = hostnet.udp_frame(b"TX" + bytes(range(14)), src_port=hostnet.REGISTER_PORT,
                                 dst_port=hostnet.HOST_PORT, src_mac=hostnet.HEAD_MAC,
                                 dst_mac=hostnet.HOST_MAC, src_ip=hostnet.HEAD_IP, dst_ip=hostnet.HOST_IP)
        host.tx_access = data.hex()
    else:
        _, data = host.injected(operations, step.get("expect"))
        host.replies += 1
        host.lines.append("wait_replies %d %d" % (host.replies, step.get("timeout_ns", 3000000)))
    with open(path, "w") as handle:
        handle.write("\n".join("%02x" % byte for byte in data) + "\n")
    return ["+%s=%s" % (action, path)]


# ============================================================================
# Link loss steps
# ============================================================================

LINK_CONTROL = 0x0008
BOARD_STATUS = 0x0009
BOARD_STATUS_MASK = 0x0000FF03


def link_loss_plusargs(case):
    """Bad tags from one board and the first-cycle frame after each relock."""
    if "link_loss" not in case:
        return []
    spec = case["link_loss"]
    plusargs = ["+b%d_bad_tag_sample=%d" % (spec["bad_tag_board"], spec["bad_tag_sample"])]
    if spec.get("access"):
        plusargs.append("+link_access=%d" % sum(1 << board for board in spec["access"]))
    return plusargs


def build(case_path, out_dir):
    case = load_case(case_path)
    os.makedirs(out_dir, exist_ok=True)
    table_sets = case_table_sets(case)
    samples = case_samples(case)
    write_samples(samples, out_dir)
    np.save(os.path.join(out_dir, "samples.npy"), samples)

    host = HostScript()
    plusargs = []
    for step in case.get("steps", default_steps(case)):
        action = step["do"]
        if action == "wait_init":
            host.lines.append("wait_init %d" % step.get("timeout_ns", case.get("init_timeout_ns", 3000000)))
        elif action in ("delay", "reset_dut"):
            host.lines.append("%s %d" % (action, step["ns"]))
        elif action in ("wait_enable", "wait_delays"):
            host.lines.append("%s %d" % (action, step.get("timeout_ns", 3000000)))
        elif action == "clear_delays":
            host.lines.append("clear_delays")
        elif action == "open":
            host.request([], open_session=True)
        elif action == "tables":
            base = table_sets[step["base"]] if "base" in step else None
            host.requests(table_operations(table_sets[step["set"]], base))
        elif action == "network":
            host.requests(network_operations(case))
        elif action == "commit":
            host.request([(hostnet.OP_WRITE, 0x0004, 1)], step.get("expect"))
        elif action == "request":
            host.request([tuple(operation) for operation in step["operations"]], step.get("expect"))
        elif action == "wait_lines":
            host.lines.append("wait_lines %d %d" % (step["count"], step.get("timeout_ns", 2000000)))
        elif action == "reads":
            host.request([(hostnet.OP_READ, step["address"] + i, 0) for i in range(step["count"])])
        elif action == "unanswered":
            host.unanswered([tuple(operation) for operation in step["operations"]], step.get("replies", 0))
        elif action in ("proc_access", "eth_rx_access", "eth_rx_request_access", "eth_tx_access", "phy_access"):
            plusargs += injected_access(host, step, out_dir)
        elif action == "counts":
            host.request([(hostnet.OP_READ, FRAME_COUNTS_REGISTER, 0)])
            host.count_reads.append((host.sequence, len(host.sent)))
        elif action == "flood":
            flood(host, step)
        elif action == "force_relock":
            host.request([(hostnet.OP_WRITE, LINK_CONTROL, 1 << step["board"])])
        elif action == "board_status":
            expected = [[0, value, BOARD_STATUS_MASK] for value in step["expect"]]
            host.request([(hostnet.OP_READ, BOARD_STATUS + board, 0) for board in range(4)],
                         {"status": 0, "operations": expected})
        elif host_interface_step(host, step):
            pass
        else:
            raise ValueError("unknown step %s" % action)
    host.lines.append("finish")
    with open(os.path.join(out_dir, "script.txt"), "w") as handle:
        handle.write("\n".join(host.lines) + "\n")
    with open(os.path.join(out_dir, "expected_replies.json"), "w") as handle:
        json.dump(host.expectations, handle, indent=1)
    with open(os.path.join(out_dir, "expected_host.json"), "w") as handle:
        json.dump({"network": host.network, "mdio": host.mdio, "frame_counts": host.frame_counts(),
                   "tx_access": host.tx_access}, handle, indent=1)

    plusargs += ["+script=%s" % os.path.join(out_dir, "script.txt"),
                 "+capture=%s" % os.path.join(out_dir, "capture.txt"),
                 "+timeline=%s" % os.path.join(out_dir, "timeline.txt"),
                 "+timeout_ns=%d" % case.get("timeout_ns", 20000000)]
    for board in range(4):
        plusargs.append("+b%d_samples=%s" % (board, os.path.join(out_dir, "board%d.hex" % board)))
    plusargs += link_loss_plusargs(case)
    plusargs += case["plusargs"]
    plusargs.append("+mdio_log=%s" % os.path.join(out_dir, "mdio.txt"))
    if "ping_edges_ns" in case:
        with open(os.path.join(out_dir, "ping_edges.txt"), "w") as handle:
            handle.write("".join("%d\n" % edge for edge in sorted(case["ping_edges_ns"])))
        plusargs.append("+ping_edges=%s" % os.path.join(out_dir, "ping_edges.txt"))
    with open(os.path.join(out_dir, "plusargs.txt"), "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    with open(os.path.join(out_dir, "case.json"), "w") as handle:
        json.dump(case, handle, indent=1)


if __name__ == "__main__":
    build(sys.argv[1], sys.argv[2])
