#!/usr/bin/env python3

import argparse
import sys


class SlackError(Exception):
    """A slack list that cannot be read."""


def read_slacks(path):
    """Endpoint name to setup slack in ps, from a list with one line each."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SlackError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            raise SlackError(f"{path}:{number}: not an endpoint and a slack: {line!r}")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise SlackError(f"{path}:{number}: slack not a number: {line!r}")
    if not slacks:
        raise SlackError(f"{path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(
        description="Holds the ECO's setup at SS to its base, endpoint by endpoint.")
    parser.add_argument("base", help="base endpoints under the listing bound, with their slack")
    parser.add_argument("eco", help="ECO endpoints under the same bound")
    parser.add_argument("--bound", type=float, default=200.0, help="the listing bound of both files (ps)")
    parser.add_argument("--floor", type=float, default=62.0, help="worst slack of the ECO (ps)")
    parser.add_argument("--tight", type=float, default=100.0, help="base slack under which a loss is limited (ps)")
    parser.add_argument("--loss", type=float, default=5.0, help="largest loss of a tight endpoint (ps)")
    arguments = parser.parse_args()

    try:
        base = read_slacks(arguments.base)
        eco = read_slacks(arguments.eco)
    except SlackError as error:
        print(f"FAIL setup_compare {error}")
        return 2

    # An endpoint missing from a list has at least the bound there.
    failures = []
    rows = []
    for name in sorted(base.keys() | eco.keys()):
        before = base.get(name)
        after = eco.get(name)
        if after is None:
            continue
        shown_before = "new" if before is None and name.startswith("spare_") else (
            f">={arguments.bound:.0f}" if before is None else f"{before:.1f}")
        loss = None if before is None else before - after
        rows.append((name, shown_before, after, loss))
        if before is not None and before < arguments.tight:
            if loss > arguments.loss:
                failures.append(f"{name} lost {loss:.1f} ps from {before:.1f} ps")
        elif after < arguments.tight:
            failures.append(f"{name} has {after:.1f} ps, under {arguments.tight:.0f} ps")

    worst = min(eco.values())
    if worst < arguments.floor:
        failures.append(f"worst slack {worst:.1f} ps, under {arguments.floor:.0f} ps")

    changed = [row for row in rows if row[3] is None or abs(row[3]) >= 0.05]
    changed.sort(key=lambda row: -(row[3] if row[3] is not None else 1e9))
    print(f"{'endpoint':70s} {'base_ps':>9s} {'eco_ps':>9s} {'loss_ps':>8s}")
    for name, before, after, loss in changed[:40]:
        print(f"{name:70s} {before:>9s} {after:9.1f} {'' if loss is None else f'{loss:.1f}':>8s}")
    tight = [name for name, value in base.items() if value < arguments.tight]
    print(f"endpoints listed: base {len(base)}, eco {len(eco)}; changed {len(changed)}; "
          f"under {arguments.tight:.0f} ps in the base {len(tight)}")
    print(f"worst: base {min(base.values()):.1f} ps, eco {worst:.1f} ps")
    for failure in failures:
        print(f"FAIL setup_compare {failure}")
    if failures:
        return 1
    print("PASS setup_compare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
