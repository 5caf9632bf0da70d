#!/usr/bin/env python3
"""Fit the wire resistance and capacitance of each routing layer to a routed database's own extraction.

The flow's estimates (placement, clock tree, global route and the repair rounds) time the nets that they build
from per-layer values. The platform's values come from a correlation on small designs, and on this design's
routes they read Metal5 at 0.086 fF/um where its extraction gives 0.19 fF/um (trial12fe3), so that the repair
rounds timed their long new nets, mostly on Metal5, at about half their routed load. This script reads the routed
DEF's wires, takes each signal net's length on each layer and its via count, and fits by least squares the
per-layer capacitance and resistance that best give the extraction's total wire capacitance and resistance of
each net (sign-off's typical SPEF, which flow/extract.tcl's equals). It writes a Tcl file of set_layer_rc and
set_wire_rc commands for the slow and fast corners, with the capacitance scaled by 1.12 and 0.88 as the repair's
extraction and the sign-off extraction scale it. make layer-rc runs it.

Usage: scripts/fit_layer_rc.py ROUTED.def ROUTED.spef OUT.tcl [RUN]
"""
import re
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
CORNERS = (('slow', 1.12), ('fast', 0.88))
LONG_NET_UM = 300


def read_def(path):
    """Length on each routing layer (um) and via count of each routed net."""
    lengths = {}
    in_nets = False
    net = None
    seen_nets = False
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith('NETS '):
                    in_nets = seen_nets = True
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
                lengths[net] = [0.0] * (len(LAYERS) + 1)
                continue
            match = re.match(r'(?:\+ ROUTED|NEW) (\S+) (.*)', text)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            if 'RECT' in rest:
                continue
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
            if not points:
                raise SystemExit(f'unparsed route line of net {net}: {text}')
            via = re.sub(r'\([^)]*\)', '', rest).replace(';', '').strip()
            px = py = None
            for x, y in points:
                x = px if x == '*' else int(x)
                y = py if y == '*' else int(y)
                if px is not None:
                    if layer not in LAYERS:
                        if (x, y) != (px, py):
                            raise SystemExit(f'wire on layer {layer} of net {net}, which the fit does not take')
                    else:
                        lengths[net][LAYERS.index(layer)] += (abs(x - px) + abs(y - py)) / 1000.0
                px, py = x, y
            if via:
                lengths[net][-1] += 1
    if not seen_nets:
        raise SystemExit(f'{path}: no NETS section')
    return lengths


