# Celle-ALF reference model

import bisect
import math
from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

COMPONENTS = ("Y", "Cb", "Cr")
LATENCY = 11
SAMPLE_MAX = 1023
SETS_PER_SLOT = 18
SET_COUNT = 36

# Weight taps (dy, dx) and (-dy, -dx) by ck, the sample by c8
ALF_TAPS = ((-3, 0), (-2, 0), (-1, -1), (-1, 0), (-1, 1), (0, -3), (0, -2), (0, -1))

EDGE_NEIGHBOURS = {
    2: ((0, -1), (0, 1)),
    3: ((-1, 0), (1, 0)),
    4: ((-1, -1), (1, 1)),
    5: ((-1, 1), (1, -1)),
}

# Place the registers
COEF_BASE = 0x000
GEOMETRY_BASE = 0x100
GEOMETRY_STRIDE = 8
WIDTH_OFFSET = 0
HEIGHT_OFFSET = 1
OWNED_OFFSET = 2
REGION_X_OFFSET = 3
REGION_Y_OFFSET = 4
START_OFFSET = 5


@dataclass(frozen=True)
class Geometry:
    width: int
    height: int
    owned_first: int = 0
    owned_last: int | None = None
    region_x: tuple = (63, 63, 63)
    region_y: tuple = (127, 127, 127)
    slot: int = 0
    parity: int = 0

    def __post_init__(self):
        if self.owned_last is None:
            object.__setattr__(self, "owned_last", max(self.width // 4 - 1, 0))
        object.__setattr__(self, "region_x", tuple(self.region_x))
        object.__setattr__(self, "region_y", tuple(self.region_y))

        # Reject what the registers cannot hold or the specification leaves open
        if self.slot not in (0, 1) or self.parity not in (0, 1):
            raise ValueError("slot and parity must be 0 or 1")
        if not 0 <= self.width <= 0xFFF or not 0 <= self.height <= 0x1FFF:
            raise ValueError("WIDTH or HEIGHT does not fit its register")
        if len(self.region_x) != 3 or any(not 0 <= b <= 63 for b in self.region_x):
            raise ValueError("REGION_X holds three 6-bit bounds")
        if len(self.region_y) != 3 or any(not 0 <= b <= 127 for b in self.region_y):
            raise ValueError("REGION_Y holds three 7-bit bounds")
        if not self.runs:
            return
        if self.width % 8 or self.width > 2048:
            raise ValueError(f"WIDTH {self.width} is not a multiple of 8 up to 2048")
        if self.height % 2 or self.height > 4320:
            raise ValueError(f"HEIGHT {self.height} is not even up to 4320")
        if not 0 <= self.owned_first <= self.owned_last <= self.width // 4 - 1:
            raise ValueError(f"OWNED groups {self.owned_first} to {self.owned_last} do not fit WIDTH {self.width}")

    @property
    def runs(self):
        return self.width >= 16 and self.height >= 8

    @property
    def band_count(self):
        return math.ceil(self.height / 64)

    @property
    def ctu_columns(self):
        return math.ceil(self.width / 64)

    def size(self, component):
        if component == 0:
            return self.width, self.height
        return self.width // 2, self.height // 2

    def ctu_height(self, component):
        return 64 if component == 0 else 32

    def owned_pair(self, component, pair):
        group = pair // 2 if component == 0 else pair
        return self.owned_first <= group <= self.owned_last

    def region(self, ctu_row, ctu_column):
        rx = sum(1 for bound in self.region_x if bound <= ctu_column)
        ry = sum(1 for bound in self.region_y if bound <= ctu_row)
        return 4 * ry + rx

    def coef_set(self, component, ctu_row, ctu_column):
        if component == 0:
            return SETS_PER_SLOT * self.slot + self.region(ctu_row, ctu_column)
        return SETS_PER_SLOT * self.slot + 15 + component


class CtuParams(NamedTuple):
    sao_mode: int = 0
    sao_band: int = 0
    offsets: tuple = (0, 0, 0, 0)
    alf_on: int = 0

    @property
    def packed_offsets(self):
        word = 0
        for k, offset in enumerate(self.offsets):
            word |= (offset & 0x3F) << (6 * k)
        return word

    @staticmethod
    def unpack_offsets(word):
        offsets = []
        for k in range(4):
            field = (word >> (6 * k)) & 0x3F
            offsets.append(field - 64 if field & 0x20 else field)
        return tuple(offsets)


class InputTransfer(NamedTuple):
    data: int
    sao_mode: int
    sao_band: int
    sao_offset: int
    alf_on: int
    first: int

    @property
    def word(self):
        return (self.data
                | self.sao_mode << 20
                | self.sao_band << 23
                | self.sao_offset << 28
                | self.alf_on << 52
                | self.first << 53)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFFF,
                   (word >> 20) & 0x7,
                   (word >> 23) & 0x1F,
                   (word >> 28) & 0xFFFFFF,
                   (word >> 52) & 1,
                   (word >> 53) & 1)

    @property
    def params(self):
        return CtuParams(self.sao_mode, self.sao_band, CtuParams.unpack_offsets(self.sao_offset), self.alf_on)


class OutputTransfer(NamedTuple):
    data: int
    band_end: int
    picture_end: int

    @property
    def word(self):
        return self.data | self.band_end << 20 | self.picture_end << 21

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFFF, (word >> 20) & 1, (word >> 21) & 1)


