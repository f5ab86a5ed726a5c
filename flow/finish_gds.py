import argparse
import os
import pathlib
import subprocess

import klayout.db as db

# Fill shapes by layer: drawn layer, box width and height, pitch in x and y,
# keep-off from the layer's own shapes, whether cell outlines keep it out,
# and whether it may cross the memories, which draw nothing above Metal4.
# Sizes follow the kit's fill rules (AFil, GFil, MFil, TM1Fil, TM2Fil).
FILL = {
    "Activ": ((1, 0), 4.6, 5.0, 6.0, 6.0, 1.1, True, False),
    "Metal1": ((8, 0), 5.0, 2.0, 6.2, 3.2, 1.0, False, False),
    "Metal2": ((10, 0), 5.0, 2.0, 5.6, 2.6, 0.6, False, False),
    "Metal3": ((30, 0), 5.0, 2.0, 6.2, 3.2, 1.0, False, False),
    "Metal4": ((50, 0), 2.0, 5.0, 3.2, 6.2, 1.0, False, False),
    "Metal5": ((67, 0), 5.0, 2.0, 6.2, 3.2, 1.0, False, True),
    "TopMetal1": ((126, 0), 8.0, 8.0, 11.0, 11.0, 3.0, False, True),
    "TopMetal2": ((134, 0), 8.0, 8.0, 11.0, 11.0, 3.0, False, True),
}
FILL_DATATYPE = 22

# GatPoly fill crosses each Activ fill box, as in the kit's own fill: 0.2 um
# past it on either side (GFil.j) and 0.7 um short of it above and below.
# The Activ keep-off of 1.1 um covers GatPoly's from cells (GFil.d, GFil.e).
POLY = ((5, 0), -0.2, 0.7)

# Metal2 fills the gaps between the routes a second time, in smaller boxes.
SMALL = {"Metal2": (2.0, 1.0, 2.6, 1.6)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Add the seal ring and metal fill to the streamed chip.")
    parser.add_argument("--gds", required=True, help="GDS streamed from the final DEF")
    parser.add_argument("--work", required=True, help="folder for the seal ring")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--inset", type=float, default=70.0, help="seal ring width from the die edge, um")
    parser.add_argument("--tile", type=float, default=300.0, help="fill tile, um")
    parser.add_argument("--report", help="file for the fill share of each layer")
    return parser.parse_args()


def make_seal_ring(die, dbu, work):
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    output = work / "sealring.gds"
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "sealring.py"),
                    "-rd", f"width={die.width() * dbu}", "-rd", f"height={die.height() * dbu}",
                    "-rd", f"output={output}"], env=env, cwd=work, check=True)
    return output


def add_seal_ring(layout, top, seal_file):
    seal = db.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    for index in seal.layer_indexes():
        shapes = seal_top.shapes(index)
        if shapes.is_empty():
            continue
        target = layout.layer(seal.get_info(index))
        top.shapes(target).insert(shapes)


def cell_outlines(top, least_height):
    # Vias are instances too; rows of cells are far taller.
    outlines = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.height() >= least_height:
            outlines.insert(box)
    outlines.merge()
    return outlines


MEMORIES = ("RM_IHPSG13",)
PADS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")


def block_outlines(top, prefixes):
    blocks = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(prefixes):
            blocks.insert(instance.bbox())
    blocks.merge()
    return blocks


def shapes_near(top, layer, box, prefixes):
    # Blocks under the keep-out as a whole are not searched: their
    # hierarchies are deep.
    shapes = top.begin_shapes_rec_touching(layer, box)
    for prefix in prefixes:
        shapes.unselect_cells(f"{prefix}*")
    return db.Region(shapes)


