#!/usr/bin/env python3
"""Ethernet MAC test frames"""

import argparse
import random
import struct
import sys
import zlib

BOARD_MAC = bytes.fromhex("02534c000001")
BOARD_IP = bytes([192, 168, 10, 10])
REGISTER_PORT = 21324
BROADCAST = b"\xff" * 6
PREAMBLE = b"\x55" * 7 + b"\xd5"
PRIORITY = ["readout", "arp", "response", "echo"]

# Words of a readout event, 42 in the golden image and 44 in the field image
event_words = 42


def checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def fcs(data):
    return struct.pack("<I", zlib.crc32(data))


def ethernet(destination, source, ether_type, payload, pad=True):
    frame = destination + source + struct.pack("!H", ether_type) + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame


def ipv4(source, destination, protocol, payload, ihl=5, flags=0x4000, ttl=64, fix_checksum=True,
         total=None, identification=0):
    options = bytes(4 * (ihl - 5))
    length = 4 * ihl + len(payload) if total is None else total
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, length, identification, flags, ttl, protocol, 0,
                         source, destination) + options
    if fix_checksum:
        header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    return header + payload


def udp(source_port, destination_port, payload, length=None):
    length = 8 + len(payload) if length is None else length
    return struct.pack("!HHHH", source_port, destination_port, length, 0) + payload


def icmp(kind, code, identifier, sequence, data, good=True):
    message = struct.pack("!BBHHH", kind, code, 0, identifier, sequence) + data
    value = checksum(message) if good else checksum(message) ^ 0x0101
    return message[:2] + struct.pack("!H", value) + message[4:]


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, sender_mac, sender_ip, target_mac,
                       target_ip)


def arp_reply(sender_mac, sender_ip, board_mac=BOARD_MAC, board_ip=BOARD_IP):
    return ethernet(sender_mac, board_mac, 0x0806, arp(2, board_mac, board_ip, sender_mac, sender_ip))


def udp_frame(host_mac, host_ip, payload, port=40000, destination_port=REGISTER_PORT):
    return ethernet(BOARD_MAC, host_mac, 0x0800, ipv4(host_ip, BOARD_IP, 17, udp(port, destination_port, payload)))


