#!/usr/bin/env python3
import argparse
import sys

# A link into another leaf's group costs this much more than its length in
# um when the two leaves hang from different buffers as well, so that the
# groups of one branch of the tree follow each other.
BRANCH_COST = 20.0


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                chains.append((line.rstrip("\n"), []))
            elif line.strip():
                chains[-1][1].append(line.strip())
    return chains


def read_sinks(path):
    sinks = {}
    with open(path) as table:
        for line in table:
            name, leaf, parent, x, y = line.rstrip("\n").split("\t")
            sinks[name] = (leaf, parent, float(x), float(y))
    return sinks


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def path_length(points, order, cost):
    return sum(cost(points[order[i]], points[order[i + 1]]) for i in range(len(order) - 1))


def improve(points, order, cost):
    # Two-opt on an open path whose two ends stay put
    improved = True
    while improved:
        improved = False
        for i in range(1, len(order) - 2):
            for j in range(i + 1, len(order) - 1):
                a, b = points[order[i - 1]], points[order[i]]
                c, d = points[order[j]], points[order[j + 1]]
                if cost(a, c) + cost(b, d) < cost(a, b) + cost(c, d) - 1e-9:
                    order[i:j + 1] = reversed(order[i:j + 1])
                    improved = True
    return order


def open_path(points, start, end, cost):
    """Nearest-neighbour path over points from start to end, then two-opt."""
    order = [start]
    left = set(range(len(points))) - {start, end}
    while left:
        here = points[order[-1]]
        step = min(left, key=lambda index: (cost(here, points[index]), index))
        order.append(step)
        left.remove(step)
    if end != start:
        order.append(end)
    return improve(points, order, cost)


def order_chain(flops, sinks):
    first, last, middle = flops[0], flops[-1], flops[1:-1]
    if not middle:
        return list(flops)
    groups = {}
    for name in middle:
        groups.setdefault(sinks[name][0], []).append(name)
    leaves = list(groups)

    # Group order, from the first flop's leaf to the last flop's
    def centre(leaf):
        members = groups[leaf]
        return (sum(sinks[name][2] for name in members) / len(members),
                sum(sinks[name][3] for name in members) / len(members), sinks[members[0]][1], leaf)

    def group_cost(a, b):
        same_branch = a[2] == b[2] and a[2] != ""
        return distance(a, b) + (0.0 if same_branch or a[3] == b[3] else BRANCH_COST)

    start_point = (sinks[first][2], sinks[first][3], sinks[first][1], sinks[first][0])
    end_point = (sinks[last][2], sinks[last][3], sinks[last][1], sinks[last][0])
    points = [start_point] + [centre(leaf) for leaf in leaves] + [end_point]
    order = open_path(points, 0, len(points) - 1, group_cost)
    leaf_order = [leaves[index - 1] for index in order[1:-1]]

    # Flops of each group, entered next to the last flop and left towards the
    # next group
    chain = [first]
    for position, leaf in enumerate(leaf_order):
        members = groups[leaf]
        spots = [(sinks[name][2], sinks[name][3]) for name in members]
        here = (sinks[chain[-1]][2], sinks[chain[-1]][3])
        if position + 1 < len(leaf_order):
            ahead = centre(leaf_order[position + 1])[:2]
        else:
            ahead = (sinks[last][2], sinks[last][3])
        entry = min(range(len(spots)), key=lambda index: (distance(here, spots[index]), index))
        exits = [index for index in range(len(spots)) if index != entry] or [entry]
        leave = min(exits, key=lambda index: (distance(ahead, spots[index]), index))
        inner = open_path(spots, entry, leave, distance)
        chain.extend(members[index] for index in inner)
    chain.append(last)
    return chain


def links(chain, sinks):
    same = sum(1 for a, b in zip(chain, chain[1:]) if sinks[a][0] == sinks[b][0])
    length = sum(distance(sinks[a][2:], sinks[b][2:]) for a, b in zip(chain, chain[1:]))
    return same, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain file as stitched at placement")
    parser.add_argument("sinks", help="flop, leaf clock driver, its driver, x and y in um")
    parser.add_argument("out", help="chain file in the new order")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    sinks = read_sinks(args.sinks)
    results = []
    for head, flops in chains:
        missing = [name for name in flops if name not in sinks]
        if missing:
            sys.exit(f"{head}: {len(missing)} flops have no clock leaf, such as {missing[0]}")
        if len(set(flops)) != len(flops):
            sys.exit(f"{head}: lists a flop twice")
        chain = order_chain(flops, sinks)
        if sorted(chain) != sorted(flops) or chain[0] != flops[0] or chain[-1] != flops[-1]:
            sys.exit(f"{head}: the new order lost a flop or moved an end")
        before, after = links(flops, sinks), links(chain, sinks)
        print(f"{head.split()[1]:>3} {len(flops):5d} flops  links on one leaf {before[0]:5d} -> {after[0]:5d}"
              f"  length {before[1]:9.1f} -> {after[1]:9.1f} um")
        results.append((head, chain))

    with open(args.out, "w") as out:
        for head, chain in results:
            out.write(head + "\n")
            for name in chain:
                out.write(f"  {name}\n")


if __name__ == "__main__":
    main()
