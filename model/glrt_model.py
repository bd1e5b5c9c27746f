"""Top-level model of the detector: register port, configuration crossing, front end and lanes."""

import os
import sys
from dataclasses import dataclass, field, replace
from typing import List, Optional

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import estimator  # noqa: E402

# Tile results are kept, because a segment is framed again each time the testbench
# waits for its words or reads STATUS. estimator.run looks tile_cuts up at call time.
_tile_cuts = estimator.tile_cuts
_tile_memory = {}


def _remembered_tile_cuts(tile, index, cfg):
    key = (tuple(tuple(line) for line in tile), index, cfg.train, cfg.guard, cfg.sweep_cells, cfg.floor, tuple(cfg.eta))
    if key not in _tile_memory:
        _tile_memory[key] = _tile_cuts(tile, index, cfg)
    return _tile_memory[key]


estimator.tile_cuts = _remembered_tile_cuts

# Register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_WINDOW = 0x03
ADDR_SWEEP_CELLS = 0x04
ADDR_FLOOR = 0x05
ADDR_ETA = 0x10
ADDR_COMMITTED = 0x20

ID_VALUE = 0x474C5254
CONFIG_WORDS = 15
STATUS_SET_CURRENT = 1 << 0
STATUS_FRAME_ERR = 1 << 1
STATUS_WINDOW_ERR = 1 << 2

# Reset values of the staging bank
WINDOW_RESET = (2 << 8) | 16
SWEEP_CELLS_RESET = 4096
FLOOR_RESET = 16
ETA_RESET = [6320] * 12


def config_words(cfg: estimator.Config) -> List[int]:
    return [(cfg.guard << 8) | cfg.train, cfg.sweep_cells, cfg.floor] + list(cfg.eta)


def words_config(words: List[int]) -> estimator.Config:
    return estimator.Config(
        train=words[0] & 0x1F,
        guard=(words[0] >> 8) & 0x1F,
        sweep_cells=words[1] & 0x1FFF,
        floor=words[2] & 0xFFFF,
        eta=[w & 0xFFFF for w in words[3:15]],
    )


def reset_words() -> List[int]:
    return [WINDOW_RESET, SWEEP_CELLS_RESET, FLOOR_RESET] + list(ETA_RESET)


