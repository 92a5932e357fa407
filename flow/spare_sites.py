"""Centres of the spare-cell clusters, from the placed registers.

Reads one register a line (name, x and y in um, weight) and writes one centre a line (x and y in um). The
centres minimize the largest weighted Manhattan distance from a register to its nearest centre: farthest-point
starts, then rounds in which each centre moves to the weighted minimax point of the registers nearest to it.
The starts are fixed, so the same placement always gives the same centres.
"""

import argparse

import numpy as np


# In coordinates turned by 45 degrees the Manhattan distance is the larger of the two axis distances, so each
# axis is solved alone: the smallest t for which every interval a +- t / w overlaps.
def minimax(values, weights):
    low, high = 0.0, float(np.ptp(values) * weights.max()) + 1.0
    for _ in range(50):
        middle = (low + high) / 2
        if (values - middle / weights).max() <= (values + middle / weights).min():
            high = middle
        else:
            low = middle
    return ((values - high / weights).max() + (values + high / weights).min()) / 2


def distances(points, centres):
    return np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)


def solve(points, weights, count, first):
    centres = [points[first]]
    for _ in range(count - 1):
        nearest = distances(points, np.array(centres)).min(axis=1) * weights
        centres.append(points[nearest.argmax()])
    centres = np.array(centres, dtype=float)
    u = points[:, 0] + points[:, 1]
    v = points[:, 0] - points[:, 1]
    best, best_centres, stalled = np.inf, centres.copy(), 0
    while stalled < 10:
        table = distances(points, centres)
        owner = table.argmin(axis=1)
        score = (table.min(axis=1) * weights).max()
        if score < best - 1e-6:
            best, best_centres, stalled = score, centres.copy(), 0
        else:
            stalled += 1
        for index in range(count):
            members = owner == index
            if members.any():
                cu = minimax(u[members], weights[members])
                cv = minimax(v[members], weights[members])
                centres[index] = ((cu + cv) / 2, (cu - cv) / 2)
    return best, best_centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers")
    parser.add_argument("centres")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--starts", type=int, default=8)
    arguments = parser.parse_args()

    rows = [line.split() for line in open(arguments.registers) if line.strip()]
    points = np.array([[float(row[1]), float(row[2])] for row in rows])
    weights = np.array([float(row[3]) for row in rows])

    # starts spread evenly through the list, which the database gives in a fixed order
    results = [solve(points, weights, arguments.count, (start * len(points)) // arguments.starts)
               for start in range(arguments.starts)]
    score, centres = min(results, key=lambda result: result[0])
    nearest = distances(points, centres).min(axis=1)
    with open(arguments.centres, "w") as output:
        for x, y in centres:
            output.write(f"{x:.3f} {y:.3f}\n")
    print(f"spares: {arguments.count} cluster centres, weighted distance {score:.1f} um, "
          f"largest distance {nearest.max():.1f} um, largest for weighted registers "
          f"{nearest[weights > 1].max() if (weights > 1).any() else 0.0:.1f} um")


if __name__ == "__main__":
    main()
