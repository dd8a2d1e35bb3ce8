"""Write the two small layouts that the strict antenna check is tried on.

Run by make check-antenna-bad with $PYTHON_EXE, which has the klayout module; the layouts go to
the folder given and are not kept in the repository.

  no_diode.gds    a 0.2 um2 gate whose poly contact reaches, through Metal1 and Via1, a Metal2
                  wire of 80 um2 (ratio about 400, against the limit of 200) with no diode
  with_diode.gds  the same, with an n-diffusion diode joined to the gate's Metal1

The strict deck must report the first (rules Ant.b_Metal2 and above) and nothing for the second.
"""

import sys

import klayout.db as db

# Layer numbers of the kit's antenna deck: Activ, GatPoly, Cont, Metal1, Via1, Metal2
LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
          "metal2": (10, 0)}


def write(path, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    # Gate: GatPoly 0.2 um wide across a 1 um tall Activ, poly contact on the field above
    box("activ", 0.0, 0.0, 2.0, 1.0)
    box("gatpoly", 0.9, -0.3, 1.1, 2.0)
    box("gatpoly", 0.8, 1.6, 1.2, 2.0)
    box("cont", 0.92, 1.72, 1.08, 1.88)
    box("metal1", 0.8, 1.6, 1.2, 2.0)
    box("via1", 0.9, 1.7, 1.1, 1.9)
    # Long Metal2 wire: 200 um by 0.4 um
    box("metal2", 0.8, 1.6, 200.8, 2.0)
    if with_diode:
        # n-diffusion joined to the gate's Metal1 through a contact
        box("activ", -3.0, 1.5, -2.0, 2.5)
        box("cont", -2.58, 1.92, -2.42, 2.08)
        box("metal1", -2.7, 1.6, 1.2, 2.2)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_layouts.py FOLDER")
    folder = sys.argv[1]
    write(f"{folder}/no_diode.gds", False)
    write(f"{folder}/with_diode.gds", True)
    print(f"make_layouts: wrote {folder}/no_diode.gds and {folder}/with_diode.gds")


if __name__ == "__main__":
    main()
