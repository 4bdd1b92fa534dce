import functools
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from prach_model import root, tile  # noqa: E402
from prach_model.levels import noise_threshold, preamble_at_excess  # noqa: E402
from prach_model.search import FIRST_BIN, WindowMap  # noqa: E402
from prach_model.sets import L, NCS_TABLE, doppler_shift, inverse, root_params, zone_conflicts  # noqa: E402
from prach_model.signal import Preamble, spectrum  # noqa: E402
from prach_model.top import Job, run_job  # noqa: E402

ALL_BEAMS = 0xFF
THRESHOLD = 16 * 12      # Q12.4, about 2 dB above the 0.1 % point of noise alone with eight beams and N_CS = 15


def detect(u, set_type, format_group, zczc, preambles, noise, seed, threshold=THRESHOLD):
    params = root_params(u, set_type, format_group, zczc)
    rng = np.random.default_rng(seed)
    spectra = spectrum(preambles, range(8), noise, rng)
    job = Job(0, u, params, 0, params.w, threshold, ALL_BEAMS)
    detections, _, noise_estimate = run_job(job, spectra)
    return params, detections, noise_estimate


# ROOT SPECTRUM
@pytest.mark.parametrize("u", [1, 28, 129, 300, 710])
def test_root_spectrum_is_dft_of_sequence(u):
    ri, rq = root.root_spectrum(u)
    ratio = (ri + 1j * rq) / np.fft.fft(root.zadoff_chu(u))
    factor = ratio.mean()
    assert abs(abs(factor) - 2047 / np.sqrt(L)) < 0.01 * abs(factor)
    assert np.max(np.abs(ratio - factor)) < 1e-3 * abs(factor)
    k = np.arange(L)
    direct = (ri + 1j * rq) / np.conj(root.zadoff_chu(u)[inverse(u) * k % L])
    assert np.max(np.abs(direct - 2047)) < 1.0


def test_phase_recurrence_matches_closed_form():
    for u in (1, 28, 129, 300, 710, 838):
        utilde = inverse(u)
        k = np.arange(L)
        assert root.phase_indices(u) == list(420 * (utilde * k * k + k) % L)


def test_phase_table_has_no_rounding_ties():
    for q in range(root.TABLE_SIZE):
        for value in (2047 * np.cos(2 * np.pi * q / L), 2047 * np.sin(2 * np.pi * q / L)):
            assert abs(value - np.floor(value) - 0.5) > 1e-6


# IFFT
def test_ifft_against_numpy():
    rng = np.random.default_rng(7)
    for _ in range(20):
        zi = np.zeros(tile.N, np.int64)
        zq = np.zeros(tile.N, np.int64)
        zi[:L] = rng.integers(-20000, 20000, L)
        zq[:L] = rng.integers(-20000, 20000, L)
        bi, bq = tile.ifft(zi, zq)
        reference = np.fft.ifft(zi + 1j * zq)
        assert np.max(np.abs(bi + 1j * bq - reference)) < 3


def test_ifft_single_tone():
    zi = np.zeros(tile.N, np.int64)
    zq = np.zeros(tile.N, np.int64)
    zi[5] = 1 << 16
    bi, bq = tile.ifft(zi, zq)
    reference = np.fft.ifft(zi + 1j * zq)
    assert np.max(np.abs(bi + 1j * bq - reference)) < 3


def test_butterflies_hit_four_banks():
    for s in range(1, 6):
        span = 4 ** (5 - s)
        n0, _ = tile.butterfly_sets(span)
        for start in n0:
            banks = {tile.bank(start + j * span) for j in range(4)}
            assert len(banks) == 4


def test_full_scale_spectrum_saturates_load_and_ifft():
    u = 344
    shift = root_params(u, 0, 0, 8).shifts[1]
    ri, rq = root.root_spectrum(u)
    for level, clips in ((3000.0, False), (70000.0, True)):
        spectra = spectrum([Preamble(u, shift, 23)], range(8), 0.01, np.random.default_rng(1111), level)
        clipped = {}
        tile.profile(np.array([spectra[b][0] for b in range(8)]), np.array([spectra[b][1] for b in range(8)]),
                     ri, rq, clipped)
        stages = sum(clipped[f"stage {s}"] for s in range(1, 6))
        assert (clipped["load"] > 0, stages > 0) == (clips, clips), (level, clipped)


def test_load_rounds_with_ten_bits():
    spec_i, spec_q, root_i, root_q = (np.zeros(L, np.int64) for _ in range(4))
    spec_i[:2], spec_q[:2], root_i[:2], root_q[:2] = (32767, 1000), (32767, 0), (1447, 2047), (1447, 0)
    zi, zq = tile.load(spec_i, spec_q, root_i, root_q)
    # 32767 * 1447 * 2 >> 10 is above 2^16, so the first sample clips; 2,047,000 / 1024 = 1999.02
    assert (zi[0], zq[0], zi[1], zq[1]) == (65535, 0, 1999, 0)


