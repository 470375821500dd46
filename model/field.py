# Simple field model

from dataclasses import dataclass
from typing import Optional, Tuple

import numpy as np

from . import geometry as geo

# Per-layer efficiencies from "Development of a first-level muon trigger algorithm for the
# HL-LHC ATLAS experiment and its implementation in hardware", master's thesis, Kyoto
# University, 2020, section 4.2.3.
WIRE_EFFICIENCY = 0.927
STRIP_EFFICIENCY = 0.921

# bending at nominal field, in M3 wire points times GeV
BEND_M1 = 14.0
BEND_M2 = 8.4

# multiple scattering, sigma in points times GeV
SCATTER_WIRE_M1 = 1.8
SCATTER_WIRE_M2 = 1.2
SCATTER_STRIP_M1 = 3.6
SCATTER_STRIP_M2 = 0.9

# field and material gradients across the sector
FIELD_WIRE_SLOPE = 0.08
FIELD_STRIP_SLOPE = 0.05
MATERIAL_STRIP_SLOPE = 0.10

WIRE_POINTS = 64
STRIP_POINTS = 32
M1_SCALE = 1.5

MIN_PT = 3.0

# Inner station in front of the toroid, every figure assumed. Its position is counted in points of
# the infinite-momentum line at the pitch of an M3 wire point, and its angle in bins of the sender.
BEND_INNER = -6.0
BEND_INNER_ANGLE = 4.0
SCATTER_INNER = 0.8
SCATTER_INNER_ANGLE = 1.0
INNER_POSITION_SIGMA = 0.3
INNER_ANGLE_SIGMA = 0.4
INNER_EFFICIENCY = 0.95


def field_factor(wire, strip):
    return ((1 + FIELD_WIRE_SLOPE * (wire - WIRE_POINTS / 2) / (WIRE_POINTS / 2))
            * (1 + FIELD_STRIP_SLOPE * (strip - STRIP_POINTS / 2) / (STRIP_POINTS / 2)))


def material_factor(strip):
    return 1 + MATERIAL_STRIP_SLOPE * (strip - STRIP_POINTS / 2) / (STRIP_POINTS / 2)


@dataclass
class Muon:
    charge: int
    pt: float
    wire: float
    strip: float
    # scattering in units of its sigma (wire M1, wire M2, strip M1, strip M2), drawn when None
    scatter: Optional[Tuple[float, float, float, float]] = None
    # layers left without a hit (0 to 6 wire, 7 to 12 strip), drawn from the efficiencies when None
    missing: Optional[Tuple[int, ...]] = None


def coordinates(charge, pt, wire, strip, scatter):
    # Return the station coordinates in point units (wire M3, M2, M1, strip M3, M2, M1)
    curvature = np.asarray(charge) / np.asarray(pt, dtype=float)
    size = np.abs(curvature)
    field = field_factor(wire, strip)
    material = material_factor(strip)
    z1, z2, z3, z4 = scatter
    bend1 = BEND_M1 * field * curvature + z1 * SCATTER_WIRE_M1 * size
    bend2 = BEND_M2 * field * curvature + z2 * SCATTER_WIRE_M2 * size
    return (np.asarray(wire, dtype=float), wire + bend2, M1_SCALE * (wire + bend1),
            np.asarray(strip, dtype=float), strip + z4 * SCATTER_STRIP_M2 * material * size,
            strip + z3 * SCATTER_STRIP_M1 * material * size)


def inner_coordinates(charge, pt, wire, strip, scatter, resolution):
    # Return the segment position in inner points and its angle in bins, before rounding.
    # The track leaves the line to the interaction point on the side opposite to M1 and M2.
    curvature = np.asarray(charge) / np.asarray(pt, dtype=float)
    size = np.abs(curvature)
    field = field_factor(wire, strip)
    z5, z6 = scatter
    r1, r2 = resolution
    position = (wire + BEND_INNER * field * curvature + z5 * SCATTER_INNER * size
                + r1 * INNER_POSITION_SIGMA)
    angle = BEND_INNER_ANGLE * field * curvature + z6 * SCATTER_INNER_ANGLE * size + r2 * INNER_ANGLE_SIGMA
    return position, angle


LAYOUT = (
    # station coordinate index, depth, channels, first layer number (hit-bit order)
    (2, 3, geo.WIRE_CHANNELS, 0),
    (1, 2, geo.WIRE_CHANNELS, 3),
    (0, 2, geo.WIRE_CHANNELS, 5),
    (5, 2, geo.STRIP_CHANNELS, 7),
    (4, 2, geo.STRIP_CHANNELS, 9),
    (3, 2, geo.STRIP_CHANNELS, 11),
)


