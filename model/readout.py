# Readout event record

from . import geometry as geo

FORMAT_VERSION = 1
EVENT_WORDS = 42
BLOCK_WORDS = 13

# field image with the inner-station check
FIELD_FORMAT_VERSION = 2
FIELD_EVENT_WORDS = 44

FLAG_DROPPED = 1 << 0
FLAG_ACCEPT_LOST = 1 << 1
FLAG_NOT_SYNCHRONIZED = 1 << 2
FLAG_CLOCK_LOST = 1 << 3


def per_crossing(value, name):
    if isinstance(value, int):
        return [value] * 3
    values = list(value)
    if len(values) != 3:
        raise ValueError(f"{name} needs one value per crossing")
    return values


def crossing_block(result, crossing_number, hits, lane_mask):
    # Masked lanes read as zero in the readout as they do in the trigger path
    hits &= ~geo.lane_mask_bits(lane_mask) & ((1 << geo.NUM_HITS) - 1)
    words = [((crossing_number & 0xFFF) << 20) | ((result.clock_lost & 1) << 19) | ((result.bank & 1) << 18)]
    words += [(hits >> (32 * i)) & 0xFFFFFFFF for i in range(10)]
    words.append(lane_mask & 0xFFFFFFFF)
    words.append((result.candidates[0].pack() << 16) | result.candidates[1].pack())
    return words


def event(results_prev, result, results_next, crossing_numbers, hits=None, lane_mask=None, event_number=0, flags=0):
    results = [results_prev, result, results_next]
    numbers = per_crossing(crossing_numbers, "crossing_numbers")
    hits = [r.hits for r in results] if hits is None else per_crossing(hits, "hits")
    masks = [r.lane_mask for r in results] if lane_mask is None else per_crossing(lane_mask, "lane_mask")

    if any(r.clock_lost for r in results):
        flags |= FLAG_CLOCK_LOST
    words = [(FORMAT_VERSION << 24) | ((flags & 0xFF) << 16) | EVENT_WORDS,
             (event_number & 0xFFFFFF) << 8,
             (numbers[1] & 0xFFF) << 20]
    for block, number, value, mask in zip(results, numbers, hits, masks):
        words += crossing_block(block, number, value, mask)
    return words


def to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def parse(words):
    if len(words) != EVENT_WORDS or words[0] & 0xFFFF != EVENT_WORDS or words[0] >> 24 != FORMAT_VERSION:
        raise ValueError("not a version 1 event of 42 words")
    blocks = []
    for start in (3, 16, 29):
        block = words[start:start + BLOCK_WORDS]
        blocks.append({
            "crossing": block[0] >> 20, "clock_lost": (block[0] >> 19) & 1, "bank": (block[0] >> 18) & 1,
            "hits": sum(word << (32 * i) for i, word in enumerate(block[1:11])), "lane_mask": block[11],
            "candidates": ((block[12] >> 16) & 0x1FFF, block[12] & 0x1FFF),
        })
    return {"flags": (words[0] >> 16) & 0xFF, "event_number": words[1] >> 8, "crossing": words[2] >> 20,
            "blocks": blocks}


def field_event(results_prev, result, results_next, crossing_numbers, hits=None, lane_mask=None, event_number=0,
                flags=0, cut=0):
    # Every result must come from process_crossing with the inner-station inputs. A crossing in cut was in
    # the trigger pipeline when a core reset began.
    results = [results_prev, result, results_next]
    cut = per_crossing(cut, "cut")
    words = event(results_prev, result, results_next, crossing_numbers, hits, lane_mask, event_number, flags)
    words[0] = (FIELD_FORMAT_VERSION << 24) | (words[0] & 0xFF0000) | FIELD_EVENT_WORDS
    segments = []
    for start, block, lost in zip((3, 16, 29), results, cut):
        if lost or block.clock_lost:
            words[start + 12] = 0
            words[start] |= 0x3 << 16
            segments.append((0, 0))
        else:
            words[start] |= ((block.check.lane_mask & 0x3) << 16) | ((1 if block.check.active else 0) << 15)
            segments.append(tuple(block.check.segments))

    for lane in range(2):
        value = 0
        for words_used in segments:
            value = (value << 10) | (words_used[lane] & 0x3FF)
        words.append(value)
    return words


def parse_field(words):
    if (len(words) != FIELD_EVENT_WORDS or words[0] & 0xFFFF != FIELD_EVENT_WORDS
            or words[0] >> 24 != FIELD_FORMAT_VERSION):
        raise ValueError("not a version 2 event of 44 words")
    version_1 = [(FORMAT_VERSION << 24) | (words[0] & 0xFF0000) | EVENT_WORDS] + list(words[1:EVENT_WORDS])
    for start in (3, 16, 29):
        version_1[start] &= ~0x3FFFF
    parsed = parse(version_1)
    for index, (start, block) in enumerate(zip((3, 16, 29), parsed["blocks"])):
        block["segment_mask"] = (words[start] >> 16) & 0x3
        block["check_active"] = (words[start] >> 15) & 1
        block["segments"] = tuple((words[EVENT_WORDS + lane] >> (10 * (2 - index))) & 0x3FF for lane in range(2))
    return parsed
