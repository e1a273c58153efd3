"""Hold random repeat jobs to the step-cost bound under the engine's exact rule."""

import argparse
import random
import sys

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


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=300)
    options = parser.parse_args(arguments)

    rng = random.Random(options.seed)
    checked = 0
    over = []
    for _ in range(options.jobs):
        target, query, (x, o, e) = repeat_job(rng)
        if not query:
            continue
        result = wfa.align(target, query, x, o, e)
        if result.status not in (wfa.STATUS_GOOD, wfa.STATUS_STEP_LIMIT):
            continue
        cost = wfa.engine_cycles(result, x, o, e)
        bound = wfa.cycle_bound(result, x, o, e, cost.steps)
        checked += 1
        if cost.cycles > bound:
            over.append((cost.cycles - bound, len(target), len(query), x, o, e))
    for excess, tlen, qlen, x, o, e in sorted(over, reverse=True):
        print(f"over by {excess}: {tlen} and {qlen} bases ({x}, {o}, {e})")
    print(f"seed {options.seed}: {len(over)} of {checked} jobs over the bound")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
