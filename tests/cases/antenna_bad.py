#!/usr/bin/env python3
import argparse

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "pSD": (14, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "NWell": (31, 0),
}

WIRE_LENGTH = 250.0


def draw(cell, layers, name, x0, y0, x1, y1, dx=0.0, dy=0.0):
    cell.shapes(layers[name]).insert(db.DBox(x0 + dx, y0 + dy, x1 + dx, y1 + dy))


def gate_with_wire(cell, layers, dx, dy):
    # nmos gate of 0.13 x 1.0 um with its poly led up to a contact pad
    draw(cell, layers, "Activ", -0.5, 0.0, 0.63, 1.0, dx, dy)
    draw(cell, layers, "GatPoly", 0.0, -0.18, 0.13, 1.4, dx, dy)
    draw(cell, layers, "GatPoly", -0.085, 1.4, 0.215, 1.7, dx, dy)
    draw(cell, layers, "Cont", -0.015, 1.47, 0.145, 1.63, dx, dy)
    draw(cell, layers, "Metal1", -0.1, 1.4, 0.23, 1.73, dx, dy)
    draw(cell, layers, "Via1", -0.03, 1.47, 0.16, 1.66, dx, dy)

    # input wire on Metal2
    draw(cell, layers, "Metal2", -0.05, 1.465, WIRE_LENGTH, 1.665, dx, dy)


def diffusion_tap(cell, layers, x, y, dx, dy):
    # n-diffusion of 1 um2 outside NWell, contacted in its centre
    draw(cell, layers, "Activ", x - 0.5, y - 0.5, x + 0.5, y + 0.5, dx, dy)
    draw(cell, layers, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08, dx, dy)


def late_diode(cell, layers, dx, dy):
    gate_with_wire(cell, layers, dx, dy)

    # the driver joins the wire only through Metal3 at its far end
    end = WIRE_LENGTH - 0.3
    draw(cell, layers, "Via2", end - 0.095, 1.47, end + 0.095, 1.66, dx, dy)
    draw(cell, layers, "Metal3", end - 0.15, -3.0, end + 0.15, 1.7, dx, dy)
    draw(cell, layers, "Via2", end - 0.095, -2.9, end + 0.095, -2.71, dx, dy)
    draw(cell, layers, "Metal2", end - 0.15, -3.0, end + 0.15, -2.6, dx, dy)
    draw(cell, layers, "Via1", end - 0.095, -2.9, end + 0.095, -2.71, dx, dy)
    draw(cell, layers, "Metal1", end - 0.2, -4.1, end + 0.2, -2.55, dx, dy)
    diffusion_tap(cell, layers, end, -3.7, dx, dy)


def early_diode(cell, layers, dx, dy):
    gate_with_wire(cell, layers, dx, dy)

    # the driver joins the gate pad on Metal1
    draw(cell, layers, "Metal1", -1.85, 1.4, 0.23, 1.85, dx, dy)
    diffusion_tap(cell, layers, -1.7, 1.7, dx, dy)


def well_tap(cell, layers, dx, dy):
    # p-diffusion in NWell on a net of its own
    draw(cell, layers, "NWell", -1.0, -1.0, 2.0, 2.0, dx, dy)
    draw(cell, layers, "Activ", 0.0, 0.0, 1.0, 1.0, dx, dy)
    draw(cell, layers, "pSD", -0.2, -0.2, 1.2, 1.2, dx, dy)
    draw(cell, layers, "Cont", 0.42, 0.42, 0.58, 0.58, dx, dy)
    draw(cell, layers, "Metal1", 0.3, 0.3, 0.7, 0.7, dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="antenna_bad")
    parser.add_argument("--protected-only", action="store_true",
                        help="draw only the gate whose diode joins on Metal1")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.top)
    layers = {name: layout.layer(number, datatype) for name, (number, datatype) in LAYERS.items()}

    early_diode(cell, layers, 0.0, 20.0)
    well_tap(cell, layers, -6.0, 20.0)
    if not args.protected_only:
        late_diode(cell, layers, 0.0, 0.0)

    layout.write(args.gds)


if __name__ == "__main__":
    main()