class BandRows(NamedTuple):
    band: int
    scan_first: int
    scan_last: int
    input_first: int
    input_last: int
    filtered_first: int
    filtered_last: int
    last: bool

    @property
    def slots_per_pair(self):
        return self.scan_last - self.scan_first + 1

    @property
    def carried(self):
        return self.input_first - self.scan_first

    @property
    def padding(self):
        return self.scan_last - self.input_last


class Slot(NamedTuple):
    band: int
    component: int
    pair: int
    row: int
    kind: str
    padding_pair: bool

    @property
    def needs_input(self):
        return self.kind == "input" and not self.padding_pair


def band_rows(geometry, component):
    width, height = geometry.size(component)
    ctu = geometry.ctu_height(component)
    bands = []
    for n in range(geometry.band_count):
        last = n == geometry.band_count - 1
        input_first = ctu * n
        input_last = min(ctu * n + ctu, height) - 1
        scan_first = max(input_first - 4, 0)

        # Give the last band four padding rows and keep nothing back
        if last:
            scan_last = input_last + 4
            filtered_last = input_last
        else:
            scan_last = input_last
            filtered_last = input_last - 4
        bands.append(BandRows(n, scan_first, scan_last, input_first, input_last, scan_first, filtered_last, last))
    return bands


def units(geometry, component):
    return [(rows.filtered_first, rows.filtered_last) for rows in band_rows(geometry, component)]


def final_row_counters(geometry):
    counters = [64 * n + 56 for n in range(geometry.band_count)]
    counters[-1] = geometry.height
    return counters


def _sign(value):
    return (value > 0) - (value < 0)


def pulled_tap(dy, dx, dv, dh):
    return (_sign(dy) * min(abs(dy), dv), _sign(dx) * min(abs(dx), dh))


def _as_planes(geometry, pictures):
    planes = []
    for component, picture in enumerate(pictures):
        plane = np.asarray(picture, dtype=np.int64)
        width, height = geometry.size(component)
        if plane.shape != (height, width):
            raise ValueError(f"{COMPONENTS[component]} is {plane.shape}, expected {(height, width)}")
        if plane.min() < 0 or plane.max() > SAMPLE_MAX:
            raise ValueError(f"{COMPONENTS[component]} holds a sample outside 0..1023")
        planes.append(plane)
    return planes


