# Reference model tests

import collections
import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import celle_alf_model as model  # noqa: E402

CASES = pathlib.Path(__file__).parent.parent / "tests" / "cases"


@pytest.fixture
def report(pytestconfig):
    # Suspend output capture for the line, so that a quiet run shows it too
    terminal = pytestconfig.pluginmanager.get_plugin("terminalreporter")
    capture = pytestconfig.pluginmanager.get_plugin("capturemanager")

    def write(text):
        with capture.global_and_fixture_disabled():
            terminal.write_line(f"    {text}")
    return write


def flat_params(geometry, record):
    return [[[record] * geometry.ctu_columns for _ in range(geometry.band_count)] for _ in range(3)]


def random_params(geometry, rng):
    def record():
        return model.CtuParams(
            sao_mode=rng.randrange(8),
            sao_band=rng.randrange(32),
            offsets=tuple(rng.randrange(-32, 32) for _ in range(4)),
            alf_on=int(rng.random() < 0.8))
    return [[[record() for _ in range(geometry.ctu_columns)] for _ in range(geometry.band_count)]
            for _ in range(3)]


def random_sets(rng, extreme=False):
    sets = []
    for _ in range(model.SET_COUNT):
        if extreme:
            sets.append([rng.choice((-128, 127, rng.randrange(-128, 128))) for _ in range(9)])
        else:
            taps = [rng.randrange(-12, 20) for _ in range(8)]
            sets.append(taps + [max(-128, min(127, 64 - 2 * sum(taps)))])
    return sets


def random_pictures(geometry, seed):
    generator = np.random.default_rng(seed)
    pictures = []
    for component in range(3):
        width, height = geometry.size(component)
        base = np.add.outer(np.arange(height) * 5, np.arange(width) * 7) % 1024
        noise = generator.integers(-24, 25, size=(height, width))
        pictures.append(np.clip(base + noise, 0, 1023))
    return pictures