# Receive side
def receive_cases(rng):
    """Yield (name, line bytes, error index, gap, outcome) in order, and hold/release/check directives."""
    host_mac = bytes.fromhex("a0b1c2d3e4f5")
    host_ip = bytes([192, 168, 10, 1])
    other_mac = bytes.fromhex("02534c000002")
    other_ip = bytes([192, 168, 10, 11])

    def data(count):
        return bytes(rng.randrange(256) for _ in range(count))

    def slot(frame, echo, mac, ip, port, payload):
        return ("slot", echo, mac, ip, port, payload)

    def good_udp(payload, port=40000, mac=host_mac, ip=host_ip):
        return udp_frame(mac, ip, payload, port), slot(None, 0, mac, ip, port, payload)

    def good_echo(length, good=True):
        message = icmp(8, 0, rng.randrange(65536), rng.randrange(65536), data(length - 8), good)
        frame = ethernet(BOARD_MAC, host_mac, 0x0800, ipv4(host_ip, BOARD_IP, 1, message))
        return frame, slot(None, 1, host_mac, host_ip, 0, message)

    def send(name, frame, outcome, gap=12, error=-1, preamble=PREAMBLE, with_fcs=None):
        line = preamble + frame + (fcs(frame) if with_fcs is None else with_fcs)
        return ("frame", name, line, error, gap, outcome)

    cases = []

    # Good frames
    frame, outcome = good_udp(struct.pack("!III", 0x0100_0003, 7, 0x1234_0000))
    cases.append(send("udp query", frame, outcome))
    frame, outcome = good_udp(data(5), port=50001)
    cases.append(send("udp 5 bytes", frame, outcome))
    frame, outcome = good_udp(data(1472), port=50002)
    cases.append(send("udp 1472 bytes", frame, outcome))
    frame, outcome = good_echo(64)
    cases.append(send("echo 64 bytes", frame, outcome, gap=400))
    frame, outcome = good_echo(8 + 33)
    cases.append(send("echo odd length", frame, outcome, gap=2))
    frame, outcome = good_echo(1472)
    cases.append(send("echo 1472 bytes", frame, outcome))
    request = ethernet(BROADCAST, host_mac, 0x0806, arp(1, host_mac, host_ip, bytes(6), BOARD_IP))
    cases.append(send("arp broadcast", request, ("arp", host_mac, host_ip)))
    cases.append(("check",))
    request = ethernet(BOARD_MAC, other_mac, 0x0806, arp(1, other_mac, other_ip, BOARD_MAC, BOARD_IP))
    cases.append(send("arp unicast", request, ("arp", other_mac, other_ip)))
    frame, outcome = good_udp(data(40), port=50003)
    cases.append(send("udp start delimiter only", frame, outcome, preamble=b"\xd5", gap=1))
    frame, outcome = good_udp(data(41), port=50004)
    cases.append(send("udp long preamble", frame, outcome, preamble=b"\x55" * 10 + b"\xd5"))
    frame = ethernet(BOARD_MAC, host_mac, 0x0800,
                     ipv4(host_ip, BOARD_IP, 17, udp(50005, REGISTER_PORT, data(20)), flags=0))
    cases.append(send("udp without DF", frame, slot(None, 0, host_mac, host_ip, 50005, frame[42:62])))
    cases.append(("check",))

    # Bad frames
    reject = ("reject",)
    frame, _ = good_udp(data(30))
    cases.append(send("bad fcs", frame, reject, with_fcs=bytes(a ^ b for a, b in zip(fcs(frame), b"\x00\x01\x00\x00"))))
    cases.append(send("receive error", frame, reject, error=40))
    for index in range(len(PREAMBLE)):
        cases.append(send(f"receive error on line byte {index}", frame, reject, error=index))
    short = ethernet(BOARD_MAC, host_mac, 0x0800, ipv4(host_ip, BOARD_IP, 17, udp(40000, REGISTER_PORT, data(4))),
                     pad=False)
    cases.append(send("short frame", short, reject))
    frame = udp_frame(host_mac, host_ip, data(1473))
    cases.append(send("udp 1473 bytes", frame, reject))
    frame, _ = good_echo(1473)
    cases.append(send("echo 1473 bytes", frame, reject))
    cases.append(send("other mac", ethernet(other_mac, host_mac, 0x0800,
                                            ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)))), reject))
    cases.append(send("broadcast udp", ethernet(BROADCAST, host_mac, 0x0800,
                                                ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)))), reject))
    cases.append(send("other ip", ethernet(BOARD_MAC, host_mac, 0x0800,
                                           ipv4(host_ip, other_ip, 17, udp(1, REGISTER_PORT, data(8)))), reject))
    cases.append(send("other port", udp_frame(host_mac, host_ip, data(8), destination_port=REGISTER_PORT + 1),
                      reject))
    cases.append(send("ip options", ethernet(BOARD_MAC, host_mac, 0x0800,
                                             ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)), ihl=6)),
                      reject))
    cases.append(send("more fragments", ethernet(BOARD_MAC, host_mac, 0x0800,
                                                 ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)),
                                                      flags=0x2000)), reject))
    cases.append(send("fragment offset", ethernet(BOARD_MAC, host_mac, 0x0800,
                                                  ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)),
                                                       flags=0x0001)), reject))
    cases.append(send("bad ip checksum", ethernet(BOARD_MAC, host_mac, 0x0800,
                                                  ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)),
                                                       fix_checksum=False)), reject))
    cases.append(send("unknown ether type", ethernet(BOARD_MAC, host_mac, 0x86DD, data(60)), reject))
    cases.append(send("arp reply", ethernet(BOARD_MAC, host_mac, 0x0806,
                                            arp(2, host_mac, host_ip, BOARD_MAC, BOARD_IP)), reject))
    cases.append(send("arp for another ip", ethernet(BROADCAST, host_mac, 0x0806,
                                                     arp(1, host_mac, host_ip, bytes(6), other_ip)), reject))
    cases.append(send("udp length mismatch", ethernet(BOARD_MAC, host_mac, 0x0800,
                                                      ipv4(host_ip, BOARD_IP, 17,
                                                           udp(1, REGISTER_PORT, data(8), length=20))), reject))
    cases.append(send("datagram past frame", ethernet(BOARD_MAC, host_mac, 0x0800,
                                                      ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)),
                                                           total=200)), reject))
    cases.append(send("other protocol", ethernet(BOARD_MAC, host_mac, 0x0800,
                                                 ipv4(host_ip, BOARD_IP, 6, data(40))), reject))
    message = icmp(13, 0, 1, 2, data(12))
    cases.append(send("icmp timestamp", ethernet(BOARD_MAC, host_mac, 0x0800, ipv4(host_ip, BOARD_IP, 1, message)),
                      reject))
    frame, _ = good_echo(64, good=False)
    cases.append(send("bad icmp checksum", frame, reject))
    cases.append(send("oversize frame", ethernet(BOARD_MAC, host_mac, 0x0800,
                                                 ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(8)))
                                                 + data(1480)), reject))
    cases.append(("check",))

    # Places taken
    cases.append(("hold", "slot"))
    for index in range(3):
        frame, outcome = good_udp(data(16 + index), port=51000 + index)
        cases.append(send(f"request {index + 1} while held", frame, outcome if index < 2 else reject))
    frame, outcome = good_echo(40)
    cases.append(send("echo while held", frame, reject))
    cases.append(("hold", "arp"))
    request = ethernet(BROADCAST, host_mac, 0x0806, arp(1, host_mac, host_ip, bytes(6), BOARD_IP))
    cases.append(send("arp 1 while held", request, ("arp", host_mac, host_ip)))
    cases.append(send("arp 2 while held", request, reject))
    cases.append(("check",))
    cases.append(("release", "slot"))
    cases.append(("release", "arp"))
    frame, outcome = good_udp(data(100), port=52000)
    cases.append(send("request after release", frame, outcome))
    request = ethernet(BROADCAST, host_mac, 0x0806, arp(1, host_mac, host_ip, bytes(6), BOARD_IP))
    cases.append(send("arp after release", request, ("arp", host_mac, host_ip)))

    # Back to back, with a random mix
    for index in range(12):
        choice = rng.randrange(4)
        if choice == 0:
            frame, outcome = good_udp(data(rng.randrange(0, 160)), port=53000 + index)
        elif choice == 1:
            frame, outcome = good_echo(rng.randrange(8, 160))
        elif choice == 2:
            frame = ethernet(other_mac, host_mac, 0x0800, ipv4(host_ip, BOARD_IP, 17, udp(1, REGISTER_PORT, data(30))))
            outcome = reject
        else:
            frame, _ = good_udp(data(rng.randrange(0, 60)), port=53000 + index)
            outcome = reject
        bad = fcs(frame)[:3] + bytes([fcs(frame)[3] ^ 0x80]) if choice == 3 else None
        cases.append(send(f"mix {index}", frame, outcome, gap=rng.choice([1, 2, 12]), with_fcs=bad))
    cases.append(("check",))

    # A new board address applies to the frames after it
    new_mac, new_ip = bytes.fromhex("02534c0000aa"), bytes([10, 1, 2, 3])
    cases.append(("address", new_mac, new_ip))
    frame, _ = good_udp(data(12), port=55000)
    cases.append(send("request to the old address", frame, reject))
    frame = ethernet(new_mac, host_mac, 0x0800, ipv4(host_ip, new_ip, 17, udp(55001, REGISTER_PORT, data(12))))
    cases.append(send("request to the new address", frame, slot(None, 0, host_mac, host_ip, 55001, frame[42:54])))
    request = ethernet(BROADCAST, host_mac, 0x0806, arp(1, host_mac, host_ip, bytes(6), new_ip))
    cases.append(send("arp for the new address", request, ("arp", host_mac, host_ip)))
    cases.append(("address", BOARD_MAC, BOARD_IP))
    cases.append(("check",))

    # Reset with a place taken and a frame on the line, then a frame right after it
    cases.append(("hold", "slot"))
    frame, _ = good_udp(data(24), port=54000)
    cases.append(send("request dropped by the reset", frame, ("none",)))
    cases.append(("reset", 30))
    frame, _ = good_udp(data(200), port=54001)
    cases.append(send("request cut by the reset", frame, ("none",)))
    frame, outcome = good_udp(data(24), port=54002)
    cases.append(send("request right after the reset", frame, outcome, gap=1))
    cases.append(("release", "slot"))
    cases.append(("check",))
    return cases


