# Respin GDS with one cell moved by one site

import sys

import klayout.db as db

MASTER = "sky130_fd_sc_hd__nand2_1"
SITE_WIDTH = 0.46

layout = db.Layout()
layout.read(gds_in)  # noqa: F821 (set by -rd)
top = layout.top_cell()
print(f"xor_bad_moved_cell: read {gds_in}, top cell {top.name}", flush=True)  # noqa: F821

# Take the first instance of the master in name order
master = layout.cell(MASTER)
if master is None:
    print(f"xor_bad_moved_cell: no cell {MASTER}")
    sys.exit(1)
candidates = [(instance.property(1), instance) for instance in top.each_inst()
              if instance.cell_index == master.cell_index() and instance.property(1) is not None]
if not candidates:
    print(f"xor_bad_moved_cell: no named instance of {MASTER}")
    sys.exit(1)
name, instance = min(candidates, key=lambda candidate: candidate[0])

# Move it one site to the right
before = str(instance.trans)
instance.transform(db.Trans(round(SITE_WIDTH / layout.dbu), 0))
print(f"xor_bad_moved_cell: moved {name} ({MASTER}) from {before} to {instance.trans}", flush=True)

layout.write(gds_out)  # noqa: F821
print(f"xor_bad_moved_cell: wrote {gds_out}")  # noqa: F821
