#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# drc_summary.py: count a router DRC report by type, layer, region
# --------------------------------------------------------------------------------------------------

# Usage: drc_summary.py REPORT TITLE > SUMMARY
# The regions are the top's: x of the band's edges and y of the channel between the copies (um).

import collections
import re
import sys

BAND_WEST = 90.744
BAND_EAST = 171.408
CHANNEL_LOW = 95.04
CHANNEL_HIGH = 106.65

ENTRY = re.compile(r"violation type: (.*)\n\tsrcs: (.*)\n\tbbox = \(([\d.]+), ([\d.]+)\) - "
                   r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def region(x, y):
    side = "west" if x < BAND_WEST else ("east" if x > BAND_EAST else "band")
    level = "channel" if CHANNEL_LOW < y < CHANNEL_HIGH else "outside the channels"
    return f"{side} {level}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_summary.py REPORT TITLE")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    markers = text.count("violation type:")
    entries = ENTRY.findall(text)
    if len(entries) != markers:
        sys.exit(f"drc_summary.py: parsed {len(entries)} of {markers} markers")

    print(f"# {sys.argv[2]} (written by scripts/drc_summary.py)")
    print(f"violations {len(entries)}")
    for name, count in collections.Counter(entry[0] for entry in entries).most_common():
        print(f"type  {name:28s} {count}")
    for name, count in collections.Counter(entry[6] for entry in entries).most_common():
        print(f"layer {name:28s} {count}")
    places = collections.Counter()
    for entry in entries:
        x = (float(entry[2]) + float(entry[4])) / 2
        y = (float(entry[3]) + float(entry[5])) / 2
        places[region(x, y)] += 1
    for name, count in places.most_common():
        print(f"where {name:28s} {count}")


if __name__ == "__main__":
    main()
