#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a net as protected once any diffusion joins it, even where only a higher
# metal makes the join, so it passes gates that charge on the lower layers. This reading drops
# that credit and counts a diode only where it is joined at the layer being judged.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def write_deck(path):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(kit, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    with open(source) as handle:
        deck = handle.read()
    for pattern, replacement in EDITS:
        deck, count = re.subn(pattern, replacement, deck)
        if count == 0:
            fail(f"the kit's deck has no '{pattern}', so the strict reading can't be made")
    deck, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit}'", deck, flags=re.M)
    if count != 1:
        fail("the kit's deck has no single script_dir line")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(deck)


def read_markers(path):
    """Return the deck's rule names and its markers as (rule, polygon, worst ratio)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")
    rules = [name.text for name in root.iter("name") if name.text and name.text.startswith("Ant.")]
    if not rules:
        fail(f"{path} names no antenna rule, so the deck did not run")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon")), "no polygon")
        ratios = [float(found) for value in values for found in re.findall(r"#sum_m1_\w+\] float: ([-0-9.e+]+)", value)]
        markers.append((rule, polygon, max(ratios) if ratios else float("nan")))
    return rules, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top-cell")
    parser.add_argument("--report", required=True, help="marker database, written when --gds is given")
    arguments = parser.parse_args()

    # The kit's deck opens the report beside the input, so both paths are made absolute
    arguments.report = os.path.abspath(arguments.report)
    if arguments.gds:
        arguments.gds = os.path.abspath(arguments.gds)

    if arguments.gds:
        if not arguments.top_cell:
            fail("--gds needs --top-cell")
        if not os.path.isfile(arguments.gds):
            fail(f"no GDS {arguments.gds}")
        deck = os.path.join(os.path.dirname(arguments.report), "antenna_strict.drc")
        write_deck(deck)
        if os.path.exists(arguments.report):
            os.remove(arguments.report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}",
                   "-rd", f"topcell={arguments.top_cell}", "-rd", f"report={arguments.report}"]
        log = os.path.splitext(arguments.report)[0] + ".log"
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"klayout exited with {result.returncode}, see {log}")

    rules, markers = read_markers(arguments.report)
    name = arguments.top_cell or arguments.report
    for rule, polygon, ratio in markers[:20]:
        print(f"antenna_strict: {name}: {rule} ratio {ratio:.1f} at {polygon}")
    if markers:
        fail(f"{name}: {len(markers)} markers of {len(rules)} antenna rules")
    print(f"antenna_strict: PASS: {name}: no marker of {len(rules)} antenna rules")


if __name__ == "__main__":
    main()
