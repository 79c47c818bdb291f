#!/usr/bin/env python3
# ============================================================================
# track_demo.py : tracks a moving target over a synthetic scene
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kcf_model as model
import kcf_scene as scene

# The estimate moves in whole cells of 4 pixels, so half a cell of error is
# inherent. A bound of 3 cells leaves room for one frame of lag at the
# fastest segment and still fails long before the target is lost.
ERROR_BOUND_CELLS = 3.0

WAYPOINTS = [(170, 170), (470, 170), (470, 470), (300, 420), (170, 300), (250, 230), (170, 170)]
SPEEDS = [3.0, 3.0, 5.0, 3.5, 3.0, 2.0]


def target_path(frames):
    # Straight segments at constant speed with sharp turns at the waypoints
    points = []
    position = np.array(WAYPOINTS[0], dtype=float)
    segment = 0
    while len(points) < frames:
        goal = np.array(WAYPOINTS[segment + 1], dtype=float)
        step = SPEEDS[segment]
        while len(points) < frames:
            points.append(position.copy())
            remaining = goal - position
            distance = np.hypot(*remaining)
            if distance <= step:
                position = goal
                break
            position = position + remaining / distance * step
        segment = (segment + 1) % (len(WAYPOINTS) - 1)
    return np.round(np.array(points)).astype(np.int64)


def run(frames, seed, verbose):
    rng = np.random.default_rng(seed)
    background = scene.make_background(rng)
    target = scene.make_target(rng)
    path = target_path(frames)
    core = model.KcfCore()

    estimate = path[0].copy()
    image = scene.render(background, target, *path[0])
    core.train(scene.cut_window(image, *estimate))

    errors = []
    for frame in range(1, frames):
        image = scene.render(background, target, *path[frame])
        _, trace = core.detect(scene.cut_window(image, *estimate))
        value, x, y = trace["peak"]
        dx, dy = model.displacement(x, y)
        estimate = estimate + 4 * np.array([dx, dy])
        core.train(scene.cut_window(image, *estimate))

        error = np.max(np.abs(estimate - path[frame])) / 4
        errors.append(error)
        if verbose:
            print(f"frame {frame:4d}  target {path[frame][0]:4d} {path[frame][1]:4d}  "
                  f"estimate {estimate[0]:4d} {estimate[1]:4d}  peak {value:6d}  "
                  f"error {error:5.2f} cells")
    return np.array(errors)


def main():
    parser = argparse.ArgumentParser(description="Track a synthetic target with the bit-exact model.")
    parser.add_argument("--frames", type=int, default=320)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    errors = run(args.frames, args.seed, not args.quiet)
    worst = errors.max()
    print(f"frames {len(errors) + 1}  mean error {errors.mean():.2f} cells  "
          f"maximum error {worst:.2f} cells  bound {ERROR_BOUND_CELLS:.2f} cells")
    if worst > ERROR_BOUND_CELLS:
        print("FAIL: tracking error over the bound")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