def _parameter_maps(geometry, component, ctu_params):
    width, height = geometry.size(component)
    ctu = geometry.ctu_height(component)
    rows = np.arange(height) // ctu
    columns = np.arange(width) // ctu

    # Spread the CTU records over their samples
    ctu_rows = geometry.band_count
    ctu_columns = geometry.ctu_columns
    mode = np.zeros((ctu_rows, ctu_columns), dtype=np.int64)
    band = np.zeros_like(mode)
    alf_on = np.zeros_like(mode)
    coef_set = np.zeros_like(mode)
    offsets = np.zeros((ctu_rows, ctu_columns, 4), dtype=np.int64)
    for r in range(ctu_rows):
        for c in range(ctu_columns):
            record = ctu_params[component][r][c]
            mode[r, c] = record.sao_mode
            band[r, c] = record.sao_band
            alf_on[r, c] = record.alf_on
            offsets[r, c] = record.offsets
            coef_set[r, c] = geometry.coef_set(component, r, c)
    grid = np.ix_(rows, columns)
    return mode[grid], band[grid], offsets[rows][:, columns], alf_on[grid], coef_set[grid]


def _sao_unit(block, mode, band, offsets):
    height, width = block.shape
    offset = np.zeros_like(block)

    # Apply the band class
    k = ((block >> 5) - band) % 32
    for j in range(4):
        offset = np.where((mode == 1) & (k == j), offsets[..., j], offset)

    # Apply the edge classes, with neighbours outside the unit unavailable
    padded = np.pad(block, 1)
    inside = np.pad(np.ones_like(block, dtype=bool), 1)
    for edge_mode, neighbours in EDGE_NEIGHBOURS.items():
        signs = np.zeros_like(block)
        available = np.ones_like(block, dtype=bool)
        for dy, dx in neighbours:
            window = (slice(1 + dy, 1 + dy + height), slice(1 + dx, 1 + dx + width))
            signs += np.sign(block - padded[window])
            available &= inside[window]
        edge_offset = np.select(
            [signs == -2, signs == -1, signs == 1, signs == 2],
            [offsets[..., 0], offsets[..., 1], offsets[..., 2], offsets[..., 3]],
            0)
        offset = np.where((mode == edge_mode) & available, edge_offset, offset)

    return np.clip(block + offset, 0, SAMPLE_MAX)


def _alf_unit(block, coefs):
    height, width = block.shape
    y = np.arange(height)
    x = np.arange(width)
    dv = np.minimum(np.minimum(y, height - 1 - y), 3)
    dh = np.minimum(np.minimum(x, width - 1 - x), 3)

    # Sum the centre and the eight pulled-in tap pairs
    total = coefs[..., 8] * block
    for k, (dy, dx) in enumerate(ALF_TAPS):
        row_step = np.sign(dy) * np.minimum(abs(dy), dv)
        column_step = np.sign(dx) * np.minimum(abs(dx), dh)
        ahead = block[np.ix_(y + row_step, x + column_step)]
        behind = block[np.ix_(y - row_step, x - column_step)]
        total += coefs[..., k] * (ahead + behind)

    return np.clip((total + 32) >> 6, 0, SAMPLE_MAX)


def _coef_table(coef_sets):
    table = np.asarray(coef_sets, dtype=np.int64)
    if table.shape != (SET_COUNT, 9):
        raise ValueError(f"expected {SET_COUNT} sets of nine coefficients, got {table.shape}")
    if table.min() < -128 or table.max() > 127:
        raise ValueError("coefficients are signed 8-bit numbers")
    return table


def filter_components(geometry, coef_sets, pictures, ctu_params):
    """Return the SAO and final results of every sample, per component."""
    table = _coef_table(coef_sets)
    planes = _as_planes(geometry, pictures)
    sao_planes = []
    result_planes = []
    for component, plane in enumerate(planes):
        mode, band, offsets, alf_on, coef_set = _parameter_maps(geometry, component, ctu_params)
        sao = np.empty_like(plane)
        alf = np.empty_like(plane)

        # Filter each unit on its own
        for top, bottom in units(geometry, component):
            rows = slice(top, bottom + 1)
            sao[rows] = _sao_unit(plane[rows], mode[rows], band[rows], offsets[rows])
            alf[rows] = _alf_unit(sao[rows], table[coef_set[rows]])

        sao_planes.append(sao)
        result_planes.append(np.where(alf_on == 1, alf, sao))
    return sao_planes, result_planes


