# Small layouts for the GDS XOR

import os
import sys

import klayout.db as db

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
PREFIX = "sky130_fd_sc_hd__"

# Instance name, master, row and site of the base layout; row 1 is flipped as in the block
PLACEMENT = [
    ("tap_0", "tapvpwrvgnd_1", 0, 0),
    ("u_inv", "inv_1", 0, 3),
    ("u_nand", "nand2_1", 0, 8),
    ("u_buf", "buf_2", 0, 13),
    ("tap_1", "tapvpwrvgnd_1", 1, 0),
    ("u_flop", "dfxtp_1", 1, 3),
    ("u_nor", "nor2_1", 1, 21),
]
MOVED = "u_nand"

# Met1 wire of the top cell, in um (left, bottom, right, top), midway between the rails of row 0
WIRE = (1.0, 1.29, 7.0, 1.43)
WIRE_CHANGED = (1.0, 1.29, 8.38, 1.43)

out_dir = globals().get("out_dir") or next(
    (argument.partition("=")[2] for argument in sys.argv[1:] if argument.startswith("out_dir=")), None)
if not out_dir:
    print("xor_small_layout: no out_dir given")
    sys.exit(1)
kit_gds = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
if not os.path.isfile(kit_gds):
    print(f"xor_small_layout: no cell library GDS {kit_gds} (is PDK_ROOT set?)")
    sys.exit(1)


def build(path, moved=None, wire=WIRE):
    layout = db.Layout()
    layout.read(kit_gds)
    top = layout.create_cell("wve")

    # Place the cells, each named by the instance property the flow's stream gives
    for name, master, row, site in PLACEMENT:
        cell = layout.cell(PREFIX + master)
        if cell is None:
            print(f"xor_small_layout: no cell {PREFIX + master} in {kit_gds}")
            sys.exit(1)
        if name == moved:
            site += 1
        x = round(site * SITE_WIDTH / layout.dbu)
        if row % 2:
            trans = db.Trans(db.Trans.M0, x, round((row + 1) * ROW_HEIGHT / layout.dbu))
        else:
            trans = db.Trans(db.Trans.R0, x, round(row * ROW_HEIGHT / layout.dbu))
        top.insert(db.CellInstArray(cell.cell_index(), trans), layout.properties_id([[1, name]]))

    # Draw the met1 wire
    met1 = layout.layer(68, 20)
    top.shapes(met1).insert(db.DBox(*wire))

    # Write the top cell and the cells it calls, nothing else of the library
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)
    print(f"xor_small_layout: wrote {path}", flush=True)


os.makedirs(out_dir, exist_ok=True)
build(os.path.join(out_dir, "base.gds"))
build(os.path.join(out_dir, "bad_moved_cell.gds"), moved=MOVED)
print(f"xor_small_layout: bad_moved_cell.gds has {MOVED} one site to the right", flush=True)
build(os.path.join(out_dir, "good_met1.gds"), wire=WIRE_CHANGED)
print(f"xor_small_layout: good_met1.gds has the met1 wire {WIRE_CHANGED[2] - WIRE[2]:.2f} um longer", flush=True)
