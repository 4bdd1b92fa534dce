#!/usr/bin/env python3
import argparse
import csv
import multiprocessing
import os
import sys
import time
from pathlib import Path

ALL_BEAMS = 0xFF
STRONG_THRESHOLD = 16 * 12
ADJACENT_ROOT = (344, 0, 0, 0)
SEED_SETS = {"set": range(5), "fresh": range(500, 505)}
STRONG_SEEDS = {"set": 700, "fresh": 1200}
SWEPT_ROOTS = [(344, 0, 0, 0), (58, 1, 0, 0)]
SWEPT_LEVELS = range(6)
SWEPT_SEEDS = range(5)
NOISE_ROOTS = (415, 439)
NOISE_SEED = 60000
NEIGHBOUR_SNRS = (0.0, 10.0)
NEIGHBOUR_LEVELS = (0, -3, -6, -9, -12, -15, -20)
NEIGHBOUR_SEEDS = range(5)
EDGE_CASES = ("window_edges", "window_edges_b")

model = {}


# MODEL LOADING
def load_model(folder):
    """Worker initializer: import prach_model from one folder only."""
    os.environ["OMP_NUM_THREADS"] = "1"
    if any(name == "prach_model" or name.startswith("prach_model.") for name in sys.modules):
        raise RuntimeError("prach_model already imported in this worker")
    sys.path.insert(0, str(folder))
    import prach_model
    from prach_model import levels, sets, signal, top

    loaded = Path(prach_model.__file__).resolve().parent.parent
    if loaded != Path(folder).resolve():
        raise RuntimeError(f"prach_model came from {loaded}, not {folder}")
    model.update(levels=levels, sets=sets, signal=signal, top=top, folder=str(loaded))


def params_of(case):
    u, set_type, group, zczc = case
    return model["sets"].root_params(u, set_type, group, zczc)


def noise_case(u):
    sets = model["sets"]
    return (u, 0, 0, sets.NCS_TABLE[(0, 0)].index(46))


def run(params, preambles, noise, seed, threshold):
    import numpy as np

    spectra = model["signal"].spectrum(preambles, range(8), noise, np.random.default_rng(seed))
    job = model["top"].Job(0, params.u, params, 0, params.w, threshold, ALL_BEAMS)
    detections, _, _ = model["top"].run_job(job, spectra)
    return detections


# TASKS
def task_threshold(case):
    """Receiver threshold (0.1 %) of a root and its number of shifts."""
    params = params_of(case)
    return model["levels"].noise_threshold(params, 1000, 20000), params.w


def task_noise_threshold(u):
    return task_threshold(noise_case(u))


def task_adjacent(seed_set, excess, threshold):
    params = params_of(ADJACENT_ROOT)
    single = second = missed = 0
    for v in range(params.w):
        for k in SEED_SETS[seed_set]:
            _, detections, _, _ = model["levels"].preamble_at_excess(params, v, 0, float(excess), threshold,
                                                                     1000 * (v + 1) + k)
            reported = [d.v for d in detections if d.detected]
            single += reported == [v]
            second += any(r != v for r in reported)
            missed += v not in reported
    return {"trials": params.w * len(SEED_SETS[seed_set]), "single": single, "second": second, "missed": missed}


def task_strong(seed_set):
    Preamble = model["signal"].Preamble
    params = params_of(ADJACENT_ROOT)
    single = second = missed = 0
    for v, shift in enumerate(params.shifts):
        detections = run(params, [Preamble(params.u, shift, 0)], 0.01, STRONG_SEEDS[seed_set] + v, STRONG_THRESHOLD)
        reported = [d.v for d in detections if d.detected]
        single += reported == [v]
        second += any(r != v for r in reported)
        missed += v not in reported
    return {"trials": params.w, "single": single, "second": second, "missed": missed}


def task_swept(case, v, threshold):
    """Shift v of one root at every delay 0 to N_CS - 1 and each level; failed counts unset amplitudes."""
    params = params_of(case)
    out = {}
    for excess in SWEPT_LEVELS:
        found = extra = failed = trials = 0
        for delay in range(params.ncs):
            for k in SWEPT_SEEDS:
                seed = case[0] * 100000 + v * 1000 + delay * 5 + k
                trials += 1
                try:
                    _, detections, _, _ = model["levels"].preamble_at_excess(params, v, delay, float(excess),
                                                                             threshold, seed)
                except RuntimeError:
                    failed += 1
                    continue
                found += detections[v].detected
                extra += sum(d.detected for d in detections if d.v != v)
        out[excess] = {"trials": trials, "found": found, "extra": extra, "failed": failed}
    return out


