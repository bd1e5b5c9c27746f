"""Bit-accurate model of the front end: tile framing, window lag sums and lag normalization."""

from dataclasses import dataclass, field
from typing import List, Optional, Tuple

PULSES = 12
LAGS = 12
TILE_CELLS = 256
TILE_CUTS = 220
TILE_MARGIN = 18
BEATS_PER_LINE = TILE_CELLS // 2

# Lag formats
LAG_BITS = 24
LAG0_LOW = 1 << 20
LAG0_FRACTION = 16
GUARD_BITS = 8
EXP_MIN = -32
EXP_MAX = 31

# Shift-and-add chain for 1/3: stages (shift, sign) and the final right shift.
# Every stage does u = u + sign * (u >> shift) with an arithmetic (floor) shift.
THIRD_STAGES = [(2, 1), (4, 1), (8, 1), (16, 1)]
THIRD_SHIFT = 2
# Lags 1 to 11 are divided by 12 = 3 x 2^2
LAG_SHIFT = GUARD_BITS + THIRD_SHIFT + 2


@dataclass
class Config:
    train: int = 16
    guard: int = 2
    sweep_cells: int = 4096
    floor: int = 16
    eta: List[int] = field(default_factory=lambda: [0] * LAGS)

    def legal(self) -> bool:
        return 1 <= self.train and self.guard + self.train <= TILE_MARGIN and 1 <= self.sweep_cells <= 4096


@dataclass
class Beat:
    first: int
    last: int
    data: int
    cfg: Optional[Config] = None


@dataclass
class CutLoad:
    range: int
    sweep_start: int
    lag_re: List[int]
    lag_im: List[int]
    exp: int
    k: int
    blank: int
    smp: List[int]
    eta: List[int]


# Sample words
def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word: int) -> complex:
    return complex(to_signed(word, 16), to_signed(word >> 16, 16))


def pack(i_part: int, q_part: int) -> int:
    return (i_part & 0xFFFF) | ((q_part & 0xFFFF) << 16)


def sample_parts(word: int) -> Tuple[int, int]:
    return to_signed(word, 16), to_signed(word >> 16, 16)


# Lag products of one cell
def cell_lags(words: List[int]) -> List[Tuple[int, int]]:
    """r(k) of one cell: sum over n of x[n+k] conj(x[n]), as exact (re, im) integers."""
    parts = [sample_parts(w) for w in words]
    result = []
    for k in range(LAGS):
        re = 0
        im = 0
        for n in range(LAGS - k):
            a, b = parts[n + k]
            c, d = parts[n]
            re += a * c + b * d
            im += b * c - a * d
        result.append((re, im))
    return result


# Window geometry
def window_cells(cut: int, guard: int, train: int, sweep_cells: int) -> List[int]:
    left = range(cut - guard - train, cut - guard)
    right = range(cut + guard + 1, cut + guard + train + 1)
    return [c for c in list(left) + list(right) if 0 <= c < sweep_cells]


def blank_rule(r0: int, k: int, floor: int) -> int:
    return int(k == 0 or r0 == 0 or r0 < 12 * k * floor)


# Constant division
def divide_by_three(value: int) -> int:
    """Runs the shift-and-add chain of 1/3; the output still needs the right shift THIRD_SHIFT."""
    u = value
    for amount, sign in THIRD_STAGES:
        u = u + sign * (u >> amount)
    return u


def lag0_fixed(r0: int, k: int, floor: int) -> int:
    """Loaded lag 0 as an integer with LAG0_FRACTION fraction bits."""
    loaded = r0 + (r0 << 10)
    u = divide_by_three(loaded << (LAG0_FRACTION - 10))
    return (u >> (THIRD_SHIFT + 2)) + ((k * floor) << LAG0_FRACTION)


def normalize(sums: List[Tuple[int, int]], k: int, floor: int):
    """Returns (lag_re, lag_im, exp, blank) for the exact window sums of one CUT."""
    r0 = sums[0][0]
    blank = blank_rule(r0, k, floor)
    if blank:
        return [LAG0_LOW] + [0] * (LAGS - 1), [0] * LAGS, 0, 1

    # lag 0 and the shared exponent
    fixed = lag0_fixed(r0, k, floor)
    msb = fixed.bit_length() - 1
    exp = msb - 20 - LAG0_FRACTION
    if msb >= 20:
        lag0 = fixed >> (msb - 20)
    else:
        lag0 = fixed << (20 - msb)
    lag_re = [lag0]
    lag_im = [0]

    # lags 1 to 11, each r(k) / 12
    for lag in range(1, LAGS):
        parts = []
        for value in sums[lag]:
            move = GUARD_BITS - exp
            scaled = value << move if move >= 0 else value >> -move
            u = divide_by_three(scaled)
            parts.append((u + (1 << (LAG_SHIFT - 1))) >> LAG_SHIFT)
        lag_re.append(parts[0])
        lag_im.append(parts[1])
    return lag_re, lag_im, exp, 0


