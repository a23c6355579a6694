"""Write a short bad case for the antenna deck: one gate whose poly joins a long Metal1 wire, with
no diode, so that the metal-to-gate area ratio is far over the limit.

usage: antenna_case.py OUT_GDS
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    box("Activ", 0.0, 0.0, 1.0, 1.0)          # the gate's diffusion
    box("GatPoly", 0.435, -0.5, 0.565, 2.0)   # a 0.13 um gate across it
    box("GatPoly", 0.3, 1.5, 0.7, 2.0)        # the poly's contact pad
    box("Cont", 0.42, 1.67, 0.58, 1.83)
    box("Metal1", 0.3, 1.55, 0.7, 1.95)
    box("Metal1", 0.3, 1.55, 1000.0, 1.85)    # about 300 um2 of Metal1 on 0.13 um2 of gate
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
