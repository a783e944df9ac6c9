#!/usr/bin/env python3
"""Compare the slack at every bank input through the bank's views with flat timing's."""

import argparse
import statistics
import sys

SIDES = {"SS": ("setup", 1), "FF": ("hold", 2)}
BUCKETS = [-20.0, -5.0, 0.0, 5.0, 20.0]


def fail(message):
    print(f"views_flat_compare: FAIL {message}")
    sys.exit(2)


def read_slacks(name, source):
    header = {}
    slacks = {}
    try:
        with open(name) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {name}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{name} line {number} is not 'pin slack_max slack_min': '{line}'")
        values = []
        for field in fields[1:]:
            if field == "unconstrained":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                fail(f"{name} line {number}: '{field}' is neither a slack nor 'unconstrained'")
        if fields[0] in slacks:
            fail(f"{name} line {number}: {fields[0]} is listed twice")
        slacks[fields[0]] = values
    if header.get("source") != source:
        fail(f"{name} is not a list of {source} slacks (source '{header.get('source', '')}')")
    if header.get("corner") not in SIDES:
        fail(f"{name} names no corner SS or FF")
    if not slacks:
        fail(f"{name} lists no bank inputs")
    return header, slacks


def bucket_line(gaps):
    labels = [f"under {BUCKETS[0]:+g}"]
    labels += [f"{low:+g} to {high:+g}" for low, high in zip(BUCKETS, BUCKETS[1:])]
    labels += [f"over {BUCKETS[-1]:+g}"]
    counts = [0] * len(labels)
    for gap in gaps:
        counts[sum(gap > edge for edge in BUCKETS)] += 1
    return ", ".join(f"{label} {count}" for label, count in zip(labels, counts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, required=True, help="largest gap allowed, views above flat (ps)")
    parser.add_argument("flat", help="bank input slacks from flat timing")
    parser.add_argument("views", help="bank input slacks through the views, same corner")
    arguments = parser.parse_args()

    flat_header, flat = read_slacks(arguments.flat, "flat")
    views_header, views = read_slacks(arguments.views, "views")
    corner = flat_header["corner"]
    if views_header["corner"] != corner:
        fail(f"flat timing is at {corner}, the views at {views_header['corner']}")
    check, column = SIDES[corner]
    label = f"{corner} {check}"

    only_flat = sorted(set(flat) - set(views))
    only_views = sorted(set(views) - set(flat))
    if only_flat or only_views:
        first = (only_flat + only_views)[0]
        fail(f"{label}: the pin sets differ, {len(only_flat)} pins only in flat timing and "
             f"{len(only_views)} only in the views (first {first})")

    gaps = []
    unconstrained = 0
    one_sided = []
    for pin in sorted(flat):
        flat_slack = flat[pin][column - 1]
        views_slack = views[pin][column - 1]
        if flat_slack is None and views_slack is None:
            unconstrained += 1
        elif flat_slack is None or views_slack is None:
            one_sided.append(pin)
        else:
            gaps.append((views_slack - flat_slack, pin, views_slack, flat_slack))
    if one_sided:
        fail(f"{label}: {len(one_sided)} pins constrained on one side only (first {one_sided[0]})")
    if not gaps:
        fail(f"{label}: no bank input is constrained")

    print(f"views_flat_compare: {label}, {len(flat)} bank inputs, {len(gaps)} compared, "
          f"{unconstrained} unconstrained in both")
    flat_reference = flat_header.get("reference", "none")
    views_reference = views_header.get("reference", "none")
    if flat_reference != views_reference:
        print(f"views_flat_compare: port budgets from {flat_reference} in flat timing, {views_reference} through the views")

    gaps.sort(reverse=True)
    values = [gap for gap, _, _, _ in gaps]
    deciles = statistics.quantiles(values, n=10, method="inclusive") if len(values) > 1 else values * 9
    print(f"views_flat_compare: gap views - flat (ps): largest {values[0]:+.1f}, 90% {deciles[8]:+.1f}, "
          f"median {statistics.median(values):+.1f}, 10% {deciles[0]:+.1f}, smallest {values[-1]:+.1f}")
    print(f"views_flat_compare: pins by gap (ps): {bucket_line(values)}")
    print("largest gaps (ps)")
    print(f"  {'gap':>7}  {'views':>8}  {'flat':>8}  pin")
    for gap, pin, views_slack, flat_slack in gaps[:10]:
        print(f"  {gap:+7.1f}  {views_slack:8.1f}  {flat_slack:8.1f}  {pin}")

    over = [row for row in gaps if row[0] > arguments.tolerance]
    print(f"views_flat_compare: {len(over)} pins over {arguments.tolerance:g} ps")
    if over:
        print(f"views_flat_compare: FAIL {label}: {len(over)} of {len(gaps)} bank inputs read more than "
              f"{arguments.tolerance:g} ps above flat timing through the views (largest {over[0][0]:+.1f} ps at {over[0][1]})")
        sys.exit(1)
    print(f"views_flat_compare: pass {label}: the views read at most {max(values[0], 0):.1f} ps above flat timing "
          f"at {len(gaps)} bank inputs (tolerance {arguments.tolerance:g} ps)")


if __name__ == "__main__":
    main()
