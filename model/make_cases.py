#!/usr/bin/env python3
# Testbench case generator

import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import celle_alf_model as model  # noqa: E402

CASES = pathlib.Path(__file__).parent.parent / "tests" / "cases"


def typical_sets(rng):
    sets = []
    for _ in range(model.SET_COUNT):
        taps = [rng.randrange(-12, 20) for _ in range(8)]
        sets.append(taps + [max(-128, min(127, 64 - 2 * sum(taps)))])
    return sets


def random_record(rng, alf_rate=0.85):
    return model.CtuParams(
        sao_mode=rng.randrange(8),
        sao_band=rng.randrange(32),
        offsets=tuple(rng.randrange(-32, 32) for _ in range(4)),
        alf_on=int(rng.random() < alf_rate))


def textured_pictures(geometry, seed):
    generator = np.random.default_rng(seed)
    pictures = []
    for component in range(3):
        width, height = geometry.size(component)
        y, x = np.mgrid[0:height, 0:width]

        # Mix a slope, steps and noise so that every SAO class finds edges
        slope = (y * 9 + x * 5 + 300 * component) % 900
        steps = 120 * ((x // 7 + y // 5) % 3)
        noise = generator.integers(-20, 21, size=(height, width))
        pictures.append(np.clip(slope + steps + noise + 40, 0, 1023))
    return pictures


def case_bands():
    # Cover two and a half bands with a class per CTU row
    geometry = model.Geometry(64, 160, region_y=(1, 2, 127), slot=0, parity=0)
    rng = random.Random(101)
    sets = typical_sets(rng)
    modes = [[2, 3, 1], [4, 5, 3], [1, 2, 5]]
    params = []
    for component in range(3):
        rows = []
        for r in range(geometry.band_count):
            record = random_record(rng)._replace(sao_mode=modes[component][r], alf_on=int(r != 1 or component != 1))
            rows.append([record] * geometry.ctu_columns)
        params.append(rows)
    return geometry, sets, textured_pictures(geometry, 101), params


def case_owned():
    # Own fewer groups than the width holds, on slot 1
    geometry = model.Geometry(136, 80, owned_first=3, owned_last=29,
                              region_x=(1, 2, 2), region_y=(1, 1, 3), slot=1, parity=1)
    rng = random.Random(202)
    sets = typical_sets(rng)
    params = [[[random_record(rng) for _ in range(geometry.ctu_columns)]
               for _ in range(geometry.band_count)] for _ in range(3)]
    return geometry, sets, textured_pictures(geometry, 202), params


def case_extreme():
    # Put extreme coefficients over flat, saturated and checkered areas
    geometry = model.Geometry(72, 130, region_x=(1, 63, 63), region_y=(1, 2, 127), slot=0, parity=1)
    rng = random.Random(303)
    sets = [[rng.choice((-128, 127)) for _ in range(9)] for _ in range(model.SET_COUNT)]
    sets[0] = [2] * 8 + [32]
    sets[1] = [127] * 9
    sets[4] = [-128] * 9
    sets[5] = [127] * 8 + [-128]
    sets[8] = [-128] * 8 + [127]
    sets[9] = [127, -128] * 4 + [127]
    sets[16] = [127] * 9
    sets[17] = [-128] * 8 + [127]

    generator = np.random.default_rng(303)
    pictures = []
    for component in range(3):
        width, height = geometry.size(component)
        y, x = np.mgrid[0:height, 0:width]
        tile = (y * 4 // height) * 3 + x * 3 // width
        checker = 1023 * ((x + y) % 2)
        choices = [np.full((height, width), 600), np.full((height, width), 1023), np.zeros((height, width), int),
                   checker, generator.integers(0, 1024, size=(height, width)), 1023 - checker]
        pictures.append(np.choose(tile % len(choices), choices))

    params = []
    for component in range(3):
        rows = []
        for r in range(geometry.band_count):
            row = []
            for c in range(geometry.ctu_columns):
                record = random_record(rng, alf_rate=0.9)
                extremes = tuple(rng.choice((-32, 31)) for _ in range(4))
                row.append(record._replace(offsets=extremes))
            rows.append(row)
        params.append(rows)
    return geometry, sets, pictures, params


def case_owned_right(slot=0):
    # Own the last two groups of the widest picture. The first owned group, 510, sets every bit of
    # OWNED's first field but bit 0, so each bit moves the owned pairs of luma and of chroma
    # (mutants seed 3, survivor 2). The other cases start slot 1 at groups 0, 3 and 9 only, so the
    # case runs on both slots.
    geometry = model.Geometry(2048, 8, owned_first=510, owned_last=511,
                              region_x=(10, 20, 30), region_y=(0, 127, 127), slot=slot, parity=1)
    rng = random.Random(404 + slot)
    sets = typical_sets(rng)
    params = [[[random_record(rng) for _ in range(geometry.ctu_columns)]
               for _ in range(geometry.band_count)] for _ in range(3)]
    return geometry, sets, textured_pictures(geometry, 404 + slot), params


def write_hex(path, header, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(name, geometry, sets, pictures, params):
    header = f"Generated by model/make_cases.py (case {name}); do not edit"
    writes = model.csr_writes(geometry, sets)
    inputs = model.input_transfers(geometry, pictures, params)
    outputs = model.filter_picture(geometry, sets, pictures, params)
    prefix = CASES / name
    write_hex(f"{prefix}.csr.hex", header, [address << 32 | data for address, data in writes], 11)
    write_hex(f"{prefix}.in.hex", header, [t.word for t in inputs], 14)
    write_hex(f"{prefix}.out.hex", header, [t.word for t in outputs], 6)
    write_hex(f"{prefix}.len.hex", header, [len(writes), len(inputs), len(outputs)], 8)
    return len(writes), len(inputs), len(outputs)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, build in (("bands", case_bands), ("owned", case_owned), ("extreme", case_extreme),
                        ("owned_right", case_owned_right), ("owned_right_slot1", lambda: case_owned_right(1))):
        geometry, sets, pictures, params = build()
        writes, inputs, outputs = write_case(name, geometry, sets, pictures, params)
        print(f"case {name}: {geometry.width} x {geometry.height}, slot {geometry.slot}, "
              f"groups {geometry.owned_first} to {geometry.owned_last}, {geometry.band_count} bands, "
              f"{writes} writes, {inputs} inputs, {outputs} results")

        # Read the files back and filter them again
        stored_geometry, stored_sets, stored_inputs, stored_outputs = model.read_case(CASES, name)
        again = model.filter_transfers(stored_geometry, stored_sets, stored_inputs)
        differences = model.compare_outputs(again, stored_outputs)
        if stored_geometry != geometry or differences:
            failed += 1
            print(f"case {name}: read back differs: {differences[:3]}")
        else:
            print(f"case {name}: read back and filtered again, {len(again)} results match")

    size = sum(path.stat().st_size for path in CASES.glob("*.hex"))
    print(f"{size / 1024:.0f} KiB of cases in {CASES}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
