#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

REPORT = re.compile(r"^#+ IR report #+$(.*?)^#+$", re.M | re.S)
FIGURES = {
    "net": re.compile(r"^Net\s*:\s*(\S+)", re.M),
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", re.M),
}


def fail(message):
    print(f"ir_sum: FAIL: {message}")
    sys.exit(1)


def number(text, path, name):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {name} '{text}' is not a number")


def read_level(folder):
    """Return {rail: drop in percent of the supply} from one sign-off run's static IR logs."""
    logs = sorted(glob.glob(os.path.join(folder, "ir", "*.log")))
    if not logs:
        fail(f"no IR log in {folder}/ir")

    figures = {}
    for path in logs:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        reports = REPORT.findall(text)
        if len(reports) != 1:
            fail(f"{path} holds {len(reports)} IR reports, not one")
        found = {}
        for name, pattern in FIGURES.items():
            matches = pattern.findall(reports[0])
            if len(matches) != 1:
                fail(f"{path} has {len(matches)} lines of {name}, not one")
            found[name] = matches[0]
        rail = os.path.basename(path)[:-len(".log")]
        if found["net"] != rail:
            fail(f"{path} reports net {found['net']}")
        figures[rail] = (number(found["supply"], path, "supply"), number(found["drop"], path, "drop"))

    # A ground rail reports a supply of 0 V, so every drop is taken against the level's highest supply.
    supply = max(volts for volts, _ in figures.values())
    if supply <= 0:
        fail(f"no supply voltage in the IR logs of {folder}")
    return {rail: 100.0 * drop / supply for rail, (_, drop) in figures.items()}


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drops of nested levels for each rail.")
    parser.add_argument("levels", nargs="+", help="sign-off output folders, build/signoff/NAME")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply for each rail (default 3)")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], help="rails that every level must report")
    arguments = parser.parse_args()

    drops = {}
    for folder in arguments.levels:
        if not os.path.isdir(folder):
            fail(f"no sign-off output {folder}")
        drops[folder] = read_level(folder)

    rails = sorted(set(arguments.rails).union(*(level.keys() for level in drops.values())))
    names = [os.path.basename(os.path.normpath(folder)) for folder in arguments.levels]
    width = max(len(name) for name in names + ["rail"])
    print("ir_sum: " + "  ".join([f"{'rail':<6}"] + [f"{name:>{width}}" for name in names] + ["     sum", "limit"]))

    failures = []
    for rail in rails:
        cells = []
        total = 0.0
        for folder in arguments.levels:
            if rail in drops[folder]:
                total += drops[folder][rail]
                cells.append(f"{drops[folder][rail]:>{width - 1}.3f}%")
            else:
                cells.append(f"{'none':>{width}}")
                failures.append(f"{rail} has no drop in {folder}/ir")
        print("ir_sum: " + "  ".join([f"{rail:<6}"] + cells + [f"{total:7.3f}%", f"{arguments.limit:g}%"]))
        if total > arguments.limit:
            failures.append(f"{rail} drops {total:.3f}% over the levels, limit {arguments.limit:g}%")

    for failure in failures:
        print(f"ir_sum: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"ir_sum: PASS: {len(rails)} rails within {arguments.limit:g}% over {len(names)} levels")


if __name__ == "__main__":
    main()
