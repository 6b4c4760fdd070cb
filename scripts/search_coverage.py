#!/usr/bin/env python3
"""Sweep of the search walk's coverage of the 3-sigma ellipse.

For every covariance of the sweep, every sampled point of the ellipse must
have a searched cell centre less than 8 + s code units and less than h + 4
Doppler units away, where h is the channel's Doppler step and s = |b| h / c.
The walk is the specification's (chord-centred rows) or, with --walk present,
the fixed half-chip by 500 Hz grid that it replaced. Exits 1 on any miss.
"""

import argparse
import math
import sys

import numpy as np


def doppler_step(a, b, c):
    for step in (16, 8, 4, 2):
        if abs(b) * step <= 4 * c:
            return step
    return 1


def searched_cells(a, b, c, walk):
    determinant = a * c - b * b
    step = doppler_step(a, b, c) if walk == "search" else 16
    rows = {}
    for j in range(-(240 // step), 240 // step + 1):
        df = step * j
        anchor = (2 * b * df + c) // (2 * c) if walk == "search" else 0
        codes = []
        for i in range(-31, 32):
            dt = anchor + 8 * i
            q = c * dt * dt - 2 * b * dt * df + a * df * df
            if q <= 9 * determinant:
                codes.append(dt)
        if codes:
            rows[df] = np.array(codes, dtype=float)
    return rows


def ellipse_points(a, b, c, rng):
    determinant = a * c - b * b
    half_height = 3.0 * math.sqrt(c)
    half_chord = 3.0 * math.sqrt(determinant / c)
    angles = np.linspace(0.0, 2.0 * math.pi, 2880, endpoint=False)
    radii = np.array([1.0, 0.999, 0.99, 0.97, 0.9, 0.75, 0.5])
    theta = np.tile(angles, radii.size)
    radius = np.repeat(radii, angles.size)
    theta = np.concatenate([theta, rng.uniform(0.0, 2.0 * math.pi, 4000)])
    radius = np.concatenate([radius, np.sqrt(rng.uniform(0.0, 1.0, 4000))])
    df = half_height * radius * np.sin(theta)
    along = half_chord * radius * np.cos(theta)
    dt = along + b / c * df
    return dt, df


def worst_ratio(rows, dt, df, code_bound, dopp_bound):
    best = np.full(dt.size, np.inf)
    for row_df, codes in rows.items():
        near = np.abs(df - row_df) < dopp_bound + 1e-9
        if not near.any():
            continue
        x = dt[near]
        index = np.clip(np.searchsorted(codes, x), 1, max(codes.size - 1, 1))
        left = codes[np.minimum(index - 1, codes.size - 1)]
        right = codes[np.minimum(index, codes.size - 1)]
        code_error = np.minimum(np.abs(x - left), np.abs(x - right))
        ratio = np.maximum(code_error / code_bound, np.abs(df[near] - row_df) / dopp_bound)
        best[near] = np.minimum(best[near], ratio)
    return best


def covariances():
    named = [(2701, 415, 64), (2700, 415, 64), (400, 0, 1600), (6000, 700, 100)]
    sigmas_code = np.geomspace(1.0, 82.6, 14)
    sigmas_dopp = np.geomspace(1.0, 80.0, 14)
    correlations = [0.0, 0.3, 0.6, 0.9, 0.99, 0.999, 0.9999, 0.99999, 0.999999]
    swept = []
    for sx in sigmas_code:
        for sy in sigmas_dopp:
            for rho in correlations:
                for sign in (1, -1):
                    a = int(round(sx * sx))
                    c = int(round(sy * sy))
                    b = sign * int(round(rho * sx * sy))
                    swept.append((a, b, c))
    return named + sorted(set(swept) - set(named))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--walk", choices=("search", "present"), default="search")
    args = parser.parse_args()

    rng = np.random.default_rng(2026)
    checked = 0
    misses = 0
    points = 0
    skipped = 0
    worst = (0.0, None)
    worst_half = (0.0, None)
    for a, b, c in covariances():
        determinant = a * c - b * b
        if determinant < c or 9 * a > 248 * 248 or 9 * c > 240 * 240:
            skipped += 1
            continue
        step = doppler_step(a, b, c)
        shift = abs(b) * step / c
        rows = searched_cells(a, b, c, args.walk)
        dt, df = ellipse_points(a, b, c, rng)
        ratio = worst_ratio(rows, dt, df, 8.0 + shift, step + 4.0)
        half = worst_ratio(rows, dt, df, 8.0 + shift / 2.0, step + 4.0)
        checked += 1
        points += dt.size
        k = int(np.argmax(ratio))
        if ratio[k] >= 1.0:
            misses += 1
            if misses <= 10:
                print(f"miss: a={a} b={b} c={c} h={step} point ({dt[k]:.2f}, {df[k]:.2f}) ratio {ratio[k]:.3f}")
        if ratio[k] > worst[0]:
            worst = (float(ratio[k]), (a, b, c, step))
        if half.max() > worst_half[0]:
            worst_half = (float(half.max()), (a, b, c, step))

    print(f"walk {args.walk}: {checked} covariances, {points} points, {skipped} covariances outside the domain")
    print(f"largest error against the bound (8 + s, h + 4): {worst[0]:.3f} at a, b, c, h = {worst[1]}")
    print(f"largest error against (8 + s/2, h + 4): {worst_half[0]:.3f} at a, b, c, h = {worst_half[1]}")
    print(f"covariances with a point outside the bound: {misses}")
    print("COVERAGE PASS" if misses == 0 else "COVERAGE FAIL")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