# Tile processing
def tile_cuts(tile: List[List[int]], index: int, cfg: Config) -> List[CutLoad]:
    """CUT loads of one complete tile; tile[p][j] is the sample word of pulse p at tile position j."""
    base = TILE_CUTS * index - TILE_MARGIN
    lags_of = {}
    for j in range(TILE_CELLS):
        cell = base + j
        if 0 <= cell < cfg.sweep_cells:
            lags_of[cell] = cell_lags([tile[p][j] for p in range(PULSES)])

    loads = []
    for j in range(TILE_MARGIN, TILE_MARGIN + TILE_CUTS):
        cut = base + j
        if cut >= cfg.sweep_cells:
            break
        members = window_cells(cut, cfg.guard, cfg.train, cfg.sweep_cells)
        sums = []
        for lag in range(LAGS):
            sums.append((sum(lags_of[c][lag][0] for c in members), sum(lags_of[c][lag][1] for c in members)))
        lag_re, lag_im, exp, blank = normalize(sums, len(members), cfg.floor)
        loads.append(CutLoad(
            range=cut,
            sweep_start=int(cut == 0),
            lag_re=lag_re,
            lag_im=lag_im,
            exp=exp,
            k=len(members),
            blank=blank,
            smp=[tile[p][j] for p in range(PULSES)],
            eta=list(cfg.eta),
        ))
    return loads


def tiles_per_sweep(sweep_cells: int) -> int:
    return -(-sweep_cells // TILE_CUTS)


# Framing
def run(beats: List[Beat], cfg: Config):
    """Returns (CUT loads in order, beat indices of framing errors) for an accepted beat sequence."""
    loads = []
    errors = []
    state = "idle"
    in_force = cfg
    sweep_cfg = cfg
    tile = None
    tile_index = pulse = beat_index = 0

    for position, beat in enumerate(beats):
        if beat.cfg is not None:
            in_force = beat.cfg
        error = False

        if beat.first:
            if state == "sweep":
                error = True
            state = "sweep"
            sweep_cfg = in_force
            tile_index = pulse = beat_index = 0
            tile = [[0] * TILE_CELLS for _ in range(PULSES)]
        elif state == "done":
            error = True
            state = "discard"

        if state == "sweep":
            if bool(beat.last) != (beat_index == BEATS_PER_LINE - 1):
                error = True
                state = "discard"
            else:
                tile[pulse][2 * beat_index] = beat.data & 0xFFFFFFFF
                tile[pulse][2 * beat_index + 1] = (beat.data >> 32) & 0xFFFFFFFF
                beat_index += 1
                if beat_index == BEATS_PER_LINE:
                    beat_index = 0
                    pulse += 1
                if pulse == PULSES:
                    loads.extend(tile_cuts(tile, tile_index, sweep_cfg))
                    pulse = 0
                    tile_index += 1
                    tile = [[0] * TILE_CELLS for _ in range(PULSES)]
                    if tile_index == tiles_per_sweep(sweep_cfg.sweep_cells):
                        state = "done"

        if error:
            errors.append(position)
    return loads, errors


def cut_beats(load: CutLoad):
    """The 12 CUT-stream beats of one load as integer fields, in the order they leave the front end."""
    beats = []
    for k in range(LAGS):
        beats.append({
            "beat": k,
            "lag_re": load.lag_re[k] & ((1 << LAG_BITS) - 1),
            "lag_im": load.lag_im[k] & ((1 << LAG_BITS) - 1),
            "smp": load.smp[k],
            "eta": load.eta[k],
            "exp": load.exp & 0x3F,
            "k": load.k,
            "range": load.range,
            "sweep_start": load.sweep_start,
            "blank": load.blank,
        })
    return beats


# Sweep builder for tests
def sweep_beats(word_of, cfg: Config) -> List[Beat]:
    """Beats of one sweep; word_of(p, cell) gives the word of pulse p at any cell, inside the sweep or not."""
    beats = []
    for t in range(tiles_per_sweep(cfg.sweep_cells)):
        base = TILE_CUTS * t - TILE_MARGIN
        for p in range(PULSES):
            for b in range(BEATS_PER_LINE):
                low = word_of(p, base + 2 * b) & 0xFFFFFFFF
                high = word_of(p, base + 2 * b + 1) & 0xFFFFFFFF
                first = int(t == 0 and p == 0 and b == 0)
                last = int(b == BEATS_PER_LINE - 1)
                beats.append(Beat(first, last, low | (high << 32), cfg if first else None))
    return beats