class RegisterPort:
    """Staging and committed banks with the status bits, as seen at the register port."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.staging = reset_words()
        self.committed = reset_words()
        self.frame_err = 0
        self.window_err = 0

    def write(self, address: int, data: int):
        data &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            if data & 1:
                self.committed = list(self.staging)
        elif address == ADDR_STATUS:
            if data & STATUS_FRAME_ERR:
                self.frame_err = 0
            if data & STATUS_WINDOW_ERR:
                self.window_err = 0
        elif address == ADDR_WINDOW:
            train = data & 0x1F
            guard = (data >> 8) & 0x1F
            if 1 <= train and guard + train <= estimator.TILE_MARGIN:
                self.staging[0] = (guard << 8) | train
            else:
                self.window_err = 1
        elif address == ADDR_SWEEP_CELLS:
            cells = data & 0x1FFF
            if 1 <= cells <= 4096:
                self.staging[1] = cells
            else:
                self.window_err = 1
        elif address == ADDR_FLOOR:
            self.staging[2] = data & 0xFFFF
        elif ADDR_ETA <= address < ADDR_ETA + 12:
            self.staging[3 + address - ADDR_ETA] = data & 0xFFFF

    def read(self, address: int, set_current: int = 1) -> int:
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return (set_current * STATUS_SET_CURRENT) | (self.frame_err * STATUS_FRAME_ERR) | (self.window_err * STATUS_WINDOW_ERR)
        if address == ADDR_WINDOW:
            return self.staging[0]
        if address == ADDR_SWEEP_CELLS:
            return self.staging[1]
        if address == ADDR_FLOOR:
            return self.staging[2]
        if ADDR_ETA <= address < ADDR_ETA + 12:
            return self.staging[3 + address - ADDR_ETA]
        if ADDR_COMMITTED <= address < ADDR_COMMITTED + CONFIG_WORDS:
            return self.committed[address - ADDR_COMMITTED]
        return 0


# Detection words
def pack_word(range_index: int, hit: int, sweep_start: int, x_power: int) -> int:
    return ((range_index & 0xFFF) << 28) | ((hit & 0xFFF) << 16) | ((sweep_start & 1) << 15) | (x_power & 0x7FFF)


def unpack_word(word: int):
    return (word >> 28) & 0xFFF, (word >> 16) & 0xFFF, (word >> 15) & 1, word & 0x7FFF


def lane_word(load: estimator.CutLoad) -> int:
    import lane
    hit, x_power = lane.lane_result(load.lag_re, load.lag_im, load.exp, load.k, load.smp, load.eta, load.blank)
    return pack_word(load.range, hit, load.sweep_start, x_power)


@dataclass
class Event:
    """One step of a test as the testbench applies it.

    kind is one of: beat, write, read, pull, core_reset, reg_reset. A pull marks the
    point where the testbench has waited long enough for the core to hold the
    committed set, so that the next smp_first latches it.
    """
    kind: str
    first: int = 0
    last: int = 0
    data: int = 0
    address: int = 0
    gap: int = 0
    result: Optional[int] = None


@dataclass
class Outcome:
    words: List[int] = field(default_factory=list)
    resume: List[int] = field(default_factory=list)
    reads: List[int] = field(default_factory=list)
    frame_errors: int = 0


class Detector:
    """Runs a list of events and records the detection words in order.

    Beats are collected into segments between core resets. A core reset drops
    whatever the core holds, so the words of the interrupted segment are only
    expected as a prefix, and resume lists the word index at which the next
    segment starts.
    """

    def __init__(self):
        self.registers = RegisterPort()
        self.pending = words_config(self.registers.committed)
        self.segment: List[estimator.Beat] = []
        self.segment_errors = 0
        self.next_cfg: Optional[estimator.Config] = self.pending
        self.outcome = Outcome()

    def flush_segment(self):
        if not self.segment:
            return
        loads, errors = self.frame_segment()
        self.outcome.words.extend(lane_word(load) for load in loads)
        self.note_errors(errors)
        self.segment = []
        self.segment_errors = 0

    def apply(self, event: Event):
        if event.kind == "beat":
            beat = estimator.Beat(event.first, event.last, event.data & ((1 << 64) - 1), self.next_cfg)
            self.next_cfg = None
            self.segment.append(beat)
        elif event.kind == "write":
            self.registers.write(event.address, event.data)
        elif event.kind == "read":
            # Framing errors of the beats so far must be visible in STATUS
            self.flush_pending_errors()
            event.result = self.registers.read(event.address)
            self.outcome.reads.append(event.result)
        elif event.kind == "pull":
            self.pending = words_config(self.registers.committed)
            self.next_cfg = self.pending
        elif event.kind == "core_reset":
            self.flush_segment()
            self.outcome.resume.append(len(self.outcome.words))
            self.pending = words_config(self.registers.committed)
            self.next_cfg = self.pending
        elif event.kind == "reg_reset":
            self.registers.reset()
        else:
            raise ValueError(f"unknown event {event.kind}")

    def frame_segment(self):
        start = self.segment[0].cfg if self.segment and self.segment[0].cfg is not None else self.pending
        return estimator.run(self.segment, start)

    def flush_pending_errors(self):
        if self.segment:
            self.note_errors(self.frame_segment()[1])

    def note_errors(self, errors):
        if len(errors) > self.segment_errors:
            self.registers.frame_err = 1
            self.outcome.frame_errors += len(errors) - self.segment_errors
            self.segment_errors = len(errors)

    def count_words(self) -> int:
        """Words expected so far, when every beat given so far is accepted."""
        return len(self.outcome.words) + len(self.frame_segment()[0])

    def finish(self) -> Outcome:
        self.flush_segment()
        return self.outcome


def run(events: List[Event]) -> Outcome:
    detector = Detector()
    for event in events:
        detector.apply(event)
    return detector.finish()


def config_with(base: Optional[estimator.Config] = None, **changes) -> estimator.Config:
    return replace(base or words_config(reset_words()), **changes)