def test_report_energy_field():
    from prach_model.search import Detection
    from prach_model.top import report_word

    job = Job(2, 344, None, 3, 15, 0, ALL_BEAMS)
    assert report_word(job, Detection(1, 0x12345678, 7, 2, True)) & 0x7FFFF == 0x12345678 >> 12
    assert report_word(job, Detection(1, 1 << 34, 7, 2, True)) == (2 << 38 | 4 << 32 | 7 << 22 | 2 << 19 | 0x7FFFF)


def test_twiddle_table_has_no_rounding_ties():
    for t in range(768):
        for value in (16384 * np.cos(2 * np.pi * t / 1024), 16384 * np.sin(2 * np.pi * t / 1024)):
            frac = value - np.floor(value)
            assert abs(frac - 0.5) > 1e-6


# RESTRICTED SETS
def test_restricted_set_zones_never_overlap():
    u_of_du = {}
    for u in range(1, L):
        u_of_du.setdefault(doppler_shift(inverse(u)), u)
    for (set_type, group), table in NCS_TABLE.items():
        for zczc in range(len(table)):
            for u in u_of_du.values():
                params = root_params(u, set_type, group, zczc)
                assert all(0 <= c < L for c in params.shifts)
                assert not zone_conflicts(params), (set_type, group, zczc, u)


def test_zone_check_catches_a_moved_shift():
    params = root_params(28, 0, 0, 0)
    params.shifts[3] += 1
    assert zone_conflicts(params)


def test_review_example_of_u28():
    params = root_params(28, 0, 0, 0)
    assert (params.du, params.w, params.shifts[5]) == (30, 18, 195)
    windows = WindowMap(params, params.w)
    assert not windows.overlaps()
    # preamble 5 at zero delay lies at position 644, bin 786.002
    assert windows.windows[(5, 0)].first_bin == FIRST_BIN[644] == 786


def test_type_b_extra_runs():
    params = root_params(58, 1, 0, 0)
    assert (params.case, params.nbb_shift, params.nhat_shift) == (3, 1, 1)
    assert params.shifts == [0, 44, 88, 132, 364, 596]


# DETECTION
SHIFT_CASES = [(28, 0, 0, 0), (58, 1, 0, 0), (18, 1, 0, 0), (19, 1, 1, 0)]


@pytest.mark.parametrize("u, set_type, group, zczc", SHIFT_CASES)
def test_every_shift_detected_as_itself(u, set_type, group, zczc):
    params = root_params(u, set_type, group, zczc)
    assert params.w > 0
    for delay in (0, params.ncs - 1):
        for v, shift in enumerate(params.shifts):
            _, detections, _ = detect(u, set_type, group, zczc, [Preamble(u, shift, delay)], 10.0, 31 * v + delay)
            found = detections[v]
            assert found.detected and found.kind == 0, (v, delay, found)
            peak_bin = ((L - shift + delay) % L) * 1024 / L
            first_bin = FIRST_BIN[(L - shift) % L]
            expected = (peak_bin - first_bin + 512) % 1024 - 512
            assert abs(found.delay - expected) <= 1, (v, delay, found)


def test_noise_only_false_alarms_comparable_across_du():
    zczc = NCS_TABLE[(0, 0)].index(46)
    normalised = {}
    unnormalised = {}
    noise_bins = {}
    for u in (415, 439):
        params = root_params(u, 0, 0, zczc)
        job = Job(0, u, params, 0, params.w, 0, ALL_BEAMS)
        ratios, raw = [], []
        for trial in range(120):
            spectra = spectrum([], range(8), 1.0, np.random.default_rng(5000 + trial))
            detections, _, (noise_sum, noise_count) = run_job(job, spectra)
            ratios += [d.energy * noise_count / noise_sum for d in detections]
            raw += [d.energy / noise_sum for d in detections]
        normalised[u] = np.percentile(ratios, [50, 99])
        unnormalised[u] = np.median(raw)
        noise_bins[u] = noise_count
    assert noise_bins[415] < 20 and noise_bins[439] > 500
    gap_db = 10 * np.log10(normalised[415] / normalised[439])
    assert np.all(np.abs(gap_db) < 1.5), gap_db
    # the same statistic without the bin count would be over 10 dB apart
    assert abs(10 * np.log10(unnormalised[415] / unnormalised[439])) > 10


