from dataclasses import dataclass

import numpy as np

from .sets import L
from .tile import N

KINDS = ("main", "+du", "-du", "+2du", "-2du")


def position(b):
    return (L * b + 512) // 1024


POSITION = np.array([position(b) for b in range(N)])
FIRST_BIN = [int(np.argmax(POSITION == p)) for p in range(L)]
LAST_BIN = [int(N - 1 - np.argmax(POSITION[::-1] == p)) for p in range(L)]


@dataclass
class Window:
    v: int
    z: int
    start: int          # first position a
    first_bin: int
    last_bin: int
    bins: list          # bins owned by this window, in offset order


class WindowMap:
    """Zones of one job: owner (v, z) of every bin, or None for a noise bin."""

    def __init__(self, params, count):
        self.params = params
        self.count = count
        self.owner = [None] * N
        self.windows = {}
        offsets = params.zone_offsets()
        for v in range(count):
            zero_delay = (L - params.shifts[v]) % L
            for z, offset in enumerate(offsets):
                start = (zero_delay + offset) % L
                first = FIRST_BIN[start]
                last = LAST_BIN[(start + params.ncs - 1) % L]
                self.windows[(v, z)] = Window(v, z, start, first, last, [])
                inside = np.nonzero((POSITION - start) % L < params.ncs)[0]
                for b in inside.tolist():
                    current = self.owner[b]
                    if current is None or (z, v) < (current[1], current[0]):
                        self.owner[b] = (v, z)
        for b in range(N):
            if self.owner[b] is not None:
                self.windows[self.owner[b]].bins.append(b)
        for window in self.windows.values():
            window.bins.sort(key=lambda b: (b - window.first_bin) % N)

    def overlaps(self):
        """Bins claimed by more than one zone (none for the sets of the clause)."""
        claimed = {}
        for (v, z), window in self.windows.items():
            for j in range(self.params.ncs):
                p = (window.start + j) % L
                claimed.setdefault(p, []).append((v, z))
        return {p: owners for p, owners in claimed.items() if len(owners) > 1}


# Leakage mask: from distance d (bins) on, a peak of another preamble must stand 2^-k of a source
# above the noise allowance.
MASK_STEPS = ((1, 0), (2, 3), (3, 4), (4, 5), (7, 6), (8, 7), (12, 8), (18, 9), (24, 10), (30, 11), (46, 12),
              (68, 13), (90, 14), (134, 15), (195, 16), (306, 17), (511, 18))


def mask_shift(distance):
    shift = 0
    for start, step in MASK_STEPS:
        if distance >= start:
            shift = step
    return shift


def bin_distance(a, b):
    d = abs(a - b) % N
    return min(d, N - d)


@dataclass
class Detection:
    v: int
    energy: int
    delay: int
    kind: int
    detected: bool
    masked: bool = False


def window_peak(window, total):
    best, best_offset = 0, 0
    found = False
    for b in window.bins:
        if b == window.first_bin and total[(b - 1) % N] > total[b]:
            continue
        if b == window.last_bin and total[(b + 1) % N] > total[b]:
            continue
        offset = (b - window.first_bin) % N
        if not found or total[b] > best:
            best, best_offset, found = int(total[b]), offset, True
    return best, best_offset


def settle_order(window_map):
    """Windows of the job in the order in which the search settles them: by last bin, the window of bin 0 last."""
    keys = [key for key, window in window_map.windows.items() if key[0] < window_map.count and window.bins]
    return sorted(keys, key=lambda key: (window_map.windows[key].first_bin == 0, window_map.windows[key].bins[-1]))


def search(window_map, total, threshold):
    """Search the summed profile; returns one Detection per v < count and (Ns, Nc)."""
    total = [int(x) for x in total]
    noise_sum = sum(total[b] for b in range(N) if window_map.owner[b] is None)
    noise_count = sum(1 for b in range(N) if window_map.owner[b] is None)
    zones = len(window_map.params.zone_offsets())
    peaks = {}
    for key in settle_order(window_map):
        window = window_map.windows[key]
        peak, offset = window_peak(window, total)
        peaks[key] = (peak, offset, (window.first_bin + offset) % N)

    # the two largest window peaks of the job, each with its bin and preamble
    sources = [(0, 0, 0), (0, 0, 0)]
    for key in settle_order(window_map):
        peak, _, peak_bin = peaks[key]
        if peak > sources[0][0]:
            sources = [(peak, peak_bin, key[0]), sources[0]]
        elif peak > sources[1][0]:
            sources[1] = (peak, peak_bin, key[0])

    # noise allowance: two noise means, with the bin count rounded down to a power of two
    allowance = (2 * noise_sum) >> (noise_count.bit_length() - 1) if noise_count > 0 else 0

    out = []
    for v in range(window_map.count):
        energy = 0
        strongest = (-1, 0, 0, 0)
        for z in range(zones):
            peak, offset, peak_bin = peaks.get((v, z), (0, 0, 0))
            energy += peak
            if peak > strongest[0]:
                strongest = (peak, offset, z, peak_bin)
        excess = strongest[0] - allowance
        masked = any(source_v != v and source > strongest[0]
                     and excess * 2 ** mask_shift(bin_distance(strongest[3], source_bin)) < source
                     for source, source_bin, source_v in sources)
        detected = noise_count > 0 and not masked and 16 * energy * noise_count > threshold * noise_sum
        out.append(Detection(v, energy, strongest[1], strongest[2], detected, masked))
    return out, noise_sum, noise_count
