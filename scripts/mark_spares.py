"""Marks the spares that a metal-only revision uses in its spare list.

The list written by flow/views.tcl gives every spare the use 'free'. Each
spare that the revision's mapping (spare_map.txt: instance, set, master,
distance, function) takes gets its function there instead, and the first
line names this script too. Lines of the map for base cells (whose names do
not start with spare_) are left out; a mapped spare missing from the list is
an error.

    python3 scripts/mark_spares.py SPARE_MAP SPARE_LIST
"""
import sys


def main():
    spare_map, spare_list = sys.argv[1:]
    rows = [line.rstrip("\n").split("\t") for line in open(spare_map)]
    used = {row[0]: row[4] for row in rows[1:] if row[0].startswith("spare_")}
    if not used:
        sys.exit(f"mark_spares: no spare in {spare_map}")
    lines = [line.rstrip("\n") for line in open(spare_list)]
    out = []
    marked = set()
    for line in lines:
        if line.startswith("#"):
            out.append(line + ", uses marked by scripts/mark_spares.py")
            continue
        fields = line.split("\t")
        if fields[0] == "instance":
            out.append(line)
            continue
        if fields[0] in used:
            fields[-1] = used[fields[0]]
            marked.add(fields[0])
        out.append("\t".join(fields))
    missing = sorted(set(used) - marked)
    if missing:
        sys.exit(f"mark_spares: mapped spares not in {spare_list}: {' '.join(missing)}")
    with open(spare_list, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"mark_spares: {len(marked)} spares marked in use")


main()
