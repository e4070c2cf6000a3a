#!/usr/bin/env python3
# Bad revision F layouts for the layout checks

import os

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
HALF = "fakeram_256x128"
STORE = "u_picture{}.u_rows.macros\\[{}\\].u_sram.u_{}_half"

# Revision F's macros, in DEF units (1,000 per um)
HALVES = [
    (0, 0, "low", 2160, "FN"), (0, 0, "high", 25792, "N"),
    (0, 1, "low", 42512, "FN"), (0, 1, "high", 66144, "N"),
    (0, 2, "low", 82864, "FN"), (0, 2, "high", 106496, "N"),
    (1, 0, "low", 123216, "FN"), (1, 0, "high", 146848, "N"),
    (1, 1, "low", 163568, "FN"), (1, 1, "high", 187200, "N"),
    (1, 2, "low", 203920, "FN"), (1, 2, "high", 227552, "N"),
]
OTHERS = [
    ("u_picture0.u_line.u_sram.u_macro", "fakeram7_64x256", 58158, 2160, "N"),
    ("u_picture1.u_line.u_sram.u_macro", "fakeram7_64x256", 160664, 2184, "FS"),
    ("u_coef.u_store.u_macro", "fakeregfile_128x64", 119016, 24096, "N"),
]

# A few of revision E's pins, one on each side and two on the north runs
PINS = [
    ("clk", "INPUT", "M4", 42, 40044),
    ("in0_valid", "INPUT", "M4", 42, 59580),
    ("out1_valid", "OUTPUT", "M4", 246522, 57228),
    ("csr_addr[4]", "INPUT", "M5", 121548, 165738),
    ("gate_req", "INPUT", "M5", 193116, 165738),
    ("scan_en", "INPUT", "M5", 3996, 42),
]


def write(name, title, halves, pins):
    lines = [f"# {title}", "# Written by tests/checks/make_bad_layouts.py; run it again rather than editing this file.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN celle_alf ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 246564 165780 ) ;", "",
             "ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4486 BY 1 STEP 54 0 ;",
             "ROW ROW_597 asap7sc7p5t 2160 163350 FS DO 4486 BY 1 STEP 54 0 ;", "",
             f"COMPONENTS {len(halves) + len(OTHERS)} ;"]
    for picture, store, half, x, orientation in halves:
        lines.append(f"    - {STORE.format(picture, store, half)} {HALF} + FIXED ( {x} 79584 ) {orientation} ;")
    for instance, master, x, y, orientation in OTHERS:
        lines.append(f"    - {instance} {master} + FIXED ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", "", f"PINS {len(pins)} ;"]
    for pin, direction, layer, x, y in pins:
        shape = "( -42 -12 ) ( 42 12 )" if layer == "M4" else "( -12 -42 ) ( 12 42 )"
        lines += [f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", f"        + LAYER {layer} {shape}", f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", "", "BLOCKAGES 10 ;"]
    lines += [f"    - LAYER M{layer} RECT ( 207900 0 ) ( 246564 38880 ) ;" for layer in range(1, 10)]
    lines += ["    - PLACEMENT RECT ( 207900 2160 ) ( 244404 38880 ) ;", "END BLOCKAGES", "",
              "NETS 0 ;", "END NETS", "", "END DESIGN", ""]
    path = os.path.join(ROOT, "tests", "cases", "bad", name)
    with open(path, "w") as out:
        out.write("\n".join(lines))
    print(f"make bad layouts: wrote {os.path.relpath(path, ROOT)}")


# Swap the high halves of picture 0's row stores 0 and 1, so that each of those row stores has one
# pin edge on channel 1 and the other on channel 2.
crossed = [(picture, {(0, 0): 1, (0, 1): 0}.get((picture, store), store) if half == "high" else store, half, x, orientation)
           for picture, store, half, x, orientation in HALVES]
write("revf_crossed_halves.def", "Revision F with the high halves of picture 0's row stores 0 and 1 swapped",
      crossed, PINS)

# Move the register port's csr_addr[4] one pin pitch (0.48 um) east of revision E's place.
moved = [(pin, direction, layer, x + 480 if pin == "csr_addr[4]" else x, y) for pin, direction, layer, x, y in PINS]
write("revf_pin_moved.def", "Revision F with csr_addr[4] one pin pitch east of revision E's place", HALVES, moved)