def write_receive(path, seed, plant):
    rng = random.Random(seed)
    cases = receive_cases(rng)
    frames = 0
    rejects = 0
    planted = set()
    with open(path, "w") as out:
        for case in cases:
            if case[0] in ("hold", "release"):
                out.write(f"{case[0]} {case[1]}\n")
                continue
            if case[0] == "address":
                out.write(f"address {case[1].hex()} {case[2].hex()}\n")
                continue
            if case[0] == "reset":
                out.write(f"reset {case[1]:x}\n")
                continue
            if case[0] == "check":
                count = rejects
                if plant and "rejected" not in planted:
                    count += 1
                    planted.add("rejected")
                starts = frames
                if plant and "frames" not in planted and "rejected" in planted:
                    starts += 1
                    planted.add("frames")
                out.write(f"check {count:x} {starts:x}\n")
                continue
            _, name, line, error, gap, outcome = case
            frames += 1
            out.write(f"# {name}\n")
            if outcome[0] == "slot":
                _, echo, mac, ip, port, payload = outcome
                payload = bytearray(payload)
                if plant and "slot data" not in planted and len(payload) > 8:
                    payload[len(payload) // 2] ^= 0x10
                    planted.add("slot data")
                elif plant and "slot field" not in planted and not echo:
                    port ^= 1
                    planted.add("slot field")
                out.write(f"slot {echo:x} {mac.hex()} {ip.hex()} {port:x} {len(payload):x} "
                          + " ".join(f"{b:02x}" for b in payload) + "\n")
            elif outcome[0] == "arp":
                _, mac, ip = outcome
                if plant and "arp" not in planted:
                    ip = bytes([ip[0] ^ 1]) + ip[1:]
                    planted.add("arp")
                out.write(f"arp {mac.hex()} {ip.hex()}\n")
            elif outcome[0] == "reject":
                rejects += 1
            out.write(f"frame {gap:x} {error & 0xFFFF:x} {len(line):x} " + " ".join(f"{b:02x}" for b in line) + "\n")
        out.write("end\n")
    print(f"frames: wrote {frames} receive frames, {rejects} to be rejected, to {path}")


# Transmit side
def transmit_requests(rng, count):
    board = (BOARD_MAC, BOARD_IP)
    readout = (bytes.fromhex("a0b1c2d3e4f6"), bytes([192, 168, 10, 2]), 30001)
    requests = []
    cycle = 200
    # Everything at once, then a stream with random arrival times
    for kind in ["echo", "response", "arp", "readout", "readout"]:
        requests.append((kind, cycle))
    for _ in range(count):
        cycle += rng.randrange(0, 400)
        requests.append((rng.choice(PRIORITY), cycle))
    items = []
    for index, (kind, cycle) in enumerate(requests):
        mac = bytes([0x02, 0x10, 0, 0, index >> 8 & 0xFF, index & 0xFF])
        ip = bytes([10, 0, index >> 8 & 0xFF, index & 0xFF])
        if kind == "readout":
            words = [rng.randrange(1 << 32) for _ in range(event_words)]
            items.append({"kind": kind, "cycle": cycle, "words": words})
        elif kind == "arp":
            items.append({"kind": kind, "cycle": cycle, "mac": mac, "ip": ip})
        elif kind == "response":
            words = [rng.randrange(1 << 32) for _ in range(rng.choice([4, 4, 5, 17, 100, 368]))]
            items.append({"kind": kind, "cycle": cycle, "mac": mac, "ip": ip, "port": rng.randrange(1024, 65536),
                          "words": words})
        else:
            length = rng.choice([8, 9, 64, 65, 66, 67, 1472])
            data = bytes(rng.randrange(256) for _ in range(length - 8))
            message = icmp(8, 0, rng.randrange(65536), rng.randrange(65536), data)
            items.append({"kind": kind, "cycle": cycle, "mac": mac, "ip": ip, "message": message})
    return board, readout, items


def write_transmit(path, seed, count):
    rng = random.Random(seed)
    board, readout, items = transmit_requests(rng, count)
    with open(path, "w") as out:
        out.write(f"board {board[0].hex()} {board[1].hex()}\n")
        out.write(f"readout {readout[0].hex()} {readout[1].hex()} {readout[2]:x}\n")
        for item in items:
            kind, cycle = item["kind"], item["cycle"]
            if kind == "readout":
                out.write(f"readout_event {cycle:x} " + " ".join(f"{w:08x}" for w in item["words"]) + "\n")
            elif kind == "arp":
                out.write(f"arp {cycle:x} {item['mac'].hex()} {item['ip'].hex()}\n")
            elif kind == "response":
                out.write(f"response {cycle:x} {item['mac'].hex()} {item['ip'].hex()} {item['port']:x} "
                          f"{len(item['words']):x} " + " ".join(f"{w:08x}" for w in item["words"]) + "\n")
            else:
                message = item["message"]
                padded = message + bytes(-len(message) % 4)
                words = struct.unpack(f"!{len(padded) // 4}I", padded)
                out.write(f"echo {cycle:x} {item['mac'].hex()} {item['ip'].hex()} {len(message):x} "
                          + " ".join(f"{w:08x}" for w in words) + "\n")
        out.write("end\n")
    counts = {kind: sum(item["kind"] == kind for item in items) for kind in PRIORITY}
    print("frames: wrote transmit requests to %s: %s" % (path, ", ".join(f"{v} {k}" for k, v in counts.items())))
    return board, readout, items


def expected_frame(item, board, readout):
    kind = item["kind"]
    if kind == "readout":
        payload = struct.pack(f"!{event_words}I", *item["words"])
        body = ipv4(board[1], readout[1], 17, udp(REGISTER_PORT, readout[2], payload))
        return ethernet(readout[0], board[0], 0x0800, body)
    if kind == "arp":
        return arp_reply(item["mac"], item["ip"], board[0], board[1])
    if kind == "response":
        payload = struct.pack(f"!{len(item['words'])}I", *item["words"])
        body = ipv4(board[1], item["ip"], 17, udp(REGISTER_PORT, item["port"], payload))
        return ethernet(item["mac"], board[0], 0x0800, body)
    request = item["message"]
    reply = bytes([0, 0]) + b"\x00\x00" + request[4:]
    reply = reply[:2] + struct.pack("!H", checksum(reply)) + reply[4:]
    return ethernet(item["mac"], board[0], 0x0800, ipv4(board[1], item["ip"], 1, reply))


def read_dump(path):
    frames, pending, resets = [], [], []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "frame":
                frames.append({"start": int(fields[1]), "gap": int(fields[2]),
                               "line": bytes.fromhex("".join(fields[3:]))})
            elif fields[0] == "pending":
                pending.append((fields[1], int(fields[2]), int(fields[3])))
            elif fields[0] == "reset":
                resets.append((int(fields[1]), int(fields[2])))
            elif fields[0] != "end":
                raise SystemExit(f"decode: unparsed line in {path}: {line.strip()}")
    return frames, pending, resets


def decode(frame, board, readout):
    """Classify a frame from its own fields and check its checksums, without the expected bytes."""
    problems = []
    data = frame[:-4]
    ether_type = struct.unpack("!H", data[12:14])[0]
    if data[6:12] != board[0]:
        problems.append("source MAC is not the board's")
    if ether_type == 0x0806:
        if data[14:22] != bytes.fromhex("0001080006040002"):
            problems.append("ARP fields")
        if data[22:28] != board[0] or data[28:32] != board[1] or data[32:38] != data[0:6]:
            problems.append("ARP addresses")
        return "arp", problems
    if ether_type != 0x0800:
        return "unknown", problems + [f"ether type {ether_type:04x}"]
    header = data[14:34]
    if checksum(header) != 0:
        problems.append("IP checksum")
    version, _, total, identification, flags, ttl, protocol = struct.unpack("!BBHHHBB", header[:10])
    if version != 0x45 or identification != 0 or flags != 0x4000 or ttl != 64:
        problems.append("IP fields")
    if header[12:16] != board[1]:
        problems.append("IP source")
    datagram = data[14:14 + total]
    if any(data[14 + total:]):
        problems.append("padding not zero")
    if protocol == 1:
        message = datagram[20:]
        if message[0] != 0 or message[1] != 0:
            problems.append("ICMP type")
        if checksum(message) != 0:
            problems.append("ICMP checksum")
        return "echo", problems
    if protocol != 17:
        return "unknown", problems + [f"protocol {protocol}"]
    source_port, destination_port, length, udp_checksum = struct.unpack("!HHHH", datagram[20:28])
    if source_port != REGISTER_PORT or udp_checksum != 0 or length != total - 20:
        problems.append("UDP fields")
    if data[0:6] == readout[0] and header[16:20] == readout[1] and destination_port == readout[2] \
            and total == 28 + 4 * event_words:
        return "readout", problems
    return "response", problems


def check_transmit(dump, seed, count):
    board, readout, items = transmit_requests(random.Random(seed), count)
    frames, pending, resets = read_dump(dump)
    failures = []
    cut = 0
    queues = {kind: [item for item in items if item["kind"] == kind] for kind in PRIORITY}
    sent = {kind: 0 for kind in PRIORITY}
    checked_bytes = 0
    for number, frame in enumerate(frames):
        line = frame["line"]
        where = f"frame {number} at cycle {frame['start']}"
        # A frame that a reset cut off must be visibly broken, and its request is sent again
        if any(start <= frame["start"] + len(line) + 4 and frame["start"] <= end for start, end in resets):
            body = line[8:]
            if len(body) >= 64 and fcs(body[:-4]) == body[-4:]:
                failures.append(f"{where}: a frame cut by the reset has a correct FCS")
            cut += 1
            continue
        if line[:8] != PREAMBLE:
            failures.append(f"{where}: preamble {line[:8].hex()}")
            continue
        body = line[8:]
        if len(body) < 64:
            failures.append(f"{where}: length {len(body)} below 64")
            continue
        if fcs(body[:-4]) != body[-4:]:
            failures.append(f"{where}: FCS {body[-4:].hex()} against {fcs(body[:-4]).hex()}")
        if number > 0 and frame["gap"] < 12:
            failures.append(f"{where}: gap of {frame['gap']} byte times")
        kind, problems = decode(body, board, readout)
        failures += [f"{where}: {problem}" for problem in problems]
        if kind not in queues:
            failures.append(f"{where}: not a frame of the board")
            continue
        if sent[kind] >= len(queues[kind]):
            failures.append(f"{where}: {kind} frame that was never requested")
            continue
        item = queues[kind][sent[kind]]
        sent[kind] += 1
        expected = expected_frame(item, board, readout)
        if body[:-4] != expected:
            first = next((i for i, (a, b) in enumerate(zip(body, expected)) if a != b), min(len(body) - 4, len(expected)))
            failures.append(f"{where}: {kind} byte {first} differs from the expected frame "
                            f"(length {len(body) - 4} against {len(expected)})")
        checked_bytes += len(expected)

        # A higher kind that waited through the whole gap must have gone first
        for higher in PRIORITY[:PRIORITY.index(kind)]:
            for pending_kind, since, until in pending:
                if pending_kind == higher and since <= frame["start"] - 16 and until >= frame["start"]:
                    failures.append(f"{where}: {kind} sent while {higher} waited since cycle {since}")
        if not any(p[0] == kind and p[1] <= frame["start"] <= p[2] + 40 for p in pending):
            failures.append(f"{where}: {kind} sent without a waiting request")
    for kind in PRIORITY:
        if sent[kind] != len(queues[kind]):
            failures.append(f"missing {kind} frames: {sent[kind]} of {len(queues[kind])} sent")
    print(f"decode: {len(frames)} frames, {cut} cut by a reset, {checked_bytes} bytes compared, "
          + ", ".join(f"{sent[k]} {k}" for k in PRIORITY))
    for failure in failures[:40]:
        print(f"decode: FAIL {failure}")
    print(f"decode: {'PASS' if not failures else 'FAIL'}, {len(failures)} problems")
    return not failures


def plant(dump, out, fault, board, readout):
    """Write a copy of a good dump with one fault, to show that the decoder catches it."""
    frames, pending, resets = read_dump(dump)

    def refcs(line):
        body = line[8:-4]
        return line[:8] + body + fcs(body)

    def first(kind):
        return next(i for i, f in enumerate(frames) if decode(f["line"][8:], board, readout)[0] == kind)

    if fault == "fcs":
        f = frames[0]
        f["line"] = f["line"][:-1] + bytes([f["line"][-1] ^ 1])
    elif fault == "ip_checksum":
        f = frames[first("response")]
        line = bytearray(f["line"])
        line[8 + 25] ^= 0x04
        f["line"] = refcs(bytes(line))
    elif fault == "icmp_checksum":
        f = frames[first("echo")]
        line = bytearray(f["line"])
        line[8 + 37] ^= 0x01
        f["line"] = refcs(bytes(line))
    elif fault == "header":
        f = frames[first("readout")]
        line = bytearray(f["line"])
        line[8 + 22] = 63
        header = bytes(line[8 + 14:8 + 34])
        header = header[:10] + b"\x00\x00" + header[12:]
        line[8 + 24:8 + 26] = struct.pack("!H", checksum(header))
        f["line"] = refcs(bytes(line))
    elif fault == "payload":
        f = frames[first("response")]
        line = bytearray(f["line"])
        line[8 + 50] ^= 0x80
        f["line"] = refcs(bytes(line))
    elif fault == "order":
        start = frames[first("response")]["start"]
        pending.append(("readout", start - 100, start + 10))
    elif fault == "unrequested":
        start = frames[first("echo")]["start"]
        pending = [p for p in pending if not (p[0] == "echo" and p[1] <= start <= p[2] + 40)]
    elif fault == "gap":
        frames[3]["gap"] = 11
    elif fault == "preamble":
        f = frames[2]
        f["line"] = b"\x55" * 6 + b"\xd5\xd5" + f["line"][8:]
    elif fault == "missing":
        del frames[-1]
    elif fault == "short":
        f = frames[first("arp")]
        f["line"] = refcs(f["line"][:-8] + f["line"][-4:])
    with open(out, "w") as copy:
        for f in frames:
            copy.write(f"frame {f['start']} {f['gap']} {f['line'].hex()}\n")
        for kind, since, until in pending:
            copy.write(f"pending {kind} {since} {until}\n")
        for start, end in resets:
            copy.write(f"reset {start} {end}\n")
        copy.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["receive", "transmit", "check", "plant"])
    parser.add_argument("--out")
    parser.add_argument("--dump")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=60)
    parser.add_argument("--plant", action="store_true", help="receive: plant one wrong expectation per check")
    parser.add_argument("--fault")
    parser.add_argument("--event-words", type=int, default=42, help="words of a readout event")
    args = parser.parse_args()
    global event_words
    event_words = args.event_words
    if args.command == "receive":
        write_receive(args.out, args.seed, args.plant)
    elif args.command == "transmit":
        write_transmit(args.out, args.seed, args.count)
    elif args.command == "check":
        sys.exit(0 if check_transmit(args.dump, args.seed, args.count) else 1)
    else:
        board, readout, _ = transmit_requests(random.Random(args.seed), args.count)
        plant(args.dump, args.out, args.fault, board, readout)


if __name__ == "__main__":
    main()