# Apply the filter rules one sample at a time, apart from the model's array code
def scalar_results(geometry, coef_sets, pictures, ctu_params):
    results = []
    for component in range(3):
        width, height = geometry.size(component)
        ctu = 64 if component == 0 else 32
        bands = -(-geometry.height // 64)
        plane = [[int(v) for v in row] for row in pictures[component]]
        sao = [[0] * width for _ in range(height)]
        final = [[0] * width for _ in range(height)]

        def params(y, x):
            return ctu_params[component][y // ctu][x // ctu]

        def coefs(y, x):
            if component:
                return coef_sets[18 * geometry.slot + 15 + component]
            return coef_sets[18 * geometry.slot + geometry.region(y // ctu, x // ctu)]

        for n in range(bands):
            top = ctu * n - 4 if n else 0
            bottom = height - 1 if n == bands - 1 else ctu * n + ctu - 5

            def available(y, x):
                return top <= y <= bottom and 0 <= x < width

            # Apply SAO to the unit
            for y in range(top, bottom + 1):
                for x in range(width):
                    a = plane[y][x]
                    record = params(y, x)
                    offset = 0
                    if record.sao_mode == 1:
                        k = ((a >> 5) - record.sao_band) % 32
                        offset = record.offsets[k] if k < 4 else 0
                    elif 2 <= record.sao_mode <= 5:
                        first, second = model.EDGE_NEIGHBOURS[record.sao_mode]
                        if available(y + first[0], x + first[1]) and available(y + second[0], x + second[1]):
                            e = 0
                            for dy, dx in (first, second):
                                b = plane[y + dy][x + dx]
                                e += (a > b) - (a < b)
                            offset = {-2: record.offsets[0], -1: record.offsets[1], 0: 0,
                                      1: record.offsets[2], 2: record.offsets[3]}[e]
                    sao[y][x] = min(max(a + offset, 0), 1023)

            # Apply ALF to the unit
            for y in range(top, bottom + 1):
                dv = min(y - top, bottom - y, 3)
                for x in range(width):
                    dh = min(x, width - 1 - x, 3)
                    c = coefs(y, x)
                    total = c[8] * sao[y][x]
                    for k, (dy, dx) in enumerate(model.ALF_TAPS):
                        py = (1 if dy > 0 else -1 if dy < 0 else 0) * min(abs(dy), dv)
                        px = (1 if dx > 0 else -1 if dx < 0 else 0) * min(abs(dx), dh)
                        total += c[k] * (sao[y + py][x + px] + sao[y - py][x - px])
                    alf = min(max((total + 32) >> 6, 0), 1023)
                    final[y][x] = alf if params(y, x).alf_on else sao[y][x]
        results.append(np.array(final))
    return results


def test_flat_area_of_600(report):
    geometry = model.Geometry(64, 64)
    sets = [[2] * 8 + [32]] * model.SET_COUNT
    pictures = [np.full(geometry.size(c)[::-1], 600) for c in range(3)]
    params = flat_params(geometry, model.CtuParams(alf_on=1))

    # Check the sum of the worked example, then every result
    assert 16 * 2 * 600 + 32 * 600 == 38400
    assert (38400 + 32) >> 6 == 600
    _, results = model.filter_components(geometry, sets, pictures, params)
    for plane in results:
        assert (plane == 600).all()
    report("flat area of 600 filters to 600 everywhere")


def test_vertical_edge_passes_through_at_row_60_of_band_1(report):
    geometry = model.Geometry(64, 128)
    params = flat_params(geometry, model.CtuParams(sao_mode=3, offsets=(7, 5, -5, -7), alf_on=0))
    sets = [[0] * 8 + [64]] * model.SET_COUNT

    # Make every luma row a local minimum against its upper and lower rows
    luma = np.array([[500 if y % 2 == 0 else 520] * 64 for y in range(128)])
    pictures = [luma, np.full((64, 32), 300), np.full((64, 32), 300)]
    sao, results = model.filter_components(geometry, sets, pictures, params)

    # Pass rows 59 and 60 through, at the virtual boundary, and offset the rows inside
    assert (sao[0][60] == 500).all()
    assert (sao[0][59] == 520).all()
    assert (sao[0][62] == 507).all()
    assert (sao[0][61] == 513).all()
    assert (sao[0][0] == 500).all() and (sao[0][127] == 520).all()
    assert (results[0] == sao[0]).all()
    report("row 60 of band 1 passes through with the 90 degree class")


def test_band_table_of_1920_by_200(report):
    geometry = model.Geometry(1920, 200)
    luma = model.band_rows(geometry, 0)
    chroma = model.band_rows(geometry, 1)
    assert geometry.band_count == 4

    # Check band 1 and the last band against the worked example
    assert (luma[1].scan_first, luma[1].scan_last) == (60, 127)
    assert luma[1].slots_per_pair == 68
    assert (luma[1].filtered_first, luma[1].filtered_last) == (60, 123)
    assert (luma[3].scan_first, luma[3].input_last, luma[3].scan_last) == (188, 199, 203)
    assert luma[3].slots_per_pair == 16 and luma[3].padding == 4
    assert (luma[3].filtered_first, luma[3].filtered_last) == (188, 199)
    assert (luma[0].scan_first, luma[0].filtered_last, luma[0].carried) == (0, 59, 0)
    assert [(b.filtered_first, b.filtered_last) for b in chroma] == [(0, 27), (28, 59), (60, 91), (92, 99)]

    # Count the slots of one luma pair of band 1 and the input slots of the picture
    slots = model.scan_slots(geometry)
    band1_pair0 = [s for s in slots if s.band == 1 and s.component == 0 and s.pair == 0]
    assert [s.kind for s in band1_pair0] == ["carried"] * 4 + ["input"] * 64
    assert sum(s.needs_input for s in slots) == 1920 * 200 * 3 // 2 // 2
    report(f"1920 x 200: 4 bands, {len(slots)} slots")


def test_final_row_counters(report):
    assert model.final_row_counters(model.Geometry(1920, 200)) == [56, 120, 184, 200]
    assert model.final_row_counters(model.Geometry(64, 160)) == [56, 120, 160]
    assert model.final_row_counters(model.Geometry(64, 64)) == [64]

    # Derive the counter from the luma and chroma rows filtered so far
    for height in (8, 64, 66, 130, 200, 4320):
        geometry = model.Geometry(64, height)
        luma = model.band_rows(geometry, 0)
        chroma = model.band_rows(geometry, 1)
        for n, counter in enumerate(model.final_row_counters(geometry)):
            complete = min(luma[n].filtered_last + 1, 2 * (chroma[n].filtered_last + 1))
            assert counter == complete
    report("final-row counters match the rows accepted after each band")


def test_gate_example(report):
    gate = model.DependencyGate()
    gate.start(0, 0)
    gate.band_done(0, 120)

    # Wait for slot 1's start, then grant at once
    assert not gate.grants(1, 1, 100)
    gate.start(1, 1)
    assert gate.grants(1, 1, 100)
    assert not gate.grants(1, 1, 120)
    assert not gate.grants(1, 0, 100)

    # Grant slot 0 once slot 1 holds the later picture, and slot 1 once slot 0 is idle
    assert gate.grants(0, 0, 4000)
    gate.complete(0, 200)
    assert gate.grants(1, 1, 4000)
    gate.reset()
    assert not gate.grants(0, 0, 0)
    report("gate waits for the start, then grants against 120 > 100")


def test_pulled_in_taps_are_point_symmetric(report):
    for dv in range(4):
        for dh in range(4):
            for dy, dx in model.ALF_TAPS:
                ahead = model.pulled_tap(dy, dx, dv, dh)
                behind = model.pulled_tap(-dy, -dx, dv, dh)
                assert behind == (-ahead[0], -ahead[1])
                assert abs(ahead[0]) <= dv and abs(ahead[1]) <= dh

    # Rotate a one-band picture by half a turn and expect the rotated result
    geometry = model.Geometry(40, 46)
    rng = random.Random(5)
    sets = random_sets(rng)
    params = flat_params(geometry, model.CtuParams(alf_on=1))
    pictures = random_pictures(geometry, 5)
    _, results = model.filter_components(geometry, sets, pictures, params)
    _, turned = model.filter_components(geometry, sets, [p[::-1, ::-1] for p in pictures], params)
    for plane, rotated in zip(results, turned):
        assert (plane[::-1, ::-1] == rotated).all()
    report("taps stay point symmetric at every distance from the unit edges")


@pytest.mark.parametrize("width, height, owned", [(16, 8, None), (64, 160, None), (136, 80, (3, 29)), (72, 130, (17, 17))])
def test_output_count_per_band(width, height, owned, report):
    first, last = owned if owned else (0, width // 4 - 1)
    geometry = model.Geometry(width, height, first, last)
    pictures = random_pictures(geometry, width + height)
    params = random_params(geometry, random.Random(height))
    outputs = model.filter_picture(geometry, random_sets(random.Random(width)), pictures, params)

    # Split the stream at band_end and count each band
    counts = collections.Counter()
    band = 0
    for transfer in outputs:
        counts[band] += 1
        assert transfer.picture_end == (transfer.band_end and band == geometry.band_count - 1)
        band += transfer.band_end
    assert band == geometry.band_count
    groups = last - first + 1
    for n in range(geometry.band_count):
        luma = model.band_rows(geometry, 0)[n]
        chroma = model.band_rows(geometry, 1)[n]
        rows_luma = luma.filtered_last - luma.filtered_first + 1
        rows_chroma = chroma.filtered_last - chroma.filtered_first + 1
        assert counts[n] == 2 * groups * rows_luma + 2 * groups * rows_chroma
    assert len(outputs) == len(model.completing_slots(geometry))
    report(f"{width} x {height}: {dict(counts)} transfers per band")


@pytest.mark.parametrize("width, height, slot", [(64, 136, 0), (72, 130, 1), (16, 8, 0)])
def test_model_matches_scalar_rules(width, height, slot, report):
    rng = random.Random(width * height)
    geometry = model.Geometry(width, height, slot=slot, region_x=(1, 1, 2), region_y=(0, 1, 2))
    sets = random_sets(rng, extreme=slot == 1)
    pictures = random_pictures(geometry, width)
    params = random_params(geometry, rng)
    _, results = model.filter_components(geometry, sets, pictures, params)
    expected = scalar_results(geometry, sets, pictures, params)
    for plane, reference in zip(results, expected):
        assert (plane == reference).all()
    report(f"{width} x {height}: array model agrees with the scalar rules")


def test_regions_and_sets():
    geometry = model.Geometry(2048, 4320, region_x=(2, 5, 9), region_y=(1, 1, 40), slot=1)
    assert geometry.region(0, 0) == 0
    assert geometry.region(0, 4) == 1
    assert geometry.region(1, 9) == 4 * 2 + 3
    assert geometry.region(67, 31) == 15
    assert geometry.coef_set(0, 67, 31) == 33
    assert geometry.coef_set(1, 0, 0) == 34
    assert geometry.coef_set(2, 0, 0) == 35


def test_carried_rows_take_parameters_of_the_upper_ctu_row():
    geometry = model.Geometry(64, 128, region_y=(1, 127, 127))
    sets = [[0] * 8 + [64]] * model.SET_COUNT
    sets[0] = [0] * 8 + [64]
    sets[4] = [0] * 8 + [0]
    params = flat_params(geometry, model.CtuParams(alf_on=1))
    pictures = [np.full(geometry.size(c)[::-1], 400) for c in range(3)]
    _, results = model.filter_components(geometry, sets, pictures, params)

    # Keep rows 60 to 63 on region 0 although band 1 filters them
    assert (results[0][60:64] == 400).all()
    assert (results[0][64:] == 0).all()


def test_transfers_round_trip():
    geometry = model.Geometry(72, 66, 2, 15)
    rng = random.Random(9)
    pictures = random_pictures(geometry, 9)
    params = random_params(geometry, rng)
    sets = random_sets(rng)
    inputs = model.input_transfers(geometry, pictures, params)
    for transfer in inputs[:50]:
        assert model.InputTransfer.from_word(transfer.word) == transfer
    assert inputs[0].first == 1 and not any(t.first for t in inputs[1:])
    expected = model.filter_picture(geometry, sets, pictures, params)
    assert model.filter_transfers(geometry, sets, inputs) == expected

    # Drop transfers ahead of the first and ignore records off the CTU's first transfer
    junk = [model.InputTransfer(0xFFFFF, 7, 31, 0xFFFFFF, 1, 0)] * 3
    read = []
    for n in range(geometry.band_count):
        for component in range(3):
            rows = model.band_rows(geometry, component)[n]
            ctu = geometry.ctu_height(component)
            for pair in range(geometry.size(component)[0] // 2):
                for row in range(rows.input_first, rows.input_last + 1):
                    read.append(pair % (ctu // 2) == 0 and row == rows.input_first)
    assert len(read) == len(inputs) and sum(read) == 3 * 2 * 2
    changed = [t if keep else t._replace(sao_mode=(t.sao_mode + 1) % 8, alf_on=1 - t.alf_on)
               for t, keep in zip(inputs, read)]
    assert model.filter_transfers(geometry, sets, junk + changed) == expected

    # Check the register writes against their decoding
    writes = model.csr_writes(geometry, sets)
    assert len(writes) == 72 + 6
    decoded, decoded_sets = model.geometry_from_writes(writes)
    assert decoded == geometry
    assert decoded_sets[:18] == [list(s) for s in sets[:18]]


def test_worked_latency_cases(report):
    # Take every slot on consecutive edges
    geometry = model.Geometry(64, 200)
    slots = model.scan_slots(geometry)
    inputs = sum(s.needs_input for s in slots)
    accept = []
    for edge, slot in enumerate(slots):
        if slot.needs_input:
            accept.append(edge)
    assert len(accept) == inputs
    edges = model.scan_timing(geometry, accept, [])
    assert edges == list(range(len(slots)))

    completing = model.completing_slots(geometry)
    outputs = model.filter_picture(geometry, [[0] * 9] * 36, random_pictures(geometry, 1),
                                   flat_params(geometry, model.CtuParams()))
    index = {}
    for n in range(geometry.band_count):
        for component in range(3):
            rows = model.band_rows(geometry, component)[n]
            width, _ = geometry.size(component)
            for pair in range(width // 2):
                for row in range(rows.filtered_first, rows.filtered_last + 1):
                    index[(n, component, pair, row)] = len(index)
    assert len(index) == len(outputs)

    # Complete row 59 of band 0 with the input slot of row 63 two pairs on
    slot = slots[completing[index[(0, 0, 5, 59)]]]
    assert (slot.band, slot.pair, slot.row, slot.needs_input) == (0, 7, 63, True)

    # Complete row 199 with the fourth padding slot, four cycles after row 199
    done = completing[index[(3, 0, 5, 199)]]
    assert (slots[done].row, slots[done].kind) == (203, "padding")
    assert slots[done - 4].row == 199 and edges[done] - edges[done - 4] == 4

    # Complete the last pair of a band with the second padding pair
    slot = slots[completing[index[(1, 2, 15, 59)]]]
    assert (slot.component, slot.pair, slot.padding_pair, slot.row) == (2, 17, True, 63)
    report("worked latency cases use the slots the specification names")


def simulate(geometry, input_valid, output_ready):
    """Run the scan rules against an output queue, one rising edge a step."""
    slots = model.scan_slots(geometry)
    completing = model.completing_slots(geometry)
    produces = {slot: result for result, slot in enumerate(completing)}
    queue = collections.deque()
    transfers = [None] * len(completing)
    slot_edges, accept, refused = [], [], []
    next_slot = 0
    after_refused = False
    edge = 0
    passed = 0
    while None in transfers[-1:] or next_slot < len(slots):
        # Offer the head once eleven edges that were not refused have passed since its slot.
        # A plain FIFO would offer it sooner after another result's refused edge, which the
        # latency rule subtracts all the same.
        refused_now = False
        if queue and passed - queue[0][0] >= model.LATENCY:
            if output_ready(edge):
                transfers[queue.popleft()[1]] = edge
            else:
                refused_now = True
                refused.append(edge)

        # Take the next slot unless the previous edge was refused
        if next_slot < len(slots) and not after_refused:
            slot = slots[next_slot]
            if not slot.needs_input or input_valid(edge):
                if slot.needs_input:
                    accept.append(edge)
                slot_edges.append(edge)
                if next_slot in produces:
                    queue.append((passed, produces[next_slot]))
                next_slot += 1
        after_refused = refused_now
        passed += not refused_now
        edge += 1
    return slot_edges, accept, refused, transfers


@pytest.mark.parametrize("seed", range(6))
def test_latency_is_constant_under_stalls(seed, report):
    rng = random.Random(seed)
    geometry = model.Geometry(32, 72, 1, 6)
    valid_rate = rng.choice((1.0, 0.9, 0.5))
    ready_rate = rng.choice((1.0, 0.8, 0.4))
    burst = rng.randrange(5, 60)
    valid = {e: rng.random() < valid_rate for e in range(200000)}
    ready = {e: rng.random() < ready_rate and not (1000 <= e < 1000 + burst) for e in range(200000)}

    slot_edges, accept, refused, transfers = simulate(geometry, valid.__getitem__, ready.__getitem__)
    assert model.scan_timing(geometry, accept, refused) == slot_edges
    latencies = model.result_latencies(geometry, slot_edges, transfers, refused)
    assert set(latencies) == {model.LATENCY}
    report(f"seed {seed}: {len(transfers)} results at {model.LATENCY} cycles, {len(refused)} refused edges")


def test_checks_fail_on_wrong_input(report):
    geometry = model.Geometry(32, 72, 1, 6)
    valid = collections.defaultdict(lambda: True)
    ready = collections.defaultdict(lambda: True)
    for edge in range(300, 340, 3):
        ready[edge] = False
    slot_edges, accept, refused, transfers = simulate(geometry, valid.__getitem__, ready.__getitem__)
    assert refused

    # Report a result that leaves one edge late
    late = list(transfers)
    late[-1] += 1
    assert model.result_latencies(geometry, slot_edges, late, refused)[-1] == model.LATENCY + 1

    # Refuse an input taken at the edge after a refused edge
    slots = model.scan_slots(geometry)
    inputs = [i for i, s in enumerate(slots) if s.needs_input]
    edge, index = next((r + 1, slot_edges.index(r + 2)) for r in refused
                       if r + 2 in slot_edges and slot_edges.index(r + 2) in inputs)
    shifted = list(accept)
    shifted[inputs.index(index)] = edge
    with pytest.raises(ValueError, match="follows a refused edge"):
        model.scan_timing(geometry, shifted, refused)
    with pytest.raises(ValueError, match="no input transfer"):
        model.scan_timing(geometry, accept[:-1], refused)

    # Report one flipped bit and a missing transfer
    pictures = random_pictures(geometry, 3)
    params = random_params(geometry, random.Random(3))
    expected = model.filter_picture(geometry, random_sets(random.Random(3)), pictures, params)
    wrong = list(expected)
    wrong[17] = wrong[17]._replace(data=wrong[17].data ^ 0x400)
    assert model.compare_outputs(expected, wrong) == [
        f"transfer 17: expected {expected[17].word:06x}, got {wrong[17].word:06x}"]
    assert model.compare_outputs(expected, expected[:-1])
    with pytest.raises(ValueError):
        model.Geometry(36, 64)
    report("latency, timing and output checks each caught a wrong input")


def stored_cases():
    return sorted(path.name[:-len(".csr.hex")] for path in CASES.glob("*.csr.hex"))


def test_cases_are_stored():
    assert len(stored_cases()) >= 3


@pytest.mark.parametrize("name", stored_cases())
def test_stored_case_matches_model(name, tmp_path, report):
    geometry, sets, inputs, outputs = model.read_case(CASES, name)
    assert model.compare_outputs(model.filter_transfers(geometry, sets, inputs), outputs) == []
    assert len(inputs) == sum(s.needs_input for s in model.scan_slots(geometry))

    # Corrupt one stored result and expect the check to see it
    lines = (CASES / f"{name}.out.hex").read_text().splitlines()
    lines[len(lines) // 2] = f"{int(lines[len(lines) // 2], 16) ^ 1:06x}"
    for suffix in ("csr", "in", "len"):
        (tmp_path / f"{name}.{suffix}.hex").write_text((CASES / f"{name}.{suffix}.hex").read_text())
    (tmp_path / f"{name}.out.hex").write_text("\n".join(lines) + "\n")
    _, _, _, corrupted = model.read_case(tmp_path, name)
    assert len(model.compare_outputs(model.filter_transfers(geometry, sets, inputs), corrupted)) == 1
    report(f"case {name}: {len(inputs)} inputs, {len(outputs)} results match, a corrupted result is caught")
