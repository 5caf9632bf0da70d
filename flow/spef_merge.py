#!/usr/bin/env python3
"""Merge a routed extraction and a session's own estimates into one SPEF for one corner.

read_spef drops every estimate that the session made, so a net that the file leaves out is timed with no wire
at all: on trial12fe3's round 4 try the register file's host_write_data[48], a 1,200 um net whose pins the hold
repair had changed, read 17 fF instead of about 310 fF, and its lane 1 macro input showed a hold miss of
-0.33 ns that the routes do not have. A session therefore writes its global-route estimates
(estimate_parasitics -spef_file) and reads this merge: the extraction of each net that it has and that is not
listed as stale, and the estimate of every other net. Coupling capacitance of the extraction goes to ground,
as read_spef takes it by default, and each file's name map is written out.

Usage: flow/spef_merge.py EXTRACTED.spef C_SCALE ESTIMATE.spef STALE_NETS OUT.spef
EXTRACTED.spef is the routes' extraction at its own scale, whose capacitance is multiplied by C_SCALE (1.12 at
the slow corner, 0.88 at the fast one); ESTIMATE.spef is the session's estimate for the same corner.
STALE_NETS holds one net name a line, as the database names it; names are compared without escapes.
"""
import re
import sys

REFERENCE = re.compile(r'^\*(\d+)(:.*)?$')


def units(line, kind):
    value, unit = line.split()[1:3]
    scale = {'C': {'PF': 1.0, 'FF': 1e-3}, 'R': {'OHM': 1e-3, 'KOHM': 1.0}}[kind].get(unit)
    if scale is None:
        raise SystemExit(f'unit {line.strip()} not handled')
    return float(value) * scale


def read(path):
    """Header lines, ports, name map, and each net's block, with its values in pF and kohm."""
    header, ports, names, nets = [], [], {}, {}
    c_scale = r_scale = None
    section = 'header'
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*C_UNIT'):
                c_scale = units(line, 'C')
            elif line.startswith('*R_UNIT'):
                r_scale = units(line, 'R')
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*PORTS'):
                section = 'ports'
                continue
            if line.startswith('*D_NET'):
                section = 'net'
                parts = line.split()
                if len(parts) != 3:
                    raise SystemExit(f'{path}: unparsed net line {line.strip()}')
                net = [parts[1], float(parts[2]), []]
                nets[parts[1]] = net
                continue
            if section == 'header':
                header.append(line)
            elif section == 'map':
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith('*'):
                    names[parts[0]] = parts[1]
                elif parts:
                    raise SystemExit(f'{path}: unparsed name map line {line.strip()}')
            elif section == 'ports':
                if line.strip():
                    ports.append(line)
            elif section == 'net':
                net[2].append(line)
    if c_scale is None or r_scale is None:
        raise SystemExit(f'{path}: no capacitance or resistance unit')
    return header, ports, names, nets, c_scale, r_scale


def name_of(token, names):
    match = REFERENCE.match(token)
    if not match:
        return token
    index = '*' + match.group(1)
    if index not in names:
        raise SystemExit(f'name map has no entry {token}')
    return names[index] + (match.group(2) or '')


def write_net(out, key, net, names, c_scale, r_scale):
    """Write one net with its names spelled out and its values in pF and kohm."""
    _, total, lines = net
    net_name = name_of(key, names)
    out.write(f'*D_NET {net_name} {total * c_scale:.6g}\n')
    section = None
    conn_pins = set()
    for line in lines:
        text = line.strip()
        if text.startswith('*CONN') or text.startswith('*CAP') or text.startswith('*RES') or text.startswith('*END'):
            section = text.split()[0]
            out.write(text + '\n')
            continue
        parts = text.split()
        if not parts:
            out.write('\n')
            continue
        if section == '*CONN':
            parts = [name_of(p, names) if p.startswith('*') and REFERENCE.match(p) else p for p in parts]
            if len(parts) > 1:
                conn_pins.add(parts[1])
            out.write(' '.join(parts) + '\n')
        elif section == '*CAP':
            if len(parts) == 3:
                out.write(f'{parts[0]} {name_of(parts[1], names)} {float(parts[2]) * c_scale:.6g}\n')
            elif len(parts) == 4:
                # Coupling to another net goes to ground at this net's own node, which either side may name
                own = [name_of(p, names) for p in parts[1:3]]
                own = [node for node in own if node.rsplit(':', 1)[0] == net_name] or \
                      [node for node, token in zip(own, parts[1:3]) if token.rsplit(':', 1)[0] == key]
                if not own:
                    pins = conn_pins
                    own = [node for node in (name_of(p, names) for p in parts[1:3]) if node in pins]
                if not own:
                    raise SystemExit(f'coupling line of net {net_name} names no node of it: {text}')
                out.write(f'{parts[0]} {own[0]} {float(parts[3]) * c_scale:.6g}\n')
            else:
                raise SystemExit(f'unparsed capacitance line {text}')
        elif section == '*RES':
            if len(parts) != 4:
                raise SystemExit(f'unparsed resistance line {text}')
            out.write(f'{parts[0]} {name_of(parts[1], names)} {name_of(parts[2], names)} '
                      f'{float(parts[3]) * r_scale:.6g}\n')
        else:
            raise SystemExit(f'line outside a section of net {key}: {text}')


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    extracted_path, scale, estimate_path, stale_path, target = sys.argv[1:]
    scale = float(scale)
    with open(stale_path) as stream:
        stale = {line.strip().replace('\\', '') for line in stream if line.strip()}
    _, _, x_names, x_nets, x_c, x_r = read(extracted_path)
    header, ports, e_names, e_nets, e_c, e_r = read(estimate_path)
    kept = {}
    for key in x_nets:
        plain = name_of(key, x_names).replace('\\', '')
        if plain not in stale:
            kept[plain] = key
    from_extraction = from_estimate = 0
    with open(target, 'w') as out:
        for line in header:
            if line.startswith('*C_UNIT'):
                out.write('*C_UNIT 1 PF\n')
            elif line.startswith('*R_UNIT'):
                out.write('*R_UNIT 1 KOHM\n')
            else:
                out.write(line)
        if ports:
            out.write('*PORTS\n')
            out.writelines(ports)
            out.write('\n')
        for key, net in e_nets.items():
            plain = name_of(key, e_names).replace('\\', '')
            if plain in kept:
                x_key = kept.pop(plain)
                write_net(out, x_key, x_nets[x_key], x_names, x_c * scale, x_r)
                from_extraction += 1
            else:
                write_net(out, key, net, e_names, e_c, e_r)
                from_estimate += 1
            out.write('\n')
        # Extracted nets that the session did not estimate (none expected)
        for plain, x_key in kept.items():
            write_net(out, x_key, x_nets[x_key], x_names, x_c * scale, x_r)
            from_extraction += 1
            out.write('\n')
    print(f'{target}: {from_extraction} nets from the extraction, {from_estimate} from the estimates '
          f'({len(stale)} listed stale)')
    if from_extraction == 0:
        raise SystemExit('no net taken from the extraction')


if __name__ == '__main__':
    main()
