# Independent check of the frames that crossed the RGMII pins

import zlib

# frames the host sends broken on purpose, and what a decoder must find wrong with them
BROKEN = {
    "bad FCS": "fcs",
    "bad IPv4 header checksum": "ip_checksum",
}
# Frames broken only by RX_ER, whose bytes must decode without a fault
LINE_ERROR = "receive error"


def fcs_good(frame):
    return len(frame) >= 18 and zlib.crc32(frame[:-4]).to_bytes(4, "little") == frame[-4:]


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def decode(frame):
    """Return a list of faults found in one frame, empty for a sound frame."""
    faults = []
    if not fcs_good(frame):
        faults.append("fcs")
        return faults
    kind = int.from_bytes(frame[12:14], "big")
    body = frame[14:-4]
    if kind == 0x0806:
        if len(body) < 28 or body[:6] != bytes.fromhex("000108000604"):
            faults.append("arp")
    elif kind == 0x0800:
        header = 4 * (body[0] & 0xF)
        if body[0] >> 4 != 4 or len(body) < header:
            faults.append("ip_version")
            return faults
        if ones_sum(body[:header]) != 0xFFFF:
            faults.append("ip_checksum")
        total = int.from_bytes(body[2:4], "big")
        if total > len(body):
            faults.append("ip_length")
        if body[9] == 17 and total >= header + 8:
            length = int.from_bytes(body[header + 4:header + 6], "big")
            if length != total - header:
                faults.append("udp_length")
        if body[9] == 1 and ones_sum(body[header:total]) != 0xFFFF:
            faults.append("icmp_checksum")
    return faults


def check(path):
    """Check every frame of a frames.txt file. Returns (counts, problems)."""
    counts = {"to": 0, "from": 0}
    problems = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            parts = line.split()
            if len(parts) < 4:
                problems.append(f"line {number} not understood")
                continue
            direction, time_ps, label, text = parts[0], parts[1], " ".join(parts[2:-1]), parts[-1]
            frame = bytes.fromhex(text)
            counts[direction] = counts.get(direction, 0) + 1
            faults = decode(frame)
            if direction == "from":
                if label == "cut":
                    continue
                if faults:
                    problems.append(f"frame from the board at {time_ps} ps: {', '.join(faults)}")
                elif len(frame) < 64:
                    problems.append(f"frame from the board at {time_ps} ps has {len(frame)} bytes")
            elif label in BROKEN:
                if BROKEN[label] not in faults:
                    problems.append(f"frame '{label}' at {time_ps} ps decodes without the fault {BROKEN[label]}")
            elif faults and (label in ("good", "in flight", "duplicate", "repeat") or label.startswith(LINE_ERROR)):
                problems.append(f"frame to the board at {time_ps} ps: {', '.join(faults)}")
    return counts, problems