def fill_grid(tile, width, height, pitch_x, pitch_y, offset_y, dbu):
    grid = db.Region()
    step_x = round(pitch_x / dbu)
    step_y = round(pitch_y / dbu)
    box_w = round(width / dbu)
    box_h = round(height / dbu)
    shift = round(offset_y / dbu)
    x = (tile.left // step_x) * step_x
    while x < tile.right:
        y = ((tile.bottom - shift) // step_y) * step_y + shift
        while y < tile.top:
            grid.insert(db.Box(x, y, x + box_w, y + box_h))
            y += step_y
        x += step_x
    return grid


def main():
    args = parse_arguments()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()

    # SEAL RING
    # The kit's script draws it over the whole die; it joins the top cell as
    # plain shapes, like the fill.
    add_seal_ring(layout, top, make_seal_ring(die, dbu, args.work))

    # FILL AREA
    # Inside the seal ring, and as far off the pads, bond pads and memories,
    # which carry their own density, as off the layer's own shapes. Above
    # Metal4 the memories draw nothing, and their area is filled too.
    inset = round((args.inset + 5.0) / dbu)
    inside = db.Region(die.enlarged(-inset, -inset))
    pads = block_outlines(top, PADS)
    blocks = pads + block_outlines(top, MEMORIES)
    outlines = cell_outlines(top, round(3.0 / dbu))

    # FILL IN TILES
    report = []
    tile_size = round(args.tile / dbu)
    for name, (layer, width, height, pitch_x, pitch_y, keep, under_cells, over_memories) in FILL.items():
        drawn = layout.layer(*layer)
        filler = layout.layer(layer[0], FILL_DATATYPE)
        poly_filler = layout.layer(POLY[0][0], FILL_DATATYPE)
        keep_dbu = round(keep / dbu)
        kept_out = PADS if over_memories else PADS + MEMORIES
        blocked = (pads if over_memories else blocks).sized(keep_dbu)
        if under_cells:
            blocked += outlines.sized(keep_dbu)
        added = 0
        for x in range(die.left, die.right, tile_size):
            for y in range(die.bottom, die.top, tile_size):
                tile = db.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
                allowed = (inside & db.Region(tile)) - blocked
                halo = keep_dbu + round(10.0 / dbu)
                near = shapes_near(top, drawn, tile.enlarged(halo, halo), kept_out)
                if name == "Activ":
                    near += shapes_near(top, layout.layer(*POLY[0]), tile.enlarged(halo, halo), kept_out)
                allowed -= near.sized(keep_dbu)
                if allowed.is_empty():
                    continue
                if name == "Activ":
                    # Boxes with the GatPoly that crosses them.
                    grid = fill_grid(tile, width - 2 * POLY[1], height, pitch_x, pitch_y, 0.0, dbu)
                    shapes = grid.inside(allowed)
                    across = round(-POLY[1] / dbu)
                    along = round(POLY[2] / dbu)
                    top.shapes(filler).insert(shapes.sized(-across, 0, 2))
                    top.shapes(poly_filler).insert(shapes.sized(0, -along, 2))
                else:
                    grid = fill_grid(tile, width, height, pitch_x, pitch_y, 0.0, dbu)
                    shapes = grid.inside(allowed)
                    top.shapes(filler).insert(shapes)
                    if name in SMALL:
                        space = round((pitch_x - width) / dbu)
                        # Small boxes keep clear of the tile's edge too, or one may touch a large box
                        # of the next tile and merge into a shape over the fill's width limit.
                        rest = (allowed & db.Region(tile.enlarged(-space, -space))) - shapes.sized(space)
                        small = fill_grid(tile, *SMALL[name][:2], *SMALL[name][2:], 0.0, dbu).inside(rest)
                        top.shapes(filler).insert(small)
                        shapes += small
                added += shapes.count()
        share = db.Region(top.shapes(filler)).area() / die.area()
        report.append(f"{name}\t{added}\t{share * 100:.1f}")
        print(f"fill {name}: {added} shapes, {share * 100:.1f}% of the die", flush=True)
        if name == "Activ":
            share = db.Region(top.shapes(poly_filler)).area() / die.area()
            report.append(f"GatPoly\t{added}\t{share * 100:.1f}")
            print(f"fill GatPoly: {added} shapes, {share * 100:.1f}% of the die", flush=True)

    layout.write(args.out)
    if args.report:
        with open(args.report, "w") as summary:
            summary.write("layer\tfill_shapes\tfill_share_pct\n")
            summary.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