def read_spef(path):
    """Total wire capacitance (fF) and resistance (ohm) of each net."""
    names = {}
    nets = {}
    mode = None
    net = None
    c_unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit]
                continue
            if line.startswith('*R_UNIT'):
                if line.split()[1:3] != ['1', 'OHM']:
                    raise SystemExit(f'{path}: resistance unit {line.strip()} not handled')
                continue
            if line.startswith('*NAME_MAP'):
                mode = 'map'
                continue
            if mode == 'map':
                if line.startswith('*') and len(line.split()) == 2:
                    index, name = line.split()
                    names[index] = name.replace('\\', '')
                    continue
                if not line.strip():
                    continue
                mode = None
            if line.startswith('*D_NET'):
                _, index, cap = line.split()
                net = names.get(index, index).replace('\\', '')
                nets[net] = [float(cap) * c_unit, 0.0]
                mode = 'net'
            elif line.startswith('*RES'):
                mode = 'res'
            elif line.startswith('*END'):
                mode = None
            elif mode == 'res':
                parts = line.split()
                if len(parts) != 4:
                    raise SystemExit(f'{path}: unparsed resistor line {line.strip()}')
                nets[net][1] += float(parts[3])
    if c_unit is None or not nets:
        raise SystemExit(f'{path}: no capacitance unit or no nets')
    return nets


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    def_path, spef_path, out_path = sys.argv[1:4]
    run = sys.argv[4] if len(sys.argv) == 5 else def_path
    lengths = read_def(def_path)
    extracted = read_spef(spef_path)
    rows = [(lengths[n], extracted[n]) for n in lengths if n in extracted and sum(lengths[n][:-1]) > 0]
    if len(rows) < 1000:
        raise SystemExit(f'only {len(rows)} nets are both routed in the DEF and extracted in the SPEF')
    a = np.array([r[0] for r in rows])
    cap = np.array([r[1][0] for r in rows])
    res = np.array([r[1][1] for r in rows])
    cap_fit = np.linalg.lstsq(a, cap, rcond=None)[0]
    # Resistance is fitted on the long nets, whose wires set the delays that the estimates get wrong, and with
    # their vias counted into the length: the estimates see far fewer vias than the detailed routes (each pin's
    # Via1 stack and each jog), and the extraction gives each about 20 ohm.
    long_nets = a[:, :-1].sum(axis=1) > LONG_NET_UM
    if long_nets.sum() < 100:
        raise SystemExit(f'only {long_nets.sum()} nets longer than {LONG_NET_UM} um')
    res_fit = np.append(np.linalg.lstsq(a[long_nets, :-1], res[long_nets], rcond=None)[0], 0.0)
    if (cap_fit[:-1] <= 0).any() or (res_fit[:-1] <= 0).any():
        raise SystemExit(f'a fitted layer value is not positive: {cap_fit} {res_fit}')
    cap_rms = float(np.sqrt(np.mean((a @ cap_fit - cap) ** 2)))
    res_rms = float(np.sqrt(np.mean((a[long_nets] @ res_fit - res[long_nets]) ** 2)))
    lines = [
        f'# Generated by scripts/fit_layer_rc.py from the routes and extraction of {run}: do not edit.',
        f'# Per-layer wire values in kohm/um and pF/um. Capacitance is fitted over {len(rows)} signal nets (residual rms',
        f'# {cap_rms:.2f} fF a net, mean {cap.mean():.2f} fF), with {cap_fit[-1]:.4f} fF a via; resistance over the',
        f'# {int(long_nets.sum())} nets longer than {LONG_NET_UM} um, vias counted into the length (residual rms {res_rms:.0f} ohm',
        f'# a net, mean {res[long_nets].mean():.0f} ohm). Capacitance is scaled by 1.12 at the slow corner and 0.88 at the',
        '# fast one, as the extraction of the repair rounds and of sign-off scales it.',
    ]
    # Placement-based estimates take one value for every layer: the fitted values weighted by each layer's share
    # of the routed length
    share = a[:, :-1].sum(axis=0) / a[:, :-1].sum()
    wire_cap = float(share @ cap_fit[:-1])
    wire_res = float(share @ res_fit[:-1])
    lines.append('# Routed length on ' + ', '.join(f'{l} {100 * s:.1f}%' for l, s in zip(LAYERS, share)) +
                 ' gives the placement estimates\' values.')
    for corner, scale in CORNERS:
        lines.append(f'if {{"{corner}" in $::flow_corners}} {{')
        for layer, c, r in zip(LAYERS, cap_fit, res_fit):
            lines.append(f'    set_layer_rc -corner {corner} -layer {layer} -resistance {r / 1000.0:.6e} '
                         f'-capacitance {c * scale / 1000.0:.6e}')
        lines.append(f'    set_wire_rc -corner {corner} -signal -resistance {wire_res / 1000.0:.6e} '
                     f'-capacitance {wire_cap * scale / 1000.0:.6e}')
        lines.append(f'    set_wire_rc -corner {corner} -clock -resistance {wire_res / 1000.0:.6e} '
                     f'-capacitance {wire_cap * scale / 1000.0:.6e}')
        lines.append('}')
    with open(out_path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    for layer, c, r in zip(LAYERS, cap_fit, res_fit):
        print(f'{layer}: {c:.4f} fF/um, {r:.3f} ohm/um')
    print(f'via: {cap_fit[-1]:.4f} fF; {len(rows)} nets, {int(long_nets.sum())} long; written {out_path}')


if __name__ == '__main__':
    main()
