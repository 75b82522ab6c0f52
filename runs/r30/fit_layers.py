"""r30 probe: fit each sampled net's extracted capacitance on its routed length per layer.

Inputs, all written by the probes in this folder from run r27's IHP databases:
  layers_dr.csv    report_wire_length -detailed_route -verbose on route.odb (layers.tcl, MODE=dr)
  layers_gr.csv    the same for the global routes of global_route.odb routed again (MODE=gr)
  spef_sample.txt  net, total capacitance (pF), summed resistance, from the route stage's slow
                   extraction (written by spef_sample.py)
  wirecap_gr.txt   net, wire capacitance (pF) estimated from the global routes (wirecap_gr.tcl)
Usage: python3 fit_layers.py DIR
"""
import sys
import numpy as np

d = sys.argv[1]


def load(path):
    nets = {}
    for line in open(path):
        s = line.split()
        if len(s) < 12 or s[0] == 'tool':
            continue
        nets[s[1]] = dict(total=float(s[2]), vias=int(s[4]), layers=[float(x) for x in s[5:12]])
    return nets


dr = load(f'{d}/layers_dr.csv')
gr = load(f'{d}/layers_gr.csv')
ext = {}
for line in open(f'{d}/spef_sample.txt'):
    n, c, _ = line.split()
    ext[n] = float(c) * 1000
est = {}
for line in open(f'{d}/wirecap_gr.txt'):
    n, c = line.split()
    if c != 'NA':
        est[n] = float(c) * 1000
names = [n for n in ext if n in dr and n in gr and n in est]
if len(names) < 1000:
    sys.exit(f'only {len(names)} nets matched')
print(f'{len(names)} nets')
routed = np.array([dr[n]['layers'] for n in names])
cap = np.array([ext[n] for n in names])
x = np.column_stack([routed[:, 1], routed[:, 2], routed[:, 3], routed[:, 4], [dr[n]['vias'] for n in names]])
fit, *_ = np.linalg.lstsq(x, cap, rcond=None)
platform = np.array([1.69121e-4, 1.82832e-4, 1.66454e-4, 8.57431e-5]) * 1e3 * 1.11
print('fitted fF/um  Metal2 %.3f Metal3 %.3f Metal4 %.3f Metal5 %.3f, per via %.3f fF' % tuple(fit))
print('platform x1.11 Metal2 %.3f Metal3 %.3f Metal4 %.3f Metal5 %.3f' % tuple(platform))
for i, layer in [(2, 'Metal3'), (3, 'Metal4'), (4, 'Metal5')]:
    sel = [k for k, n in enumerate(names) if dr[n]['total'] > 50 and dr[n]['layers'][i] / dr[n]['total'] > 0.8]
    print(f'nets over 50 um with 80% on {layer}: {len(sel)}, extracted/routed length '
          f'{cap[sel].sum() / sum(dr[names[k]]["total"] for k in sel):.3f} fF/um')
print('routed length   nets  routed um  global um  Metal5 share  extracted fF  global-route estimate fF')
for lo, hi in [(0, 30), (30, 100), (100, 300), (300, 5000)]:
    sel = [k for k, n in enumerate(names) if lo <= dr[n]['total'] < hi]
    g = np.array([gr[names[k]]['layers'] for k in sel])
    print(f'{lo:>5}-{hi:<5} um  {len(sel):5d}  {routed[sel].sum() / len(sel):9.0f}  {g.sum() / len(sel):9.0f}'
          f'  {routed[sel, 4].sum() / routed[sel].sum():12.2f}  {cap[sel].mean():12.1f}'
          f'  {np.mean([est[names[k]] for k in sel]):24.1f}')