def task_noise(u, threshold, start, count):
    import numpy as np

    params = params_of(noise_case(u))
    job = model["top"].Job(0, u, params, 0, params.w, threshold, ALL_BEAMS)
    alarms = reports = masked = 0
    for occasion in range(start, start + count):
        spectra = model["signal"].spectrum([], range(8), 1.0, np.random.default_rng(NOISE_SEED + occasion))
        detections, _, _ = model["top"].run_job(job, spectra)
        hits = sum(d.detected for d in detections)
        alarms += hits > 0
        reports += hits
        masked += sum(getattr(d, "masked", False) for d in detections)
    return {"occasions": count, "alarms": alarms, "reports": reports, "masked": masked}


def expected_delay(params, shift, delay):
    from prach_model.search import FIRST_BIN
    from prach_model.sets import L

    peak_bin = ((L - shift + delay) % L) * 1024 / L
    return (peak_bin - FIRST_BIN[(L - shift) % L] + 512) % 1024 - 512


def task_neighbour(snr_db, delay, threshold):
    """Strong shift v at zero delay with a weaker shift v + 1 at the given delay, v = 0 to W - 2.

    A report counts as right when its delay is within one bin of the true one and its kind is 0.
    """
    Preamble = model["signal"].Preamble
    params = params_of(ADJACENT_ROOT)
    strong = 10 ** (snr_db / 20)
    out = {}
    for relative in NEIGHBOUR_LEVELS:
        counts = {"trials": 0, "weak": 0, "weak right": 0, "strong": 0, "strong right": 0}
        for v in range(params.w - 1):
            for k in NEIGHBOUR_SEEDS:
                preambles = [Preamble(params.u, params.shifts[v], 0, strong),
                             Preamble(params.u, params.shifts[v + 1], delay, strong * 10 ** (relative / 20))]
                seed = 900000 + int(snr_db) * 10000 + delay * 500 + v * 10 + k
                detections = run(params, preambles, 1.0, seed, threshold)
                counts["trials"] += 1
                for name, index, sent in (("strong", v, 0), ("weak", v + 1, delay)):
                    found = detections[index]
                    right = abs(found.delay - expected_delay(params, params.shifts[index], sent)) <= 1
                    counts[name] += found.detected
                    counts[name + " right"] += found.detected and right and found.kind == 0
        out[relative] = counts
    return out


def read_hex(path, counted=True):
    words = [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]
    return words[1:] if counted else words


def task_case(folder):
    """Replay one committed case through the detector, as the model tests do."""
    folder = Path(folder)
    writes = read_hex(folder / "regs.hex")
    later = read_hex(folder / "regs2.hex") if (folder / "regs2.hex").exists() else []
    counts = read_hex(folder / "occ.hex")
    samples = read_hex(folder / "spec.hex", counted=False)
    expected = read_hex(folder / "reports.hex")

    placement, gaps, num_beams = None, [], 8
    for line in (folder / "case.txt").read_text().splitlines():
        words = line.split()
        if line.startswith("regs2.hex: occasion"):
            placement = (int(words[2]), int(words[4]))
        if "Generated for NUM_BEAMS =" in line:
            num_beams = int(line.split("Generated for NUM_BEAMS =")[1].strip(" ."))
        if line.startswith("Occasion tag"):
            gaps.append(int(words[words.index("idle") - 1]) if "idle" in words else 0)

    detector = model["top"].Detector(num_beams)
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
    return {"reports": list(detector.reports), "expected": expected}


def decode(word):
    return f"{word >> 32 & 63}/{word >> 22 & 1023}"


# TABLES
def rst_table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[c]) for row in cells) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def change(old, new):
    return "" if old == new else f"{new - old:+d}"


