#!/usr/bin/env python3
import argparse
import os
import re
import sys

import final_def


def check(path):
    macros, sites = final_def.library()
    design = final_def.read(path, macros, sites)
    limit = float(os.environ["TILE_CHANNEL_MAX"])

    tiles = sorted(((int(re.search(r"\d+", c["name"]).group()), c) for c in design["components"]
                    if c["master"] == os.environ["TILE_MASTER"]), key=lambda item: item[0])
    columns = len(tiles) // 2
    if not columns or len(tiles) != 2 * columns:
        raise final_def.Unreadable("%s: %d tiles, not two equal rows" % (path, len(tiles)))
    boxes = {index: final_def.outline(tile, macros) for index, tile in tiles}

    # the channels of each row, between neighbours in x
    channels = []
    for row in (range(columns), range(columns, 2 * columns)):
        ordered = sorted((boxes[index] for index in row), key=lambda box: box[0])
        for left, right in zip(ordered, ordered[1:]):
            channels.append((left[2], min(left[1], right[1]), right[0], max(left[3], right[3])))
    widths = [channel[2] - channel[0] for channel in channels]
    crowded = [c["name"] for c in design["components"] if macros[c["master"]][2] != "BLOCK"
               and any(final_def.overlaps(final_def.outline(c, macros), channel) for channel in channels)]

    lines = ["%d tiles in two rows, %d channels %.3f to %.3f um wide, at most %g um"
             % (len(tiles), len(channels), min(widths), max(widths), limit),
             "cells in the channels: %d %s" % (len(crowded), " ".join(crowded[:5]))]
    faults = []
    if min(widths) <= 0 or max(widths) > limit:
        faults.append("channels from %.3f to %.3f um, limit %g um" % (min(widths), max(widths), limit))
    if crowded:
        faults.append("%d cells in the channels" % len(crowded))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Width and contents of the channels between the tiles of a final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    print("tile channels: %s" % args.def_file)
    return final_def.run(lambda: check(args.def_file))


if __name__ == "__main__":
    sys.exit(main())
