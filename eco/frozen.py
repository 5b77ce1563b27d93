"""Writes the frozen table of the engineering change from the lists that the
layout step leaves, so that the sign-off configuration names exactly the
cells that the change took out."""

import sys

start, removed_list, out = sys.argv[1:4]
with open(removed_list) as handle:
    removed = sorted(line.strip() for line in handle if line.strip())

lines = [
    "# written by eco/frozen.py from the layout step's list of removed cells",
    "[frozen]",
    'start = "%s"' % start,
    'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
    "except = [",
]
lines += ['  "%s",' % name.replace("\\", "\\\\").replace('"', '\\"') for name in removed]
lines += [
    "]",
    'reason = "the listed cells are the gates of the old cones that drive nothing once the patch is in, and are removed; '
    'the fill cells taken out around the patch are not counted by the placement comparison and need no entry"',
]
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