def main():
    parser = argparse.ArgumentParser(description="Leakage mask: release 1.0 against release 1.1 on the same trials.")
    parser.add_argument("old_model", type=Path, help="folder holding the release 1.0 prach_model package")
    parser.add_argument("new_model", type=Path, help="folder holding the release 1.1 prach_model package")
    parser.add_argument("--cases", type=Path, default=Path(__file__).resolve().parents[1] / "tests" / "cases",
                        help="folder of the committed test cases")
    parser.add_argument("--rst", type=Path, default=Path("leakage_table.rst"))
    parser.add_argument("--csv", type=Path, default=Path("leakage_table.csv"))
    parser.add_argument("--occasions", type=int, default=2000, help="noise-only occasions per root")
    parser.add_argument("--processes", type=int, default=6, help="worker processes in all, at most 6")
    args = parser.parse_args()

    start = time.time()
    os.environ["OMP_NUM_THREADS"] = "1"
    per_model = max(1, min(args.processes, 6) // 2)
    for folder in (args.old_model, args.new_model):
        if not (folder / "prach_model" / "__init__.py").exists():
            parser.error(f"{folder} holds no prach_model package")
    for name in EDGE_CASES:
        if not (args.cases / name / "spec.hex").exists():
            parser.error(f"no case {name} in {args.cases}")

    # one pool per model, so that the two packages never share an interpreter
    context = multiprocessing.get_context("spawn")
    names = ("old", "new")
    pools = {name: context.Pool(per_model, initializer=load_model, initargs=(str(folder.resolve()),))
             for name, folder in zip(names, (args.old_model, args.new_model))}

    def submit(function, *task_args):
        return {name: pools[name].apply_async(function, task_args) for name in names}

    def collect(pending):
        return {name: pending[name].get() for name in names}

    pending = {}
    for case in SWEPT_ROOTS:
        pending[case[0]] = submit(task_threshold, case)
    for u in NOISE_ROOTS:
        pending[u] = submit(task_noise_threshold, u)
    thresholds = {key: collect(value) for key, value in pending.items()}
    for key, value in thresholds.items():
        if value["old"] != value["new"]:
            print(f"note: receiver threshold of u = {key} differs between models: {value}")

    # the old model's thresholds serve both, so that both models see the same trials
    threshold = {key: value["old"][0] for key, value in thresholds.items()}
    shift_count = {key: value["old"][1] for key, value in thresholds.items()}

    adjacent = {(s, e): submit(task_adjacent, s, e, threshold[344]) for s in SEED_SETS for e in range(5, 21)}
    strong = {s: submit(task_strong, s) for s in SEED_SETS}
    swept = {(case, v): submit(task_swept, case, v, threshold[case[0]])
             for case in SWEPT_ROOTS for v in range(shift_count[case[0]])}
    chunk = 250
    noise = {(u, first): submit(task_noise, u, threshold[u], first, min(chunk, args.occasions - first))
             for u in NOISE_ROOTS for first in range(0, args.occasions, chunk)}
    neighbour_delays = (14, 13, 12, 10, 7, 0)
    neighbour = {(snr, d): submit(task_neighbour, snr, d, threshold[344])
                 for snr in NEIGHBOUR_SNRS for d in neighbour_delays}
    cases = {name: submit(task_case, str((args.cases / name).resolve())) for name in EDGE_CASES}

    adjacent = {key: collect(value) for key, value in adjacent.items()}
    strong = {key: collect(value) for key, value in strong.items()}
    swept = {key: collect(value) for key, value in swept.items()}
    noise = {key: collect(value) for key, value in noise.items()}
    neighbour = {key: collect(value) for key, value in neighbour.items()}
    cases = {key: collect(value) for key, value in cases.items()}
    for pool in pools.values():
        pool.close()
        pool.join()

    csv_rows = []
    text = []

    # ADJACENT SWEEP
    rows = []
    for s in SEED_SETS:
        seeds = SEED_SETS[s]
        label = f"{seeds.start} to {seeds.stop - 1}"
        for e in range(5, 21):
            old, new = adjacent[(s, e)]["old"], adjacent[(s, e)]["new"]
            rows.append([label, f"{e} dB", old["trials"], old["single"], new["single"], old["missed"], new["missed"]])
            csv_rows.append(["adjacent", 344, label, f"{e} dB", "single", old["trials"], old["single"], new["single"]])
            csv_rows.append(["adjacent", 344, label, f"{e} dB", "missed", old["trials"], old["missed"], new["missed"]])
        old, new = strong[s]["old"], strong[s]["new"]
        label = f"{STRONG_SEEDS[s]} + v"
        rows.append([label, "strong", old["trials"], old["single"], new["single"], old["missed"], new["missed"]])
        csv_rows.append(["adjacent", 344, label, "strong", "single", old["trials"], old["single"], new["single"]])
        csv_rows.append(["adjacent", 344, label, "strong", "missed", old["trials"], old["missed"], new["missed"]])
    text += ["Adjacent sweep", "--------------", "",
             f"Every shift of u = 344 alone at zero delay, at the given excess over THRESHOLD {threshold[344]}, "
             f"and the strong case (noise 0.01, THRESHOLD {STRONG_THRESHOLD}, one seed a shift).", "",
             rst_table(["seeds", "level", "trials", "one report 1.0", "one report 1.1", "missed 1.0", "missed 1.1"],
                       rows)]

    # WINDOW EDGES
    rows = []
    for name in EDGE_CASES:
        for release, key in (("1.0", "old"), ("1.1", "new")):
            result = cases[name][key]
            rows.append([name, release, len(result["reports"]), " ".join(decode(w) for w in result["reports"]),
                         "yes" if result["reports"] == result["expected"] else "no"])
        csv_rows.append(["case", name, "", "", "reports", "", len(cases[name]["old"]["reports"]),
                         len(cases[name]["new"]["reports"])])
    text += ["Window edges", "------------", "",
             "Committed cases replayed through each model (reports as preamble/delay).", "",
             rst_table(["case", "release", "reports", "preamble/delay", "equals reports.hex"], rows)]

    rows = []
    for case in SWEPT_ROOTS:
        shifts = shift_count[case[0]]
        for e in SWEPT_LEVELS:
            total = {key: {"trials": 0, "found": 0, "extra": 0, "failed": 0} for key in names}
            for v in range(shifts):
                for key in names:
                    for field, value in swept[(case, v)][key][e].items():
                        total[key][field] += value
            old, new = total["old"], total["new"]
            label = f"u = {case[0]} (type {'AB'[case[1]]})"
            rows.append([label, f"{e} dB", old["trials"], old["found"], new["found"], change(old["found"], new["found"]),
                         old["extra"], new["extra"], old["failed"], new["failed"]])
            csv_rows.append(["swept", case[0], "", f"{e} dB", "found", old["trials"], old["found"], new["found"]])
            csv_rows.append(["swept", case[0], "", f"{e} dB", "extra", old["trials"], old["extra"], new["extra"]])
    text += ["Swept delay", "-----------", "",
             "Every shift at every delay 0 to N_CS - 1, five seeds, at the given excess over the root's "
             f"receiver threshold (u = 344: {threshold[344]}, u = 58: {threshold[58]}). Unset trials are those whose "
             "amplitude search did not reach the level, and they are left out of the found count.", "",
             rst_table(["root", "level", "trials", "found 1.0", "found 1.1", "change", "extra 1.0", "extra 1.1",
                        "unset 1.0", "unset 1.1"], rows)]

    # NOISE ONLY
    rows = []
    for u in NOISE_ROOTS:
        total = {key: {"occasions": 0, "alarms": 0, "reports": 0, "masked": 0} for key in names}
        for (root_u, _), result in noise.items():
            if root_u == u:
                for key in names:
                    for field, value in result[key].items():
                        total[key][field] += value
        old, new = total["old"], total["new"]
        rows.append([u, threshold[u], old["occasions"], old["alarms"], new["alarms"], old["reports"], new["reports"],
                     new["masked"]])
        csv_rows.append(["noise", u, f"{NOISE_SEED}+", threshold[u], "alarms", old["occasions"], old["alarms"],
                         new["alarms"]])
    text += ["Noise only", "----------", "",
             "Type A, N_CS = 46, eight beams, noise power 1, at the root's receiver threshold (0.1 %, from seeds "
             f"20,000 to 20,999). The occasions use seeds from {NOISE_SEED}.", "",
             rst_table(["u", "THRESHOLD", "occasions", "alarms 1.0", "alarms 1.1", "reports 1.0", "reports 1.1",
                        "masked 1.1"], rows)]

    # WEAKER NEIGHBOUR
    rows = []
    for snr in NEIGHBOUR_SNRS:
        for d in neighbour_delays:
            for relative in NEIGHBOUR_LEVELS:
                old, new = neighbour[(snr, d)]["old"][relative], neighbour[(snr, d)]["new"][relative]
                rows.append([f"{snr:g} dB", d, f"{relative} dB", old["trials"], old["weak"], new["weak"],
                             change(old["weak"], new["weak"]), old["weak right"], new["weak right"],
                             change(old["weak right"], new["weak right"]), old["strong"], new["strong"]])
                for metric in ("weak", "weak right", "strong"):
                    csv_rows.append(["neighbour", 344, f"{snr:g} dB delay {d}", f"{relative} dB", metric,
                                     old["trials"], old[metric], new[metric]])
    text += ["Weaker neighbour", "----------------", "",
             f"Shift v of u = 344 at zero delay and the given SNR a sample, shift v + 1 at the given delay "
             f"(N_CS - 1 = 14 lies one position away) and level relative to it, v = 0 to 13, five seeds, "
             f"THRESHOLD {threshold[344]}. Right means reported within one bin of the true delay, with kind 0.",
             "",
             rst_table(["strong SNR", "delay", "relative", "trials", "weak 1.0", "weak 1.1", "change",
                        "weak right 1.0", "weak right 1.1", "change", "strong 1.0", "strong 1.1"], rows)]

    elapsed = time.time() - start
    text += [f"Run time {elapsed:.0f} s with {2 * per_model} processes.", ""]
    args.rst.write_text(".. generated by scripts/leakage_table.py from the models of releases 1.0 and 1.1\n\n"
                        "Leakage mask, release 1.0 against release 1.1\n"
                        "==============================================\n\n" + "\n".join(text))
    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "root", "seeds", "level", "metric", "trials", "release 1.0", "release 1.1"])
        writer.writerows(csv_rows)
    print(args.rst.read_text())
    print(f"total run time {elapsed:.1f} s")


if __name__ == "__main__":
    main()
