import re
import statistics
import sys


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


def worst(ends, count=100):
    return sorted(ends, key=lambda pin: ends[pin][0])[:count]


def stats(values):
    if not values:
        return "none"
    return "n %3d  mean %+.3f  median %+.3f  min %+.3f  max %+.3f" % (
        len(values), statistics.mean(values), statistics.median(values), min(values), max(values))


def mdu(pin, start):
    return "u_mdu" in pin or "u_mdu" in start


def register(pin):
    return re.sub(r"\[\d+\]", "[]", pin.split("$")[0].split("/")[0])


# sign-off's sta.tsv, the placed endpoints, then name=endpoints for further views
signoff = read_signoff(sys.argv[1])
placed = read_stage(sys.argv[2])
views = [(word.split("=")[0], read_stage(word.split("=")[1])) for word in sys.argv[3:]]
signoff_top = worst(signoff)
placed_top = worst(placed)
nan = (float("nan"), "-")

# per endpoint, sign-off's worst 100
print("\t".join(["rank", "signoff", "placed", "signoff-placed"] + [name for name, _ in views]
                + ["same_start", "mdu", "endpoint", "signoff_start", "placed_start"]))
for rank, pin in enumerate(signoff_top, 1):
    slack, start = signoff[pin]
    placed_slack, placed_start = placed.get(pin, nan)
    print("\t".join(["%d" % rank, "%.3f" % slack, "%.3f" % placed_slack, "%+.3f" % (slack - placed_slack)]
                    + ["%.3f" % view.get(pin, nan)[0] for _, view in views]
                    + ["yes" if placed_start == start else "no", "yes" if mdu(pin, start) else "no",
                       pin, start, placed_start]))

print()
print("summary (ns; difference is sign-off slack minus placed slack; negative means the placed estimate is optimistic)")
missing = [pin for pin in signoff_top if pin not in placed]
print("endpoints: sign-off %d, placed %d; sign-off worst 100 missing at placement %d" % (
    len(signoff), len(placed), len(missing)))
both = [pin for pin in signoff_top if pin in placed]
print("sign-off worst 100, per endpoint        ", stats([signoff[p][0] - placed[p][0] for p in both]))
group = [p for p in both if mdu(p, signoff[p][1])]
print("  multiplier (u_mdu at either end)      ", stats([signoff[p][0] - placed[p][0] for p in group]))
group = [p for p in both if not mdu(p, signoff[p][1])]
print("  other                                 ", stats([signoff[p][0] - placed[p][0] for p in group]))
names = sorted(set(register(p) for p in both), key=lambda name: -sum(register(p) == name for p in both))
for name in names:
    group = [p for p in both if register(p) == name]
    if len(group) >= 5:
        print("  %-37s " % name, stats([signoff[p][0] - placed[p][0] for p in group]))
print("  optimistic at placement                %d of %d" % (sum(signoff[p][0] < placed[p][0] for p in both), len(both)))
print("  same worst startpoint at both stages   %d of %d" % (
    sum(placed[p][1] == signoff[p][1] for p in both), len(both)))
pairs = [p for p in placed_top if p in signoff]
print("placed worst 100, per endpoint          ", stats([signoff[p][0] - placed[p][0] for p in pairs]))
print("sign-off worst 100, slacks at sign-off  ", stats([signoff[p][0] for p in signoff_top]))
print("placed worst 100, slacks at placement   ", stats([placed[p][0] for p in placed_top]))
print("the two sets, sign-off minus placed      mean %+.3f  median %+.3f  worst %+.3f  100th %+.3f" % (
    statistics.mean([signoff[p][0] for p in signoff_top]) - statistics.mean([placed[p][0] for p in placed_top]),
    statistics.median([signoff[p][0] for p in signoff_top]) - statistics.median([placed[p][0] for p in placed_top]),
    signoff[signoff_top[0]][0] - placed[placed_top[0]][0],
    signoff[signoff_top[-1]][0] - placed[placed_top[-1]][0]))
print("overlap of the two worst-100 sets        %d" % len(set(signoff_top) & set(placed_top)))
print("multiplier endpoints in each set         sign-off %d, placed %d" % (
    sum(mdu(p, signoff[p][1]) for p in signoff_top), sum(mdu(p, placed[p][1]) for p in placed_top)))
print("failing endpoints                        sign-off %d (TNS %.1f), placed %d (TNS %.1f)" % (
    sum(s < 0 for s, _ in signoff.values()), sum(min(s, 0) for s, _ in signoff.values()),
    sum(s < 0 for s, _ in placed.values()), sum(min(s, 0) for s, _ in placed.values())))

# step by step along sign-off's worst 100
previous_name, previous = "placed", placed
for name, view in views + [("signoff", signoff)]:
    both = [p for p in signoff_top if p in view and p in previous]
    print("%-16s minus %-16s     " % (name, previous_name),
          stats([view[p][0] - previous[p][0] for p in both]))
    previous_name, previous = name, view
