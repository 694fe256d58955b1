#!/usr/bin/env python3
"""Clock figures of the sign-off reports that the integration notes quote."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    arguments = parser.parse_args()

    reports = {}
    for level, path in (("garfish_bpi", arguments.top), ("bpi_tile", arguments.tile)):
        with open(path) as handle:
            reports[level] = json.load(handle)

    clocks = {"garfish_bpi": ("core_clk", "pclk"), "bpi_tile": ("core_clk",)}
    for level, report in reports.items():
        print(f"{level}: sign-off {report['verdict']}")
        figures = report["figures"]
        for clock in clocks[level]:
            for corner in ("SS", "TT", "FF"):
                name = f"clock_arrival_{clock}_func_{corner}_ns"
                if name not in figures:
                    sys.exit(f"signoff_clocks: {name} is not in the {level} report")
                print(f"  {clock} mean arrival at {corner}: {figures[name] * 1000:.1f} ps")

        # Distance of the port registers from the mean, as the clocks check words it
        for item in report["checks"]["clocks"]["items"]:
            if item["name"].startswith("port_skew/func/"):
                print(f"  {item['name']}: {item['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
