"""Hold random repeat jobs or wide low-complexity pairs to the step-cost bound, or to release 1.1's cycles,
under the engine's exact rule."""

import argparse
import random
import sys
from multiprocessing import Pool

from model import wfa

PENALTIES = [(4, 4, 2), (2, 2, 4), (6, 0, 6), (6, 0, 4), (2, 0, 2), (4, 2, 4), (2, 4, 2), (6, 0, 2)]


def repeat_job(rng):
    period = rng.choice([1, 2, 3, 4, 5, 6, 8])
    unit = [rng.randrange(4) for _ in range(period)]
    length = rng.randrange(40, 400)
    target = (unit * (length // period + 1))[:length]

    # up to three edits, then a query cut at both ends
    query = list(target)
    for _ in range(rng.randrange(0, 4)):
        position = rng.randrange(len(query))
        kind = rng.randrange(3)
        if kind == 0:
            query[position] ^= 1
        elif kind == 1:
            query.insert(position, rng.randrange(4))
        else:
            del query[position]
    start = rng.randrange(0, 10)
    query = query[start:][:rng.randrange(max(1, len(query) - 60), len(query) + 1)]
    return target, query, rng.choice(PENALTIES)


# LOW-COMPLEXITY PAIRS
SHORTEST = 170
LONGEST = 1270
EDGE_DIAGONALS = 2 * wfa.LANES  # two words at each end of the band


def lowcomplexity_job(rng):
    period = rng.randint(1, 4)
    unit = [rng.randrange(4) for _ in range(period)]
    while True:
        tlen = rng.randint(SHORTEST, LONGEST)
        kend = rng.randint(-63, 63)
        if SHORTEST <= tlen - kend <= LONGEST:
            break
    phase = rng.randrange(period)
    target = (unit * (tlen // period + 2))[:tlen]
    query = (unit * ((tlen - kend) // period + 2))[phase:phase + tlen - kend]

    # up to eight edits on either sequence
    for _ in range(rng.randint(0, 8)):
        bases = rng.choice((target, query))
        position = rng.randrange(len(bases))
        kind = rng.randrange(3)
        if kind == 0:
            bases[position] = (bases[position] + rng.randrange(1, 4)) % 4
        elif kind == 1:
            bases.insert(position, rng.randrange(4))
        else:
            del bases[position]
    return target, query, rng.choice(wfa.LEGAL_PENALTIES)


def wide_lowcomplexity(target, query, result):
    """True for a pair of the draw's lengths that ends with status 0 and has M valid at step tend
    in the two words at each end of the band."""
    lengths = (len(target), len(query))
    if not all(SHORTEST <= length <= LONGEST for length in lengths) or abs(len(target) - len(query)) > 63:
        return False
    if result.status != wfa.STATUS_GOOD:
        return False
    valid = [j for j, offset in enumerate(result.steps[-1]["M"]) if offset is not None]
    return valid[0] < EDGE_DIAGONALS and valid[-1] >= wfa.BAND_WIDTH - EDGE_DIAGONALS


def drawn_lowcomplexity_jobs(seed, numbers):
    """Return draws `numbers` of seed `seed` as (target, query, (x, o, e)), counting rejected draws."""
    rng = random.Random(seed)
    drawn = {}
    for number in range(max(numbers) + 1):
        drawn[number] = lowcomplexity_job(rng)
    return [drawn[number] for number in numbers]


def tgt_repeat_job():
    target = list(("TGT" * 300)[:898])
    target[772] = "A"
    return "".join(target), ("TGT" * 320)[:956], (4, 4, 2)


# name, target, query, penalties
FIXED_JOBS = [
    ("C run", "C" * 562 + "G" + "C" * 40, "C" * 126 + "A" + "C" * 420 + "T" + "C" * 115, (6, 0, 6)),
    ("TGT repeat", *tgt_repeat_job()),
]


def job_limit(result, x, o, e, release):
    """Return the job's cycles and the cycles it may take."""
    cost = wfa.engine_cycles(result, x, o, e)
    if release:
        return cost.cycles, wfa.engine_cycles(result, x, o, e, tail_rule="release 1.1").cycles
    return cost.cycles, wfa.cycle_bound(result, x, o, e, cost.steps)


def check_seed(task):
    """Return (seed, jobs checked, misses) with each miss as (excess, job number, tlen, qlen, x, o, e).

    A miss is a job over its bound, or with `release` a job slower than under release 1.1.
    A low-complexity seed draws until `jobs` pairs pass wide_lowcomplexity, and numbers
    every draw.
    """
    seed, jobs, release, lowcomplexity = task
    rng = random.Random(seed)
    checked = 0
    misses = []
    drawn = 0
    while (checked if lowcomplexity else drawn) < jobs:
        number = drawn
        drawn += 1
        target, query, (x, o, e) = lowcomplexity_job(rng) if lowcomplexity else repeat_job(rng)
        if not query:
            continue
        result = wfa.align(target, query, x, o, e)
        if lowcomplexity and not wide_lowcomplexity(target, query, result):
            continue
        if result.status not in (wfa.STATUS_GOOD, wfa.STATUS_STEP_LIMIT):
            continue
        cycles, limit = job_limit(result, x, o, e, release)
        checked += 1
        if cycles > limit:
            misses.append((cycles - limit, number, len(target), len(query), x, o, e))
    return seed, checked, misses


def check_fixed(release):
    """Return (name, tlen, qlen, x, o, e, cycles, limit) for each fixed job."""
    outcomes = []
    for name, target, query, (x, o, e) in FIXED_JOBS:
        result = wfa.align(wfa.to_codes(target), wfa.to_codes(query), x, o, e)
        if result.status != wfa.STATUS_GOOD:
            raise RuntimeError(f"{name} ends with status {result.status}")
        cycles, limit = job_limit(result, x, o, e, release)
        outcomes.append((name, len(target), len(query), x, o, e, cycles, limit))
    return outcomes


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, nargs="+", default=[7], help="seeds of the draws (default 7)")
    parser.add_argument("--jobs", type=int, default=300, help="jobs checked from each seed (default 300)")
    parser.add_argument("--lowcomplexity", action="store_true",
                        help="draw wide low-complexity pairs and check the fixed jobs as well")
    parser.add_argument("--release", action="store_true", help="compare each job with release 1.1's tail rule")
    parser.add_argument("--processes", type=int, default=1, help="seeds run side by side (default 1)")
    options = parser.parse_args(arguments)

    tasks = [(seed, options.jobs, options.release, options.lowcomplexity) for seed in options.seed]
    if options.processes > 1:
        with Pool(options.processes) as pool:
            outcomes = pool.map(check_seed, tasks)
    else:
        outcomes = [check_seed(task) for task in tasks]

    what = "slower than release 1.1" if options.release else "over the bound"
    label = "slower by" if options.release else "over by"
    failed = False

    # fixed jobs
    if options.lowcomplexity:
        for name, tlen, qlen, x, o, e, cycles, limit in check_fixed(options.release):
            verdict = f"{label} {cycles - limit}" if cycles > limit else "within"
            print(f"{verdict}: {name}, {tlen} and {qlen} bases ({x}, {o}, {e}), {cycles} cycles against {limit}")
            failed = failed or cycles > limit

    for seed, checked, misses in outcomes:
        for excess, number, tlen, qlen, x, o, e in sorted(misses, reverse=True):
            print(f"{label} {excess}: seed {seed}, job {number}, {tlen} and {qlen} bases ({x}, {o}, {e})")
        print(f"seed {seed}: {len(misses)} of {checked} jobs {what}")
        failed = failed or bool(misses)
    if len(outcomes) > 1:
        total = sum(len(misses) for _, _, misses in outcomes)
        print(f"all seeds: {total} of {sum(checked for _, checked, _ in outcomes)} jobs {what}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
