"""Sites of the spare half-clusters, from the placed registers.

Reads one register a line (name, x and y in um) and the memories' keep-outs, and writes one site a line (x and y
in um), two sites for each cluster. The sites minimize the largest Manhattan distance from a register to its
nearest site: farthest-point starts, then rounds in which each site moves to the minimax point of the registers
nearest to it and then off any keep-out. The two halves of a cluster are then paired among neighbouring sites. The
starts are fixed, so the same placement always gives the same sites.
"""

import argparse

import numpy as np


# In coordinates turned by 45 degrees the Manhattan distance is the larger of the two axis distances, so each
# axis is solved alone as the middle of its range.
def distances(points, sites):
    return np.abs(points[:, None, :] - sites[None, :, :]).sum(axis=2)


# A site on a keep-out moves to its nearest edge that leaves room to the core's edge, as the placement does.
def clear(site, keepouts, core):
    x, y = site
    for _ in range(10):
        moved = False
        for left, bottom, right, top in keepouts:
            if not (left < x < right and bottom < y < top):
                continue
            options = []
            if left > core[0] + 20.0:
                options.append((x - left, left, y))
            if right < core[2] - 20.0:
                options.append((right - x, right, y))
            if bottom > core[1] + 20.0:
                options.append((y - bottom, x, bottom))
            if top < core[3] - 20.0:
                options.append((top - y, x, top))
            _, x, y = min(options)
            moved = True
        if not moved:
            break
    return x, y


def solve(points, count, first, keepouts, core):
    sites = [points[first]]
    for _ in range(count - 1):
        nearest = distances(points, np.array(sites)).min(axis=1)
        sites.append(points[nearest.argmax()])
    sites = np.array([clear(site, keepouts, core) for site in sites], dtype=float)
    u = points[:, 0] + points[:, 1]
    v = points[:, 0] - points[:, 1]
    best, best_sites, stalled = np.inf, sites.copy(), 0
    while stalled < 10:
        table = distances(points, sites)
        owner = table.argmin(axis=1)
        score = table.min(axis=1).max()
        if score < best - 1e-6:
            best, best_sites, stalled = score, sites.copy(), 0
        else:
            stalled += 1
        for index in range(count):
            members = owner == index
            if members.any():
                cu = (u[members].max() + u[members].min()) / 2
                cv = (v[members].max() + v[members].min()) / 2
                sites[index] = clear(((cu + cv) / 2, (cu - cv) / 2), keepouts, core)
    return best, best_sites


# Closest pairs first, then pairs are swapped two at a time while that shortens the longer of the two, so that
# each cluster's halves are neighbours.
def pair(sites):
    table = distances(sites, sites)
    np.fill_diagonal(table, np.inf)
    order = np.dstack(np.unravel_index(np.argsort(table, axis=None), table.shape))[0]
    free = np.ones(len(sites), dtype=bool)
    pairs = []
    for first, second in order:
        if first < second and free[first] and free[second]:
            pairs.append((first, second))
            free[first] = free[second] = False
    improved = True
    while improved:
        improved = False
        for one in range(len(pairs)):
            for other in range(one + 1, len(pairs)):
                (a, b), (c, d) = pairs[one], pairs[other]
                now = (max(table[a, b], table[c, d]), table[a, b] + table[c, d])
                for swapped in (((a, c), (b, d)), ((a, d), (b, c))):
                    cost = (max(table[swapped[0]], table[swapped[1]]), table[swapped[0]] + table[swapped[1]])
                    if cost < now:
                        pairs[one], pairs[other] = swapped
                        (a, b), (c, d), now = swapped[0], swapped[1], cost
                        improved = True
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers")
    parser.add_argument("keepouts")
    parser.add_argument("sites")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--starts", type=int, default=128)
    arguments = parser.parse_args()

    rows = [line.split() for line in open(arguments.registers) if line.strip()]
    points = np.array([[float(row[1]), float(row[2])] for row in rows])
    lines = [[float(value) for value in line.split()] for line in open(arguments.keepouts) if line.strip()]
    core, keepouts = lines[0], lines[1:]
    count = 2 * arguments.clusters

    # starts spread evenly through the list, which the database gives in a fixed order
    results = [solve(points, count, (start * len(points)) // arguments.starts, keepouts, core) for start in range(arguments.starts)]
    score, sites = min(results, key=lambda result: result[0])
    pairs = sorted(pair(sites), key=lambda halves: tuple(sites[min(halves)]))
    with open(arguments.sites, "w") as output:
        for halves in pairs:
            for half in halves:
                output.write(f"{sites[half][0]:.3f} {sites[half][1]:.3f}\n")
    apart = [distances(sites[[first]], sites[[second]])[0, 0] for first, second in pairs]
    print(f"spares: {count} half-cluster sites, largest distance from a register {score:.1f} um, "
          f"halves of a cluster {min(apart):.1f} to {max(apart):.1f} um apart")


if __name__ == "__main__":
    main()
