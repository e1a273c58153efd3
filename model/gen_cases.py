"""Generate the testbench job and result vectors in tests/cases."""

import argparse
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

# Run as a script, the repository root is not yet on the module path.
if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import repeat_bound, wfa

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Job:
    target: list
    query: list
    x: int
    o: int
    e: int
    reserved: int = 0


# SEQUENCES

def random_bases(rng, length):
    return [rng.randrange(4) for _ in range(length)]


def edit(rng, target, positions):
    """Copy `target` with a substitution, a dropped base or an added base at each position."""
    query = []
    for position, base in enumerate(target):
        if position not in positions:
            query.append(base)
            continue
        kind = rng.choice(("substitute", "drop", "add"))
        if kind == "substitute":
            query.append((base + rng.randrange(1, 4)) % 4)
        elif kind == "add":
            query.append(base)
            query.append(rng.randrange(4))
    return query or [rng.randrange(4)]


def edited_job(rng, length, rate, penalties):
    """Draw a target and a query at `rate` edits until the job ends with status 0."""
    while True:
        target = random_bases(rng, length)
        count = max(1, round(rate * length))
        positions = set(rng.sample(range(length), count))
        job = Job(target, edit(rng, target, positions), *penalties)
        if wfa.align(job.target, job.query, job.x, job.o, job.e).status == wfa.STATUS_GOOD:
            return job


def long_transcript_job(rng, penalties):
    """Draw heavily edited pairs until the transcript fills eight result words."""
    while True:
        job = edited_job(rng, rng.randint(600, 700), 0.5, penalties)
        codes = len(wfa.align(job.target, job.query, job.x, job.o, job.e).codes)
        if codes > 7 * wfa.CODES_PER_RESULT_WORD:
            return job


def letters_job(target, query, x, o, e):
    return Job(wfa.to_codes(target), wfa.to_codes(query), x, o, e)


def drawn_repeat_jobs(seed, numbers):
    """Return the random repeat jobs that model/repeat_bound.py draws from `seed` as draws `numbers`."""
    rng = random.Random(seed)
    drawn = {}
    for number in range(max(numbers) + 1):
        target, query, (x, o, e) = repeat_bound.repeat_job(rng)
        drawn[number] = Job(target, query, x, o, e)
    return [drawn[number] for number in numbers]


# CASE SETS

def directed_set():
    rng = random.Random(1000)
    jobs = []

    # design review cases R1a to R1d and R3
    jobs.append(letters_job("CGATT", "CGT", 4, 4, 2))
    jobs.append(letters_job("ACGTTACGTAGGT", "ACGTACGTAGT", 4, 4, 2))
    jobs.append(letters_job("AACTAGCG", "ACTGCG", 4, 4, 2))
    jobs.append(letters_job("ATGTTGG", "TTTG", 4, 4, 2))
    jobs.append(letters_job("GTC" + "G" * 600, "GAGA" + "G" * 596, 6, 2, 4))

    # exact matches around the window and beat sizes
    for length in (4, 31, 32, 33, 64, 65, 128, 129):
        bases = random_bases(rng, length)
        jobs.append(Job(bases, list(bases), 4, 4, 2))

    # length-one jobs and ties between a mismatch and two gaps
    jobs.append(letters_job("A", "A", 2, 0, 2))
    jobs.append(letters_job("G", "T", 4, 0, 2))
    jobs.append(letters_job("G", "T", 6, 0, 2))
    jobs.append(letters_job("C", "CCC", 4, 2, 2))
    jobs.append(letters_job("TTA", "T", 6, 4, 2))
    jobs.append(Job([0] * 40, [1] * 40, 4, 0, 2))

    # every penalty set
    for penalties in wfa.LEGAL_PENALTIES:
        jobs.append(edited_job(rng, rng.randint(40, 80), 0.05, penalties))

    # band edges, in and out
    jobs.append(Job([0] * 64, [0], 2, 0, 2))
    jobs.append(Job([0], [0] * 65, 2, 0, 2))
    jobs.append(Job([0] * 65, [0], 2, 0, 2))
    jobs.append(Job([0], [0] * 66, 2, 0, 2))
    full = random_bases(rng, 4096)
    jobs.append(Job(full, full[63:], 2, 0, 2))
    jobs.append(Job(full[64:], full, 2, 0, 2))

    # malformed headers, one rule each
    sample = letters_job("ACGTA", "ACTTA", 4, 4, 2)
    jobs.append(Job([], sample.query, 4, 4, 2))
    jobs.append(Job(sample.target, [], 4, 4, 2))
    jobs.append(Job([0] * 4097, sample.query, 4, 4, 2))
    jobs.append(Job(sample.target, [0] * 4097, 4, 4, 2))
    for x, o, e in ((0, 4, 2), (3, 4, 2), (8, 4, 2), (4, 6, 0), (4, 1, 2), (4, 4, 0), (4, 0, 8), (4, 4, 4)):
        jobs.append(Job(sample.target, sample.query, x, o, e))
    for bit in (29, 47, 60, 255):
        jobs.append(Job(sample.target, sample.query, 4, 4, 2, reserved=1 << bit))
    jobs.append(Job([0] * 80, [0] * 10, 4, 4, 4))

    # last step: an end at step 255, then no end by step 255
    jobs.append(Job([0] * 255, [1] * 255, 2, 0, 2))
    jobs.append(Job([0] * 256, [1] * 256, 2, 0, 2))

    # eight transcript words: random edits, then a long insertion and a long deletion
    jobs.append(long_transcript_job(rng, (2, 0, 2)))
    jobs.append(Job([0] * 240, [1] * 200, 2, 2, 2))
    jobs.append(Job([0] * 200, [1] * 240, 2, 2, 2))

    # long jobs answered by the top, whose beats are drained
    jobs.append(Job(random_bases(rng, 4096), random_bases(rng, 4096), 3, 4, 2))
    jobs.append(Job(random_bases(rng, 4096), random_bases(rng, 3968), 4, 4, 2))
    return jobs


