import math
import re
import statistics
import sys

CLASSES = ["e1_loop", "residue_write", "dividend_negation", "mdu_and_other"]
ECO_SPREAD = 0.37


def read_signoff(path):
    ends = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack" or words[1] != "max":
            continue
        slack, pin, start = float(words[4]), words[5], words[6]
        if pin not in ends or slack < ends[pin][0]:
            ends[pin] = (slack, start)
    return ends


def read_stage(path):
    ends = {}
    for line in open(path):
        slack, pin, start, role = line.rstrip("\n").split("\t")
        slack = float(slack)
        if pin not in ends or slack < ends[pin][0]:
            ends[pin] = (slack, start)
    return ends


# the four groups of r48's misses, by endpoint and sign-off's worst startpoint
def classify(pin, start):
    if re.match(r"u_regfile\.g_entry\[\d+\]\.entry_q\[6[4-7]\]", pin):
        return "residue_write"
    if re.match(r"u_mdu\.(operand_a\[|dividend_next)", pin) and re.match(r"u_mdu\.g_control\[\d+\]\.negate", start):
        return "dividend_negation"
    if pin.startswith("u_alu.e1_result_q["):
        return "e1_loop"
    copy = re.match(r"u_operand\.g_select\[\d+\]\.\w+_copy_q|u_alu\.g_(word_)?control\[\d+\]\.\w+_copy_q", start)
    if copy and pin.startswith(("u_operand.op", "u_checker.e2_out_group_q", "u_alu.")):
        return "e1_loop"
    return "mdu_and_other"


def median(values):
    return statistics.median(values) if values else float("nan")


# sign-off's sta.tsv, then name=endpoints for each stage in flow order
signoff = read_signoff(sys.argv[1])
stages = [(word.split("=")[0], read_stage(word.split("=")[1])) for word in sys.argv[2:]]
flow = [name for name, _ in stages if name != "signoff_spef"] + ["signoff"]
views = dict(stages)
views["signoff"] = signoff
nan = (float("nan"), "-")
kind = {pin: classify(pin, start) for pin, (slack, start) in signoff.items()}
ranked = sorted(signoff, key=lambda pin: signoff[pin][0])


def slack(stage, pin):
    return views[stage].get(pin, nan)[0]


# per endpoint, sign-off's worst 100
print("\t".join(["rank", "class"] + flow + ["signoff_spef", "signoff-placed", "endpoint", "signoff_start", "placed_start"]))
for rank, pin in enumerate(ranked[:100], 1):
    print("\t".join(["%d" % rank, kind[pin]] + ["%.3f" % slack(stage, pin) for stage in flow]
                    + ["%.3f" % slack("signoff_spef", pin), "%+.3f" % (slack("signoff", pin) - slack("placed", pin)),
                       pin, signoff[pin][1], views["placed"].get(pin, nan)[1]]))

print()
print("classes (ns): worst slack, failing endpoints and TNS of each class at each stage")
print("%-18s %6s " % ("class", "ends") + " ".join("%-24s" % stage for stage in flow))
for name in CLASSES:
    pins = [pin for pin in signoff if kind[pin] == name]
    cells = []
    for stage in flow:
        values = [slack(stage, pin) for pin in pins if pin in views[stage]]
        cells.append("%+.3f %4d %+8.2f      " % (min(values), sum(v < 0 for v in values), sum(min(v, 0) for v in values)))
    print("%-18s %6d " % (name, len(pins)) + " ".join(cells))

print()
print("loss per step (earlier minus later slack, ns; positive is slack lost)")
steps = list(zip(flow, flow[1:]))
print("%-18s %-22s " % ("class", "endpoints") + " ".join("%-20s" % ("%s>%s" % step) for step in steps) + " total")
for name in CLASSES:
    pins = [pin for pin in ranked if kind[pin] == name]
    top = [pin for pin in pins[:20] if all(pin in views[stage] for stage in flow)]
    worst = pins[0]
    rows = [("worst " + worst.split("$")[0].split("/")[0][-16:], [worst], lambda values: values[0]),
            ("median of %d worst" % len(top), top, median),
            ("largest of %d worst" % len(top), top, max)]
    for label, group, pick in rows:
        cells = [pick([slack(a, pin) - slack(b, pin) for pin in group]) for a, b in steps]
        total = pick([slack("placed", pin) - slack("signoff", pin) for pin in group])
        print("%-18s %-22s " % (name, label) + " ".join("%+-20.3f" % cell for cell in cells) + " %+.3f" % total)

print()
print("routing bar: placed slack that each class needs for sign-off to meet, with %.2f ns for the ECO's spread" % ECO_SPREAD)
print("(loss is placed minus sign-off slack over the class's 20 worst at sign-off; a bar is a largest loss plus")
print("the spread, rounded up to 0.05 ns and never under 0.30 ns, from all 20 and from those that fail)")


def bar(loss):
    return max(0.30, math.ceil((loss + ECO_SPREAD) / 0.05 - 1e-9) * 0.05)


for name in CLASSES:
    pins = [pin for pin in ranked if kind[pin] == name]
    top = [pin for pin in pins[:20] if pin in views["placed"]]
    placed_worst = min(slack("placed", pin) for pin in pins if pin in views["placed"])
    losses = {pin: slack("placed", pin) - slack("signoff", pin) for pin in top}
    largest = max(losses, key=losses.get)
    failing = max(losses[pin] for pin in top if signoff[pin][0] < 0)
    print("%-18s class WNS %+.3f placed, %+.3f sign-off; loss median %+.3f, largest %+.3f (%s), largest failing %+.3f; bar %+.2f, %+.2f" % (
        name, placed_worst, signoff[pins[0]][0], median(list(losses.values())), losses[largest],
        largest.split("$")[0], failing, bar(losses[largest]), bar(failing)))

print()
both = [pin for pin in ranked[:100] if pin in views["signoff_spef"]]
differences = [abs(slack("signoff_spef", pin) - slack("signoff", pin)) for pin in both]
print("sign-off's layout and parasitics through the flow's timer, sign-off's worst 100: largest difference %.3f ns" % max(differences))
print("endpoints: " + ", ".join("%s %d" % (stage, len(views[stage])) for stage in flow))
