"""Copies a SPEF file keeping only the nets named in a list.

Usage: spef_nets.py IN.spef OUT.spef NAMES.txt

The header, name map and ports are copied whole; of the *D_NET sections
only those whose net is in NAMES.txt (one name a line; backslashes are
ignored on both sides) are kept. Used for the clock nets routed before the
signals, since OpenROAD's write_spef -nets stopped with a crash on the
1,895 clock net names. Fails when a named net is not in the file.
"""
import sys


def main(src, dst, names_path):
    wanted = {line.strip().replace("\\", "") for line in open(names_path) if line.strip()}
    name_map = {}
    kept = set()
    in_map = False
    keep = True
    with open(src) as fin, open(dst, "w") as fout:
        for line in fin:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    name_map[parts[0]] = parts[1].strip()
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                name = name_map.get(key, key).replace("\\", "")
                keep = name in wanted
                if keep:
                    kept.add(name)
            if keep:
                fout.write(line)
            if line.startswith("*END"):
                keep = True
    missing = wanted - kept
    if missing:
        print(f"spef_nets: ERROR {len(missing)} nets not in {src}, e.g. {sorted(missing)[:3]}")
        return 1
    print(f"spef_nets: {len(kept)} nets kept")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