def random_set(seed):
    rng = random.Random(seed)
    jobs = []
    for _ in range(20):
        penalties = rng.choice(wfa.LEGAL_PENALTIES)
        jobs.append(edited_job(rng, rng.randint(20, 300), rng.uniform(0.01, 0.1), penalties))
    return jobs


def long_match_set():
    rng = random.Random(3000)
    jobs = []

    near = random_bases(rng, 1024)
    query = list(near)
    query[700] ^= 2
    jobs.append(Job(near, query, 4, 4, 2))

    # design review case R5, one mismatch at base 2,048
    mismatched = random_bases(rng, 4096)
    query = list(mismatched)
    query[2048] ^= 1
    jobs.append(Job(mismatched, query, 4, 4, 2))

    # design review case R2, the same identical pair twice in a row
    identical = random_bases(rng, 4096)
    jobs.append(Job(identical, list(identical), 4, 4, 2))
    jobs.append(Job(identical, list(identical), 4, 4, 2))

    # a short insertion first, so that the long match runs in lanes 1 to 3
    for shift in (1, 2, 3):
        run = random_bases(rng, 2048)
        jobs.append(Job(random_bases(rng, shift) + run, run, 4, 4, 2))

    # runs of one base, where neighbouring words extend together and their windows
    # compete for the group, direct and delay-line routes
    jobs.append(letters_job("C" + "G" * 250, "TGGTA" + "G" * 251, 2, 2, 4))
    jobs.append(letters_job("A" + "C" * 250, "GAGTT" + "C" * 253, 2, 2, 4))
    jobs.append(letters_job("GCAT" + "A" * 250, "C" + "A" * 247, 2, 2, 4))

    # a run in which the end word streams while a delayed word, whose lane 1 has
    # stopped, passes between two of its windows
    jobs.append(letters_job("TGAACTTC" + "G" * 224, "ACTTGCA" + "G" * 228, 2, 4, 2))

    # the band edge again, with the last launched word streaming at an odd step
    jobs.append(Job(identical, identical[62:], 2, 0, 2))

    # the same on diagonals 60, 61 and 63, so that a tail stream runs to the sequence end in
    # each lane of that word
    for shift in (60, 61, 63):
        jobs.append(Job(identical, identical[shift:], 2, 0, 2))

    # the tail stream at once in lanes 0 and 1 of the last launched word, with bit 1 of the
    # injected window's query offset clear
    short = random_bases(random.Random(3105), 400)
    for shift in (60, 61):
        jobs.append(Job(short, short[shift:], 2, 0, 2))
    return jobs


def workload_set():
    rng = random.Random(4000)
    jobs = []
    for _ in range(16):
        penalties = rng.choice(wfa.LEGAL_PENALTIES)
        jobs.append(edited_job(rng, rng.randint(1000, 4096), 0.02, penalties))
    return jobs


