import re
import sys

ROW = re.compile(r"^\s+(\d+)?\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+) [\^v] (\S+) \((\S+)\)")
END = re.compile(r"^\s+([\d.]+)\s+([\d.]+)\s+([\d.]+) [\^v] (\S+/D) \((\S+)\)")


def blocks(path):
    return open(path).read().split("path to ")[1:]


# each data pin of the first reported paths: endpoint, step, instance, pin, cell, load (fF), delay (ns)
if sys.argv[1] == "--cells":
    print("endpoint\tstep\tinstance\tpin\tcell\tload\tdelay")
    for block in blocks(sys.argv[2])[:int(sys.argv[3])]:
        end = block.split("\n")[0]
        step = 0
        for line in block.split("\n"):
            row = ROW.match(line)
            if row and row.group(1) is not None:
                instance, pin = row.group(6).rsplit("/", 1)
                print("\t".join([end, str(step), instance, pin, row.group(7), "%.1f" % (float(row.group(2)) * 1000), row.group(4)]))
                step += 1
            elif END.match(line) and step:
                instance, pin = END.match(line).group(4).rsplit("/", 1)
                print("\t".join([end, str(step), instance, pin, END.match(line).group(5), "0.0", END.match(line).group(2)]))
                break
    sys.exit()

# where the cells of each path sit against its start and end registers (um)
if sys.argv[1] == "--places":
    rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[2])][1:]
    for end in dict.fromkeys(row[0] for row in rows):
        path = [row for row in rows if row[0] == end]
        points = [(float(row[6]), float(row[7])) for row in path]
        (x0, y0), (x1, y1) = points[0], points[-1]
        direct = abs(x1 - x0) + abs(y1 - y0)
        hops = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        outside = max(max(min(x0, x1) - x, x - max(x0, x1), min(y0, y1) - y, y - max(y0, y1), 0) for x, y in points)
        longest = max(range(len(hops)), key=lambda k: hops[k])
        bands = {}
        for row in path:
            bands[row[9]] = bands.get(row[9], 0) + 1
        print(end.split("$")[0])
        print("  start %s at (%.0f, %.0f), slice %s, %s" % (path[0][2].split("$")[0], x0, y0, path[0][8], path[0][9]))
        print("  end at (%.0f, %.0f), slice %s, %s; start to end %.0f um (x %.0f, y %.0f)" % (
            x1, y1, path[-1][8], path[-1][9], direct, abs(x1 - x0), abs(y1 - y0)))
        print("  %d cells, x %.0f to %.0f, y %.0f to %.0f, slices %s to %s; %s" % (
            len(path), min(xs), max(xs), min(ys), max(ys), min(int(row[8]) for row in path), max(int(row[8]) for row in path),
            ", ".join("%s %d" % item for item in bands.items())))
        print("  cell to cell %.0f um, %.2f times start to end, detour %.0f um; farthest cell %.0f um outside the start-end box" % (
            sum(hops), sum(hops) / direct, sum(hops) - direct, outside))
        print("  longest hop %.0f um, %s (%s, %s fF) to %s" % (
            hops[longest], path[longest][2], path[longest][3], path[longest][4], path[longest + 1][2].split("$")[0]))
        print("  driven nets' half perimeters %.0f um in all" % sum(float(row[11]) for row in path[:-1]))
    sys.exit()

# launch and capture clock latency, data delay and slack of each reported path, per stage log
rows = {}
for word in sys.argv[1:]:
    stage, path = word.split("=")
    for block in blocks(path):
        end = block.split("\n")[0].split("$")[0]
        start = re.search(r"Startpoint: (\S+)", block).group(1).split("$")[0]
        latency = [float(v) for v in re.findall(r"([-\d.]+)\s+[-\d.]+\s+clock network delay", block)]
        crpr = re.search(r"([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism", block)
        arrival = float(re.search(r"([-\d.]+)\s+data arrival time", block).group(1))
        setup = float(re.search(r"([-\d.]+)\s+[-\d.]+\s+library setup time", block).group(1))
        slack = float(re.search(r"([-\d.]+)\s+slack", block).group(1))
        buffers = len(re.findall(r"/X \(sg13g2_buf_", block))
        rows.setdefault(end, []).append("%-14s %-38s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %5d" % (
            stage, start[-38:], latency[0], latency[1], float(crpr.group(1)) if crpr else 0.0,
            arrival - latency[0], -setup, slack, buffers))
print("%-14s %-38s %7s %7s %7s %7s %7s %7s %5s" % (
    "stage", "startpoint", "launch", "capture", "crpr", "data", "setup", "slack", "bufs"))
for end, lines in rows.items():
    print(end)
    for line in lines:
        print(line)