def test_adjacent_preamble_strong_signal_single_report():
    u = inverse(100)
    params = root_params(u, 0, 0, 0)
    assert (params.du, params.ncs) == (100, 15)
    counts = []
    for v, shift in enumerate(params.shifts):
        _, detections, _ = detect(u, 0, 0, 0, [Preamble(u, shift, 0)], 0.01, 700 + v)
        counts.append(sum(d.detected for d in detections))
        assert detections[v].detected
    assert counts == [1] * params.w, counts


# ADJACENT PREAMBLES AT A RECEIVER THRESHOLD
ADJACENT_ROOT = 344
ADJACENT_SEEDS = range(5)
FRESH_SEEDS = range(500, 505)


@functools.lru_cache
def receiver_threshold():
    return noise_threshold(root_params(ADJACENT_ROOT, 0, 0, 0), 1000, 20000)


def adjacent_trials(excess_db, seeds=ADJACENT_SEEDS):
    """Every cyclic shift of u = 344 alone at zero delay and excess_db above the receiver threshold."""
    params = root_params(ADJACENT_ROOT, 0, 0, 0)
    threshold = receiver_threshold()
    for v in range(params.w):
        for k in seeds:
            _, detections, values, _ = preamble_at_excess(params, v, 0, excess_db, threshold, 1000 * (v + 1) + k)
            yield v, k, [d.v for d in detections if d.detected], values / threshold


def test_adjacent_preamble_near_threshold_single_report():
    """Every shift of u = 344 (type A, N_CS = 15, du = 100) alone at zero delay, 5 dB above threshold.

    The threshold is set as a receiver would set it for this root: THRESHOLD = 122 (7.625) is the
    99.9th percentile, rounded up to Q12.4, of the largest 16 E_v Nc / Ns of the root's 15 preambles
    over 1,000 noise-only occasions (eight beams, noise power 1, seeds 20,000 to 20,999). Noise alone
    then reports a preamble of this root in about 0.1 % of occasions.

    For each shift and each of five seeds, the preamble's amplitude is found by a secant search so that
    its own 16 E_v Nc / Ns lies 5 dB (within 0.1 dB) above THRESHOLD, which takes an SNR of -18.0 to
    -11.8 dB a sample (median -15.7 dB). All 75 trials give exactly one report, for the preamble sent.
    Without the last-bin shadowing of the search this test fails.
    """
    params = root_params(ADJACENT_ROOT, 0, 0, 0)
    assert (params.du, params.ncs, params.w) == (100, 15, 15)
    assert receiver_threshold() == 122
    for v, k, reported, _ in adjacent_trials(5.0):
        assert reported == [v], (v, k, reported)


@pytest.mark.parametrize("seeds", [ADJACENT_SEEDS, FRESH_SEEDS], ids=["set_seeds", "fresh_seeds"])
def test_adjacent_preamble_single_report_up_to_20_db(seeds):
    """Every lone shift of u = 344 gives exactly one report from 5 to 20 dB above the receiver threshold.

    Same threshold, shifts and seeding as the 5 dB test, in steps of 1 dB. Without the leakage mask a
    sidelobe bin of the peak, inside the neighbouring window, gives a second report from 7 dB on.
    The seeds 500 to 504 were not used when the mask's shifts were chosen.
    """
    seconds = []
    for excess in range(5, 21):
        seconds += [(excess, v, k, reported) for v, k, reported, _ in adjacent_trials(float(excess), seeds)
                    if reported != [v]]
    assert not seconds, seconds


# COMMITTED CASES
CASES = Path(__file__).resolve().parent / "cases"


def read_hex(path, counted=True):
    words = [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]
    if counted:
        assert words[0] == len(words) - 1, path
        return words[1:]
    return words


def case_folders():
    return sorted(p for p in CASES.iterdir() if (p / "spec.hex").exists())


@pytest.mark.parametrize("folder", case_folders(), ids=lambda p: p.name)
def test_case_files_replay_through_model(folder):
    from prach_model.top import Detector

    writes = read_hex(folder / "regs.hex")
    later = read_hex(folder / "regs2.hex") if (folder / "regs2.hex").exists() else []
    counts = read_hex(folder / "occ.hex")
    samples = read_hex(folder / "spec.hex", counted=False)
    expected = read_hex(folder / "reports.hex")
    assert sum(counts) == len(samples)
    assert writes[-1] >> 16 == 0x05

    placement = None
    gaps = []
    num_beams = 8
    for line in (folder / "case.txt").read_text().splitlines():
        words = line.split()
        if line.startswith("regs2.hex: occasion"):
            placement = (int(words[2]), int(words[4]))
        if "Generated for NUM_BEAMS =" in line:
            num_beams = int(line.split("Generated for NUM_BEAMS =")[1].strip(" ."))
        if line.startswith("Occasion tag"):
            gaps.append(int(words[words.index("idle") - 1]) if "idle" in words else 0)
    assert len(gaps) == len(counts)
    assert (placement is None) == (not later)

    detector = Detector(num_beams)
    for word in writes:
        detector.write(word >> 16, word & 0xFFFF)
    index = 0
    for occasion, count in enumerate(counts):
        detector.idle(gaps[occasion])
        for k in range(count):
            if placement == (occasion, k):
                for word in later:
                    detector.write(word >> 16, word & 0xFFFF)
            word = samples[index]
            index += 1
            i = (word >> 16 & 0xFFFF) - ((word >> 16 & 0x8000) << 1)
            q = (word & 0xFFFF) - ((word & 0x8000) << 1)
            detector.sample(word >> 39 & 1, word >> 36 & 7, word >> 34 & 3, i, q)
    assert detector.reports == expected