def filter_picture(geometry, coef_sets, pictures, ctu_params):
    """Return the output transfers of one picture in the order they leave."""
    if not geometry.runs:
        return []
    _, results = filter_components(geometry, coef_sets, pictures, ctu_params)
    transfers = []
    for n in range(geometry.band_count):
        for component in range(3):
            width, _ = geometry.size(component)
            rows = band_rows(geometry, component)[n]
            plane = results[component]
            for pair in range(width // 2):
                if not geometry.owned_pair(component, pair):
                    continue
                for row in range(rows.filtered_first, rows.filtered_last + 1):
                    data = int(plane[row, 2 * pair]) | int(plane[row, 2 * pair + 1]) << 10
                    transfers.append(OutputTransfer(data, 0, 0))

        # Flag the last transfer of the band
        transfers[-1] = transfers[-1]._replace(band_end=1)
    transfers[-1] = transfers[-1]._replace(picture_end=1)
    return transfers


def input_transfers(geometry, pictures, ctu_params):
    """Return the input transfers of one picture in the order the deblocker sends them."""
    if not geometry.runs:
        return []
    planes = _as_planes(geometry, pictures)
    transfers = []
    for n in range(geometry.band_count):
        for component in range(3):
            width, _ = geometry.size(component)
            ctu = geometry.ctu_height(component)
            rows = band_rows(geometry, component)[n]
            plane = planes[component]
            for pair in range(width // 2):
                record = ctu_params[component][n][2 * pair // ctu]
                for row in range(rows.input_first, rows.input_last + 1):
                    data = int(plane[row, 2 * pair]) | int(plane[row, 2 * pair + 1]) << 10
                    transfers.append(InputTransfer(data, record.sao_mode, record.sao_band,
                                                   record.packed_offsets, record.alf_on, 0))
    transfers[0] = transfers[0]._replace(first=1)
    return transfers


def unpack_transfers(geometry, transfers):
    """Rebuild the pictures and CTU records from input transfers as the design reads them."""
    # Drop transfers ahead of the first of the picture
    start = next(i for i, transfer in enumerate(transfers) if transfer.first)
    stream = iter(transfers[start:])

    planes = []
    for component in range(3):
        width, height = geometry.size(component)
        planes.append(np.zeros((height, width), dtype=np.int64))
    params = [[[None] * geometry.ctu_columns for _ in range(geometry.band_count)] for _ in range(3)]

    for n in range(geometry.band_count):
        for component in range(3):
            width, _ = geometry.size(component)
            ctu = geometry.ctu_height(component)
            rows = band_rows(geometry, component)[n]
            for pair in range(width // 2):
                for row in range(rows.input_first, rows.input_last + 1):
                    transfer = next(stream)
                    planes[component][row, 2 * pair] = transfer.data & 0x3FF
                    planes[component][row, 2 * pair + 1] = transfer.data >> 10

                    # Take the CTU record from its first pair in the first row of the band
                    if 2 * pair % ctu == 0 and row == rows.input_first:
                        params[component][n][2 * pair // ctu] = transfer.params
    return planes, params


def filter_transfers(geometry, coef_sets, transfers):
    """Return the output transfers for a list of input transfers."""
    if not geometry.runs:
        return []
    planes, params = unpack_transfers(geometry, transfers)
    return filter_picture(geometry, coef_sets, planes, params)


def scan_slots(geometry):
    """Return every scan slot of the picture in scan order."""
    slots = []
    if not geometry.runs:
        return slots
    for n in range(geometry.band_count):
        for component in range(3):
            width, _ = geometry.size(component)
            rows = band_rows(geometry, component)[n]
            for pair in range(width // 2 + 2):
                padding_pair = pair >= width // 2
                for row in range(rows.scan_first, rows.scan_last + 1):
                    if row < rows.input_first:
                        kind = "carried"
                    elif row > rows.input_last:
                        kind = "padding"
                    else:
                        kind = "input"
                    slots.append(Slot(n, component, pair, row, kind, padding_pair))
    return slots


def completing_slots(geometry):
    """Return, for each output transfer, the index of the slot that completes its window."""
    indices = []
    if not geometry.runs:
        return indices
    base = 0
    for n in range(geometry.band_count):
        for component in range(3):
            width, _ = geometry.size(component)
            rows = band_rows(geometry, component)[n]
            per_pair = rows.slots_per_pair
            for pair in range(width // 2):
                if geometry.owned_pair(component, pair):
                    for row in range(rows.filtered_first, rows.filtered_last + 1):
                        indices.append(base + (pair + 2) * per_pair + row + 4 - rows.scan_first)
            base += (width // 2 + 2) * per_pair
    return indices


def scan_timing(geometry, accept_edges, refused_edges):
    """Return the edge that takes each scan slot.

    accept_edges holds the edge of each input transfer of the picture, in order, and
    refused_edges the edges at which the output was offered and not taken.
    """
    refused = set(refused_edges)
    accepted = iter(accept_edges)
    edges = []
    previous = None
    for index, slot in enumerate(scan_slots(geometry)):
        if slot.needs_input:
            edge = next(accepted, None)
            if edge is None:
                raise ValueError(f"slot {index} {slot} has no input transfer")
            if previous is not None and edge <= previous:
                raise ValueError(f"slot {index} {slot} taken at edge {edge}, not after edge {previous}")
            if edge - 1 in refused:
                raise ValueError(f"slot {index} {slot} taken at edge {edge}, which follows a refused edge")
        else:
            # Follow the previous slot at the first edge not after a refused edge
            edge = previous + 1
            while edge - 1 in refused:
                edge += 1
        edges.append(edge)
        previous = edge
    if next(accepted, None) is not None:
        raise ValueError("more input transfers than input slots")
    return edges


def result_latencies(geometry, slot_edges, transfer_edges, refused_edges):
    """Return the latency of each output transfer, less the refused edges it waited."""
    refused = sorted(refused_edges)
    completing = completing_slots(geometry)
    if len(transfer_edges) != len(completing):
        raise ValueError(f"{len(transfer_edges)} output transfers, expected {len(completing)}")
    latencies = []
    for slot_index, out_edge in zip(completing, transfer_edges):
        taken = slot_edges[slot_index]
        waited = bisect.bisect_left(refused, out_edge) - bisect.bisect_left(refused, taken)
        latencies.append(out_edge - taken - waited)
    return latencies


def csr_writes(geometry, coef_sets, start=True):
    """Return the register writes that load the slot's sets and geometry, then start it."""
    table = _coef_table(coef_sets)
    writes = []

    # Write four halves per set, unused bits zero
    for k in range(SETS_PER_SLOT * geometry.slot, SETS_PER_SLOT * (geometry.slot + 1)):
        bytes_ = [int(c) & 0xFF for c in table[k]]
        halves = [
            bytes_[0] | bytes_[1] << 8 | bytes_[2] << 16 | bytes_[3] << 24,
            bytes_[4] | bytes_[5] << 8 | bytes_[6] << 16 | bytes_[7] << 24,
            bytes_[8],
            0,
        ]
        for half, data in enumerate(halves):
            writes.append((COEF_BASE + 4 * k + half, data))

    # Write the geometry
    base = GEOMETRY_BASE + GEOMETRY_STRIDE * geometry.slot
    bx0, bx1, bx2 = geometry.region_x
    by0, by1, by2 = geometry.region_y
    writes.append((base + WIDTH_OFFSET, geometry.width))
    writes.append((base + HEIGHT_OFFSET, geometry.height))
    writes.append((base + OWNED_OFFSET, geometry.owned_first | geometry.owned_last << 16))
    writes.append((base + REGION_X_OFFSET, bx0 | bx1 << 8 | bx2 << 16))
    writes.append((base + REGION_Y_OFFSET, by0 | by1 << 8 | by2 << 16))
    if start:
        writes.append((base + START_OFFSET, 1 | geometry.parity << 1))
    return writes


def geometry_from_writes(writes):
    """Rebuild the coefficient sets and the started geometry from register writes."""
    halves = {}
    registers = {}
    started = None
    for address, data in writes:
        if address < 0x090:
            halves[address] = data
        elif GEOMETRY_BASE <= address < GEOMETRY_BASE + 2 * GEOMETRY_STRIDE:
            slot, offset = divmod(address - GEOMETRY_BASE, GEOMETRY_STRIDE)
            if offset == START_OFFSET and data & 1:
                started = (slot, (data >> 1) & 1)
            else:
                registers[(slot, offset)] = data

    # Rebuild the 36 sets
    def signed(byte):
        return byte - 256 if byte & 0x80 else byte
    coef_sets = []
    for k in range(SET_COUNT):
        low = halves.get(4 * k, 0)
        high = halves.get(4 * k + 1, 0)
        centre = halves.get(4 * k + 2, 0)
        values = [(low >> (8 * i)) & 0xFF for i in range(4)] + [(high >> (8 * i)) & 0xFF for i in range(4)]
        coef_sets.append([signed(v) for v in values] + [signed(centre & 0xFF)])

    if started is None:
        raise ValueError("the writes start no slot")
    slot, parity = started
    owned = registers.get((slot, OWNED_OFFSET), 0)
    region_x = registers.get((slot, REGION_X_OFFSET), 0)
    region_y = registers.get((slot, REGION_Y_OFFSET), 0)
    geometry = Geometry(
        width=registers.get((slot, WIDTH_OFFSET), 0) & 0xFFF,
        height=registers.get((slot, HEIGHT_OFFSET), 0) & 0x1FFF,
        owned_first=owned & 0x1FF,
        owned_last=(owned >> 16) & 0x1FF,
        region_x=tuple((region_x >> (8 * i)) & 0x3F for i in range(3)),
        region_y=tuple((region_y >> (8 * i)) & 0x7F for i in range(3)),
        slot=slot,
        parity=parity,
    )
    return geometry, coef_sets


def compare_outputs(expected, actual, limit=10):
    """Return a description of each difference between two output streams, at most limit."""
    differences = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            differences.append(f"transfer {index}: expected {want.word:06x}, got {got.word:06x}")
            if len(differences) >= limit:
                return differences
    if len(expected) != len(actual):
        differences.append(f"expected {len(expected)} transfers, got {len(actual)}")
    return differences


class DependencyGate:
    """Decision of the dependency gate, from the state after any start or completion."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.started = [False, False]
        self.parity = [0, 0]
        self.busy = [False, False]
        self.counter = [0, 0]
        self.later = None

    def start(self, slot, parity):
        self.started[slot] = True
        self.parity[slot] = parity
        self.busy[slot] = True
        self.counter[slot] = 0
        self.later = slot

    def band_done(self, slot, counter):
        self.counter[slot] = counter

    def complete(self, slot, height):
        self.counter[slot] = height
        self.busy[slot] = False

    def grants(self, slot, parity, row):
        other = 1 - slot
        if not self.started[slot] or self.parity[slot] != parity:
            return False
        return self.later != slot or not self.busy[other] or self.counter[other] > row


def read_hex(path):
    """Return the words of a hex file, skipping comments and blank lines."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    return words


def read_case(directory, name):
    """Return the geometry, sets, input and output transfers of a stored case."""
    prefix = f"{directory}/{name}"
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(f"{prefix}.csr.hex")]
    geometry, coef_sets = geometry_from_writes(writes)
    inputs = [InputTransfer.from_word(word) for word in read_hex(f"{prefix}.in.hex")]
    outputs = [OutputTransfer.from_word(word) for word in read_hex(f"{prefix}.out.hex")]
    lengths = read_hex(f"{prefix}.len.hex")
    if lengths != [len(writes), len(inputs), len(outputs)]:
        raise ValueError(f"{name}: counts {lengths} do not match the files")
    return geometry, coef_sets, inputs, outputs