def end_gap_job(rng, target_length, kend):
    """Draw a pair whose path opens a gap of one base at its last step, on diagonal kend.

    The other |kend| - 1 bases of the gap are at the start. The gap source is then tlen - 1
    (or qlen - 1), which puts the trimming compares at their limit.
    """
    opens = wfa.CODE_INSERTION if kend > 0 else wfa.CODE_DELETION
    while True:
        run = random_bases(rng, target_length - abs(kend))
        longer = random_bases(rng, abs(kend) - 1) + run + random_bases(rng, 1)
        job = Job(longer, run, 4, 4, 2) if kend > 0 else Job(run, longer, 4, 4, 2)
        result = wfa.align(job.target, job.query, job.x, job.o, job.e)
        if result.status == wfa.STATUS_GOOD and result.codes[0] == opens:
            return job


def ends_set():
    rng = random.Random(7000)
    jobs = []
    for target_length in (257, 256):
        for kend in (4, 1, 2, 3, -4, -3, -2, -1):
            jobs.append(end_gap_job(rng, target_length, kend))
    return jobs


def transcripts_set():
    rng = random.Random(6000)
    return [long_transcript_job(rng, (2, 0, 2)), Job([], [0], 4, 4, 2)]


def backpressure_set():
    rng = random.Random(5000)
    jobs = []
    for penalties in ((4, 4, 2), (2, 0, 2), (6, 2, 4), (4, 2, 2)):
        jobs.append(edited_job(rng, rng.randint(30, 120), 0.05, penalties))
    jobs.insert(2, Job([0] * 80, [0] * 10, 4, 4, 2))
    sample = random_bases(rng, 50)
    jobs.insert(4, Job(sample, list(sample), 4, 4, 2, reserved=1 << 100))

    # the last launched word's lane 3 streams at once from base 2,064 to the target end, so
    # that the injected window's even address is 32 or more
    edge = random_bases(random.Random(5100), 4096)
    query = edge[63:]
    query[2000] ^= 1
    jobs.append(Job(edge, query, 2, 0, 2))

    # lane 0 of the second stream set waits with windows left, and its count must hold
    jobs += drawn_repeat_jobs(40, [223])
    return jobs


def review_set():
    jobs = []

    # generation alias of the stop signals, three stream loads within three cycles
    repeat = ("GAGT" * 38)[:150]
    jobs.append(letters_job(repeat, repeat[:26] + "C" + repeat[26:127], 4, 4, 2))
    repeat = "CG" * 130
    jobs.append(letters_job(repeat, (repeat[1:154] + "T" + repeat[154:])[:225], 2, 2, 4))

    # a word enters the hold in the cycle in which the stream fetches its last window
    jobs.append(letters_job("GCTG" * 22, "GTGGCGG" + "CTGG" * 18, 4, 4, 2))
    jobs.append(letters_job(
        "CA" * 75,
        "CACACACACACACACACACACACACACACACACACACAACACACACACACACACACACACCCACACACACACACACACACACAC"
        "ACACACACACACACACACACACACACACACACACACACACACAC", 6, 0, 6))

    # a held word streams after a launch and yields stage 5 to it
    repeat = "GGCA" * 65
    jobs.append(letters_job(repeat, (repeat[:36] + "A" + repeat[37:])[:232], 6, 0, 4))

    # tail streams that start in stage 5 behind a launched word, from a first or a delayed
    # window, and run to the sequence end in each lane with an odd and an even window count
    jobs += drawn_repeat_jobs(7, [39, 49, 188, 193])
    jobs += drawn_repeat_jobs(8, [188, 189, 203, 215, 259, 279])
    jobs += drawn_repeat_jobs(9, [32, 156])

    # a delayed window takes the tail stream with no window left, and the next cycle's tail
    # start moves the generation on before its stage 8, so its write-back alone ends the word
    jobs += drawn_repeat_jobs(21, [132])

    # a tail stream whose lanes all stop in the window that started it, one cycle slower
    # than release 1.1 and within the bound
    jobs += drawn_repeat_jobs(8, [6])

    # the second stream set: a tail word takes it while set 0 holds a word that stops in its
    # first window, and fetches as set 0 stops; then a third word meets both sets taken
    jobs += drawn_repeat_jobs(8, [209])
    jobs += drawn_repeat_jobs(9, [47])
    jobs += drawn_repeat_jobs(8, [175])

    # set 1 waits while set 0 streams and then fetches windows that still extend, in lanes 0 to
    # 3 in turn, so that its count, its alive bit and its word must each hold over the wait
    jobs += drawn_repeat_jobs(7, [26])
    jobs += drawn_repeat_jobs(9, [291])
    jobs += drawn_repeat_jobs(9, [205])
    jobs += drawn_repeat_jobs(10, [98])

    # a tail word takes set 1 in the cycle in which a write-back starts set 0
    jobs += drawn_repeat_jobs(72, [16])
    return jobs