# OCCASION LIFE
def stream(detector, tag, beams, lengths=None):
    lengths = lengths or {}
    for beam in beams:
        for k in range(lengths.get(beam, L)):
            detector.sample(k == 0, beam, tag, 100, 0)


def quiet_detector(beams):
    from prach_model.top import BEAMS, COMMIT, Detector, ROOT_BASE, ROOTS, THRESHOLD, PREAMBLES

    detector = Detector()
    for address, data in ((PREAMBLES, 64), (BEAMS, beams), (THRESHOLD, 0xFFFF), (ROOTS, 1),
                          (ROOT_BASE, 28), (COMMIT, 0)):
        detector.write(address, data)
    return detector


def test_positions_have_one_or_two_bins():
    from prach_model.search import POSITION

    counts = np.bincount(POSITION, minlength=L)
    assert counts.min() == 1 and counts.max() == 2 and counts.sum() == 1024


def test_masked_beam_blocks_are_ignored():
    detector = quiet_detector(0x05)
    stream(detector, 0, range(8))
    (occasion,) = detector.occasions
    assert occasion.complete and sorted(occasion.received) == [0, 2]
    assert len(occasion.jobs) == 1 and occasion.jobs[0].beams == 0x05


def test_repeated_beam_abandons_and_restarts():
    detector = quiet_detector(0x07)
    stream(detector, 0, [0, 1], {1: 100})
    stream(detector, 0, [1, 2])
    stream(detector, 1, [0, 1, 2])
    first, second, third = detector.occasions
    assert first.abandoned and not first.complete
    # the restarted occasion lacks beam 0, so the next tag abandons it too
    assert second.abandoned and not second.complete
    assert third.complete and not third.dropped
    assert detector.status == {"dropped": 0, "abandoned": 2}


def test_busy_buffer_drops_whole_occasion():
    detector = quiet_detector(0x01)
    stream(detector, 0, [0])
    stream(detector, 1, [0])
    stream(detector, 2, [0])
    first, second, third = detector.occasions
    assert first.complete and second.complete
    assert third.dropped and not third.received
    detector.idle(10000)
    stream(detector, 2, [0])
    assert detector.occasions[-1].complete


# OCCASION SPACING AT THE SPECTRUM PORT
def full_load_detector(monkeypatch):
    """Eight beams, 64 roots of one preamble each, so every occasion issues 64 jobs."""
    from prach_model import top

    monkeypatch.setattr(top, "run_job", lambda job, spectra, num_beams: ([], None, 0))
    roots = [u for u in range(1, L) if root_params(u, 0, 0, 12).w == 1][:64]
    detector = top.Detector()
    writes = [(top.SET, 12 << 4), (top.PREAMBLES, 64), (top.BEAMS, 0xFF), (top.THRESHOLD, 0xFFFF),
              (top.ROOTS, 64)]
    writes += [(top.ROOT_BASE + index, u) for index, u in enumerate(roots)]
    for address, data in writes + [(top.COMMIT, 0)]:
        detector.write(address, data)
    return detector


def test_back_to_back_occasions_lose_two_of_four(monkeypatch):
    detector = full_load_detector(monkeypatch)
    for tag in range(4):
        stream(detector, tag, range(8))
    assert [occ.dropped for occ in detector.occasions] == [False, False, True, True]


def test_occasions_at_the_port_spacing_all_run(monkeypatch):
    spacing = 153600
    detector = full_load_detector(monkeypatch)
    for tag in range(4):
        detector.idle(tag * spacing - detector.cycle)
        stream(detector, tag, range(8))
    occasions = detector.occasions
    assert [occ.dropped or occ.abandoned for occ in occasions] == [False] * 4
    assert [len(occ.jobs) for occ in occasions] == [64] * 4
    last_issue = occasions[-1].issues[-1][1]
    # the last job's search ends about 3,300 cycles after its issue, inside 1 ms at 1.0625 GHz
    assert last_issue + 3300 < 1062500
