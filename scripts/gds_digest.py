"""Digest of each mask layer's shapes in a GDS.

For every layer and datatype of the top cell's tree, the shapes are flattened
into the top's coordinates, each written as a polygon (or a text with its
place), sorted, and hashed. The file's own header, which carries the date it
was written, is not read, so two streams of the same layout give the same
digest. One line a layer: layer/datatype, shape count, SHA-256.

    $PYTHON_EXE scripts/gds_digest.py LAYOUT.gds TOP OUT.txt
"""
import hashlib
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_digest.py LAYOUT.gds TOP OUT.txt")
    gds_file, top_name, out_file = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_digest: no cell {top_name} in {gds_file}")
    rows = []
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = []
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            trans = iterator.trans()
            if shape.is_text():
                text = shape.text.transformed(trans)
                shapes.append(f"T {text.string} {text.x} {text.y}")
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                shapes.append(str(shape.polygon.transformed(trans)))
            else:
                sys.exit(f"gds_digest: unknown shape on {info.layer}/{info.datatype}: {shape}")
            iterator.next()
        if not shapes:
            continue
        shapes.sort()
        digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
        rows.append(f"{info.layer}/{info.datatype}\t{len(shapes)}\t{digest}")
    if not rows:
        sys.exit(f"gds_digest: no shapes under {top_name} in {gds_file}")
    with open(out_file, "w") as out:
        out.write("# mask layer digests written by scripts/gds_digest.py: layer/datatype, shapes, SHA-256 of the sorted flattened shapes\n")
        out.write("\n".join(rows) + "\n")
    print(f"gds_digest: {len(rows)} layers")


main()
