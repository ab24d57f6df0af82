#!/usr/bin/env python3
"""Write the ECO's disturbance goals as 3% of the base's instances, counted as tests/eco/disturbance.py counts them."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "eco"))
from disturbance import LIMIT_PCT, parse  # noqa: E402
from listing import ListingError, make_listing  # noqa: E402

GOALS = ("cells_added", "cells_resized", "cells_moved", "cells_disturbed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's final database")
    parser.add_argument("limits", help="the ECO's limits file, rewritten in place")
    parser.add_argument("--out", required=True, help="folder for the instance listing")
    arguments = parser.parse_args()

    try:
        base = parse(make_listing("instance_listing.tcl", arguments.base, Path(arguments.out) / "base_instances.txt"),
                     arguments.base)
    except ListingError as error:
        print(f"ECO LIMITS FAIL {error}")
        return 1
    count = sum(1 for entry in base.values() if entry[4] != "physical")
    if count == 0:
        print(f"ECO LIMITS FAIL no instances in {arguments.base}")
        return 1
    exact = LIMIT_PCT / 100 * count
    bound = int(exact)

    path = Path(arguments.limits)
    text = path.read_text()
    comment = (f"# disturbance, at most {LIMIT_PCT:g}% of the base's instances: the base holds {count:,} instances with fill\n"
               f"# and tap cells left out, as the ECO's disturbance script counts them, and {LIMIT_PCT:g}% of that is "
               f"{exact:,.2f}, so each\n# count is held to {bound:,} (written by eco/eco_limits.py from the base's final database)\n")
    text, replaced = re.subn(r"# disturbance, at most .*?\n(?=\[\[goal\]\])", comment, text, count=1, flags=re.S)
    if replaced != 1:
        print(f"ECO LIMITS FAIL no disturbance comment in {path}")
        return 1
    for goal in GOALS:
        text, replaced = re.subn(rf'(figure = "{goal}"\n(?:value = .*\n)?max = )\d+', rf"\g<1>{bound}", text)
        if replaced != 1:
            print(f"ECO LIMITS FAIL goal {goal} not found once in {path}")
            return 1
    path.write_text(text)
    print(f"ECO LIMITS: {count} base instances, each disturbance goal at most {bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
