"""Hold random repeat jobs to the step-cost bound, or to release 1.1's cycles, under the engine's exact rule."""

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


def check_seed(task):
    """Return (seed, jobs checked, misses) with each miss as (excess, job number, tlen, qlen, x, o, e).

    A miss is a job over its bound, or with `release` a job slower than under release 1.1.
    """
    seed, jobs, release = task
    rng = random.Random(seed)
    checked = 0
    misses = []
    for number in range(jobs):
        target, query, (x, o, e) = repeat_job(rng)
        if not query:
            continue
        result = wfa.align(target, query, x, o, e)
        if result.status not in (wfa.STATUS_GOOD, wfa.STATUS_STEP_LIMIT):
            continue
        cost = wfa.engine_cycles(result, x, o, e)
        if release:
            limit = wfa.engine_cycles(result, x, o, e, tail_rule="release 1.1").cycles
        else:
            limit = wfa.cycle_bound(result, x, o, e, cost.steps)
        checked += 1
        if cost.cycles > limit:
            misses.append((cost.cycles - limit, number, len(target), len(query), x, o, e))
    return seed, checked, misses


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, nargs="+", default=[7], help="seeds of the draws (default 7)")
    parser.add_argument("--jobs", type=int, default=300, help="jobs drawn from each seed (default 300)")
    parser.add_argument("--release", action="store_true", help="compare each job with release 1.1's tail rule")
    parser.add_argument("--processes", type=int, default=1, help="seeds run side by side (default 1)")
    options = parser.parse_args(arguments)

    tasks = [(seed, options.jobs, options.release) for seed in options.seed]
    if options.processes > 1:
        with Pool(options.processes) as pool:
            outcomes = pool.map(check_seed, tasks)
    else:
        outcomes = [check_seed(task) for task in tasks]

    what = "slower than release 1.1" if options.release else "over the bound"
    failed = False
    for seed, checked, misses in outcomes:
        for excess, number, tlen, qlen, x, o, e in sorted(misses, reverse=True):
            label = "slower by" if options.release else "over by"
            print(f"{label} {excess}: seed {seed}, job {number}, {tlen} and {qlen} bases ({x}, {o}, {e})")
        print(f"seed {seed}: {len(misses)} of {checked} jobs {what}")
        failed = failed or bool(misses)
    if len(outcomes) > 1:
        total = sum(len(misses) for _, _, misses in outcomes)
        print(f"all seeds: {total} of {sum(checked for _, checked, _ in outcomes)} jobs {what}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