def layer_channels(coordinate, depth):
    # A layer with offset s covers points depth * c + s to depth * c + s + depth - 1
    return [np.floor((np.asarray(coordinate) - shift) / depth).astype(np.int64) for shift in range(depth)]


def layer_bit(layer, channel):
    if layer < geo.WIRE_LAYERS:
        return geo.wire_bit(layer, channel)
    return geo.strip_bit(layer - geo.WIRE_LAYERS, channel)


def muon_hits(muon, rng=None, efficiency=True):
    # Without a generator the muon is unsmeared and hits every layer unless told otherwise
    if muon.scatter is not None:
        scatter = muon.scatter
    elif rng is not None:
        scatter = tuple(rng.standard_normal(4))
    else:
        scatter = (0.0, 0.0, 0.0, 0.0)
    if muon.missing is not None:
        missing = set(muon.missing)
    elif rng is not None and efficiency:
        draws = rng.random(geo.WIRE_LAYERS + geo.STRIP_LAYERS)
        missing = {layer for layer in range(len(draws))
                   if draws[layer] >= (WIRE_EFFICIENCY if layer < geo.WIRE_LAYERS else STRIP_EFFICIENCY)}
    else:
        missing = set()

    places = coordinates(muon.charge, muon.pt, muon.wire, muon.strip, scatter)
    hits = 0
    for index, depth, channels, first in LAYOUT:
        for shift, channel in enumerate(layer_channels(float(places[index]), depth)):
            layer = first + shift
            if 0 <= channel < channels and layer not in missing:
                hits |= 1 << layer_bit(layer, int(channel))
    return hits


def noise_hits(rng, occupancy):
    bits = rng.random(geo.NUM_HITS) < occupancy
    return int(sum(1 << int(bit) for bit in np.flatnonzero(bits)))


# batch versions

def sample_muons(rng, count, pt, wire=None, strip=None):
    charge = np.where(rng.random(count) < 0.5, -1, 1)
    pt = np.broadcast_to(np.asarray(pt, dtype=float), (count,)).copy()
    wire = rng.uniform(0, WIRE_POINTS, count) if wire is None else np.broadcast_to(wire, (count,)).astype(float)
    strip = rng.uniform(0, STRIP_POINTS, count) if strip is None else np.broadcast_to(strip, (count,)).astype(float)
    return charge, pt, wire, strip


def layer_hits_batch(rng, count):
    draws = rng.random((count, geo.WIRE_LAYERS + geo.STRIP_LAYERS))
    limits = np.array([WIRE_EFFICIENCY] * geo.WIRE_LAYERS + [STRIP_EFFICIENCY] * geo.STRIP_LAYERS)
    return draws < limits


def hit_bits_batch(places, layer_hits):
    # Return a (count, 320) array of hit bits for tracks at the given station coordinates
    count = layer_hits.shape[0]
    bits = np.zeros((count, geo.NUM_HITS), dtype=np.uint8)
    rows = np.arange(count)
    for index, depth, channels, first in LAYOUT:
        for shift, channel in enumerate(layer_channels(places[index], depth)):
            layer = first + shift
            good = layer_hits[:, layer] & (channel >= 0) & (channel < channels)
            base = layer_bit(layer, 0)
            bits[rows[good], base + channel[good]] = 1
    return bits


def muon_bits_batch(rng, charge, pt, wire, strip, efficiency=True):
    count = len(pt)
    scatter = rng.standard_normal((4, count))
    places = coordinates(charge, pt, wire, strip, scatter)
    if efficiency:
        layer_hits = layer_hits_batch(rng, count)
    else:
        layer_hits = np.ones((count, geo.WIRE_LAYERS + geo.STRIP_LAYERS), dtype=bool)
    return hit_bits_batch(places, layer_hits)


def noise_bits_batch(rng, count, occupancy):
    return (rng.random((count, geo.NUM_HITS)) < occupancy).astype(np.uint8)


def bits_to_int(bits):
    return int.from_bytes(np.packbits(bits[::-1]).tobytes(), "big") >> ((-len(bits)) % 8)


def int_to_bits(hits):
    return np.array([(hits >> bit) & 1 for bit in range(geo.NUM_HITS)], dtype=np.uint8)


def deviation_at(pt, wire=WIRE_POINTS / 2, strip=STRIP_POINTS / 2):
    # Return the M1 and M2 bending in M3 wire points and the 3-sigma scattering at M1 and M2
    field = field_factor(wire, strip)
    return (BEND_M1 * field / pt, BEND_M2 * field / pt, 3 * SCATTER_WIRE_M1 / pt, 3 * SCATTER_WIRE_M2 / pt)
