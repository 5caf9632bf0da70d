#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, so that a session can read the extraction of the nets that it
left alone over its own estimates of the nets that it changed (see flow/eco_repair.tcl).

Usage: flow/spef_keep.py IN.spef STALE_NETS OUT.spef
STALE_NETS holds one net name a line, as the database names it; names are compared without escapes.
"""
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, stale_path, target = sys.argv[1:]
    with open(stale_path) as stream:
        stale = {line.strip().replace('\\', '') for line in stream if line.strip()}
    names = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    with open(source) as stream, open(target, 'w') as out:
        for line in stream:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name.replace('\\', '')
            elif in_map and line.strip():
                in_map = False
            if line.startswith('*D_NET'):
                parts = line.split()
                if len(parts) != 3:
                    raise SystemExit(f'{source}: unparsed net line {line.strip()}')
                name = names.get(parts[1], parts[1]).replace('\\', '')
                skipping = name in stale
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            elif line.startswith('*END'):
                skipping = False
    missing = len(stale) - dropped
    print(f'{target}: {kept} nets kept, {dropped} left out ({missing} of the stale nets were not extracted)')
    if kept == 0:
        raise SystemExit(f'{source}: no net kept')


if __name__ == '__main__':
    main()
