"""r30 probe: total capacitance and summed resistance of the sampled nets from a SPEF.

Usage: python3 spef_sample.py SAMPLE SPEF OUT, where SAMPLE's first column names the nets
(wirecap.txt of wirecap.tcl).
"""
import sys

sample, spef, out = sys.argv[1:4]
names = set(line.split()[0] for line in open(sample))
name_map = {}
found = 0
with open(spef) as f, open(out, 'w') as o:
    section = None
    net = None
    for line in f:
        if line.startswith('*NAME_MAP'):
            section = 'map'
            continue
        if section == 'map':
            if line.startswith('*') and line[1:2].isdigit():
                key, value = line.split(None, 1)
                name_map[key] = value.strip()
                continue
            if not line.strip():
                continue
            section = None
        if line.startswith('*D_NET'):
            _, key, cap = line.split()[:3]
            n = name_map.get(key, key)
            net = n if n in names else None
            total_cap, res = float(cap), 0.0
            section = None
            continue
        if net is None:
            continue
        if line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*CAP') or line.startswith('*CONN'):
            section = 'other'
        elif line.startswith('*END'):
            o.write(f'{net} {total_cap} {res}\n')
            found += 1
            net = None
        elif section == 'res':
            parts = line.split()
            if len(parts) >= 4:
                res += float(parts[3])
if found < len(names) * 0.9:
    sys.exit(f'{found} of {len(names)} nets found in {spef}')
print(f'{found} of {len(names)} nets')
