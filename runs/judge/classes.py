#!/usr/bin/env python3
"""Worst setup slack and failing endpoints of each class, from endpoints.tsv files.

    classes.py NAME=endpoints.tsv ...
"""

import re
import sys


def classify(pin, start):
    if re.match(r"u_regfile\.g_entry\[\d+\]\.entry_q\[6[4-7]\]", pin) or pin.startswith("u_checker.g_bank["):
        return "residue write"
    if re.match(r"u_mdu\.(operand_a\[|dividend_next)", pin) and re.match(r"u_mdu\.g_control\[\d+\]\.(negate|g_zero)", start):
        return "dividend negation"
    if pin.startswith("u_alu.e1_result_q["):
        return "E1 loop"
    copy = re.match(r"u_operand\.g_select\[\d+\]\.\w+_copy_q|u_alu\.g_(word_)?control\[\d+\]\.\w+_copy_q", start)
    if copy and pin.startswith(("u_operand.op", "u_checker.e2_out_group_q", "u_alu.")):
        return "E1 loop"
    return "MDU final add, others"


CLASSES = ["E1 loop", "residue write", "dividend negation", "MDU final add, others"]


def read(path):
    ends = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) != 4:
            sys.exit(f"classes.py: unparsed line in {path}: {line!r}")
        slack, pin, start = float(words[0]), words[1], words[2]
        if pin not in ends or slack < ends[pin][0]:
            ends[pin] = (slack, start)
    if not ends:
        sys.exit(f"classes.py: no endpoints in {path}")
    return ends


views = [(word.split("=", 1)[0], read(word.split("=", 1)[1])) for word in sys.argv[1:]]
if not views:
    sys.exit(__doc__)
print("%-24s" % "class" + "".join("%22s" % name for name, _ in views))
for name in CLASSES + ["all"]:
    row = "%-24s" % name
    for _, ends in views:
        slacks = [slack for pin, (slack, start) in ends.items() if name == "all" or classify(pin, start) == name]
        if not slacks:
            row += "%22s" % "none"
            continue
        row += "%22s" % ("%+.3f (%d of %d)" % (min(slacks), sum(s < 0 for s in slacks), len(slacks)))
    print(row)
for name, ends in views:
    print(f"\n{name}: worst endpoint of each class")
    for klass in CLASSES:
        members = [(slack, pin, start) for pin, (slack, start) in ends.items() if classify(pin, start) == klass]
        if members:
            slack, pin, start = min(members)
            print(f"  {klass:24s} {slack:+.3f}  {start} -> {pin}")