SETS = {
    "directed": directed_set,
    "random1": lambda: random_set(1),
    "random2": lambda: random_set(2),
    "long_match": long_match_set,
    "workload": workload_set,
    "backpressure": backpressure_set,
    "transcripts": transcripts_set,
    "ends": ends_set,
    "review": review_set,
}
SET_NAMES = list(SETS)
FILE_SUFFIXES = (".jobs.hex", ".results.hex", ".costs.hex")


def build_set(name):
    return SETS[name]()


# VECTORS

def vectors(name):
    """Return (job beats, result words, job costs, summary) for a case set.

    Results come from decoding the beat stream, so the encoder is checked on the way.
    """
    set_number = SET_NAMES.index(name)
    beats = []
    for number, job in enumerate(build_set(name)):
        tag = set_number << 12 | number
        beats += wfa.encode_job(tag, job.target, job.query, job.x, job.o, job.e, job.reserved)

    words = []
    costs = []
    summary = {"jobs": 0, "steps": 0, "extra_windows": 0, "launched": 0, "cycles": 0, "pauses": 0, "bound": 0}
    index = 0
    while index < len(beats):
        job, index = wfa.decode_job(beats, index)
        result = wfa.run_job(job)
        if result.status == wfa.STATUS_GOOD:
            score, _ = wfa.replay(result.codes, job["target"], job["query"], job["x"], job["o"], job["e"])
            assert score == result.score
        words += wfa.encode_result(job["tag"], result)
        summary["jobs"] += 1
        summary["steps"] += len(result.steps)
        summary["extra_windows"] += wfa.extra_windows(result)
        cost = wfa.engine_cycles(result, job["x"], job["o"], job["e"])
        bound = wfa.cycle_bound(result, job["x"], job["o"], job["e"], cost.steps)
        costs.append(cost_line(job["tag"], cost, bound))
        summary["launched"] += cost.steps
        summary["cycles"] += cost.cycles
        summary["pauses"] += cost.pauses
        summary["bound"] += bound
    summary["diagonals"] = wfa.BAND_WIDTH * summary["steps"]
    return beats, words, costs, summary


def cost_line(tag, cost, bound):
    """Pack a job's cycle bound, tag, launched steps, engine cycles and pause cycles."""
    assert cost.steps < 1 << 12 and cost.cycles < 1 << 20 and cost.pauses < 1 << 16 and bound < 1 << 20
    return bound << 64 | tag << 48 | cost.steps << 36 | cost.cycles << 16 | cost.pauses


def write_hex(path, values, digits):
    lines = ["// Generated by model/gen_cases.py, do not edit", f"{len(values):0{digits}x}"] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_set(name, directory):
    beats, words, costs, summary = vectors(name)
    write_hex(directory / f"{name}.jobs.hex", beats, 64)
    write_hex(directory / f"{name}.results.hex", words, 16)
    write_hex(directory / f"{name}.costs.hex", costs, 21)
    return summary


def print_summary(name, summary):
    print(
        f"{name:14s} {summary['jobs']:5d} {summary['steps']:7d} {summary['diagonals']:9d}"
        f" {summary['extra_windows']:7d} {summary['launched']:8d} {summary['cycles']:8d}"
        f" {summary['pauses']:6d} {summary['bound']:8d}"
    )


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the case sets as $readmemh files.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY, help="folder of the case files")
    parser.add_argument("sets", nargs="*", metavar="SET", help="sets to write (default all)")
    options = parser.parse_args(arguments)
    options.sets = options.sets or SET_NAMES
    for name in options.sets:
        if name not in SET_NAMES:
            parser.error(f"unknown set {name}, choose from {', '.join(SET_NAMES)}")

    print(
        f"{'set':14s} {'jobs':>5s} {'steps':>7s} {'diagonals':>9s} {'extra':>7s}"
        f" {'launched':>8s} {'cycles':>8s} {'pauses':>6s} {'bound':>8s}"
    )
    if not options.check:
        options.output.mkdir(parents=True, exist_ok=True)
        for name in options.sets:
            print_summary(name, write_set(name, options.output))
        return 0

    differing = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in options.sets:
            print_summary(name, write_set(name, Path(scratch)))
            for suffix in FILE_SUFFIXES:
                fresh = Path(scratch) / f"{name}{suffix}"
                committed = options.output / f"{name}{suffix}"
                if not committed.exists() or committed.read_bytes() != fresh.read_bytes():
                    differing.append(committed.name)
    for file_name in differing:
        print(f"differs from the generator: {file_name}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
