import argparse
import sys
from dataclasses import dataclass, fields

import numpy as np

LANES = 2
BLOCK = 8
MAX_ERROR = 63
HIT_LIMIT = 255


@dataclass
class Config:
    bw: int = 240
    bh: int = 135
    thr_fwd: int = 8
    thr_bwd: int = 8
    hit_min: int = 1
    chk_budget: int = 2048
    prj_budget: int = 2048
    lanes: int = LANES

    @property
    def width(self):
        return BLOCK * self.bw

    @property
    def height(self):
        return BLOCK * self.bh

    @property
    def field_beats(self):
        return self.bh * self.bw // 2

    def check(self):
        if self.bw % 4 or not 8 <= self.bw <= 240:
            raise ValueError(f"BW {self.bw} is not a multiple of 4 from 8 to 240")
        if not 8 <= self.bh <= 135:
            raise ValueError(f"BH {self.bh} is not from 8 to 135")
        if self.lanes not in (2, 4):
            raise ValueError(f"LANES {self.lanes} must keep a pixel group inside one half block (2 or 4)")
        limits = {"thr_fwd": 1023, "thr_bwd": 1023, "hit_min": 255, "chk_budget": 65535, "prj_budget": 65535}
        for name, limit in limits.items():
            value = getattr(self, name)
            if not 0 <= value <= limit:
                raise ValueError(f"{name} {value} is outside 0 to {limit}")


@dataclass
class Direction:
    vx: np.ndarray
    vy: np.ndarray
    tbx: np.ndarray
    tby: np.ndarray
    inside: np.ndarray
    rank: np.ndarray
    error: np.ndarray = None
    ok: np.ndarray = None
    dropped: np.ndarray = None


@dataclass
class Result:
    beats: np.ndarray
    pixel_class: np.ndarray
    error: np.ndarray
    degraded: np.ndarray
    dropped_count: int
    hit_fwd: np.ndarray
    hit_bwd: np.ndarray
    marks_fwd: np.ndarray
    marks_bwd: np.ndarray
    forward: Direction
    backward: Direction

    @property
    def degraded_count(self):
        return int(self.degraded.sum())


# VECTOR FORMAT

def split_vectors(words):
    words = np.asarray(words, dtype=np.int32)
    vx = words & 0x1FF
    vy = (words >> 9) & 0x7F
    return vx - ((vx & 0x100) << 1), vy - ((vy & 0x40) << 1)


def join_vectors(vx, vy):
    vx = np.asarray(vx, dtype=np.int32)
    vy = np.asarray(vy, dtype=np.int32)
    if vx.min() < -256 or vx.max() > 255 or vy.min() < -64 or vy.max() > 63:
        raise ValueError("vector outside the 9-bit / 7-bit range")
    return ((vx & 0x1FF) | ((vy & 0x7F) << 9)).astype(np.uint32)


def field_from_beats(beats, bw, bh):
    beats = np.asarray(beats, dtype=np.uint32)
    if beats.size != bh * bw // 2:
        raise ValueError(f"field has {beats.size} beats, {bh * bw // 2} expected")
    words = np.stack([beats & 0xFFFF, beats >> 16], axis=1).reshape(bh, bw)
    return split_vectors(words)


def beats_from_field(vx, vy):
    words = join_vectors(vx, vy).reshape(-1, 2)
    return words[:, 0] | (words[:, 1] << 16)


# PIXEL VECTORS

def centre_weights(blocks):
    position = np.arange(BLOCK * blocks)
    block = position // BLOCK
    offset = position % BLOCK
    first = np.where(offset < 4, block - 1, block)
    weight = (2 * offset + 9) % 16
    return np.clip(first, 0, blocks - 1), np.clip(first + 1, 0, blocks - 1), weight.astype(np.int32)


def upconvert(component, bw, bh):
    left, right, wx = centre_weights(bw)
    top_row, bottom_row, wy = centre_weights(bh)
    component = np.asarray(component, dtype=np.int32)
    upper = component[top_row]
    lower = component[bottom_row]
    top = (16 - wx) * upper[:, left] + wx * upper[:, right]
    bottom = (16 - wx) * lower[:, left] + wx * lower[:, right]
    return ((16 - wy)[:, None] * top + wy[:, None] * bottom + 128) >> 8


# TARGETS AND CONFLICTS

def targets(vx, vy, bw, bh):
    height, width = vx.shape
    tbx = (2 * np.arange(width, dtype=np.int32)[None, :] + 1 + vx) >> 4
    tby = (2 * np.arange(height, dtype=np.int32)[:, None] + 1 + vy) >> 4
    inside = (tbx >= 0) & (tbx < bw) & (tby >= 0) & (tby < bh)
    return tbx, tby, inside


def lane_ranks(tbx, tby, inside, lanes):
    """Cycle of its pixel group in which each lane's word is read, from 0.

    Lanes are served in lane order: a lane that shares a word with an earlier
    lane shares its read, and otherwise waits behind every distinct word that
    earlier lanes need in the same bank. A lane with its target outside the
    frame needs no word.
    """
    height, width = tbx.shape
    shape = (height, width // lanes, lanes)
    group = tbx >> 2
    word = (tby * 64 + group).reshape(shape)
    bank = ((group + tby) & 1).reshape(shape)
    needed = inside.reshape(shape)
    first = needed.copy()
    rank = np.zeros(shape, dtype=np.int32)
    for lane in range(1, lanes):
        shared = np.zeros(shape[:2], dtype=bool)
        for earlier in range(lane):
            same = needed[..., earlier] & needed[..., lane] & (word[..., earlier] == word[..., lane]) & ~shared
            rank[..., lane] = np.where(same, rank[..., earlier], rank[..., lane])
            shared |= same
        first[..., lane] &= ~shared
        ahead = np.zeros(shape[:2], dtype=np.int32)
        for earlier in range(lane):
            ahead += first[..., earlier] & (bank[..., earlier] == bank[..., lane])
        rank[..., lane] = np.where(first[..., lane], ahead, rank[..., lane])
    return rank.reshape(height, width)


def group_extra(rank, lanes):
    height, width = rank.shape
    return rank.reshape(height, width // lanes, lanes).max(axis=2)


def granted_cycles(extra, budget, bh):
    """Extra cycles granted to each pixel group by its block row's budget.

    Groups take the units in raster order within the row while any are left,
    so the grant is the step of the capped running sum.
    """
    per_row = extra.reshape(bh, -1).astype(np.int64)
    capped = np.minimum(np.cumsum(per_row, axis=1), budget)
    granted = np.diff(capped, axis=1, prepend=0)
    return granted.reshape(extra.shape)


def unserved(rank, granted, lanes):
    height, width = rank.shape
    lane_rank = rank.reshape(height, width // lanes, lanes)
    return (lane_rank > granted[..., None]).reshape(height, width)


# HIT MAPS

def hit_map(tbx, tby, counted, bw, bh):
    index = tby[counted].astype(np.int64) * bw + tbx[counted]
    counts = np.bincount(index, minlength=bw * bh)
    return np.minimum(counts, HIT_LIMIT).reshape(bh, bw)


def row_marks(tby, dropped, bh):
    marks = np.zeros(bh, dtype=bool)
    marks[tby[dropped]] = True
    return marks


# ROUND TRIP

def round_trip(direction, opposite_vx, opposite_vy, threshold):
    row = np.where(direction.inside, direction.tby, 0)
    column = np.where(direction.inside, direction.tbx, 0)
    error = np.abs(direction.vx + opposite_vx[row, column]) + np.abs(direction.vy + opposite_vy[row, column])
    direction.ok = direction.inside & (error <= threshold)
    direction.error = np.where(direction.inside, error, MAX_ERROR)


# FRAME PAIR

def project_pixels(field_vx, field_vy, config):
    vx = upconvert(field_vx, config.bw, config.bh)
    vy = upconvert(field_vy, config.bw, config.bh)
    tbx, tby, inside = targets(vx, vy, config.bw, config.bh)
    rank = lane_ranks(tbx, tby, inside, config.lanes)
    return Direction(vx, vy, tbx, tby, inside, rank)


def project(direction, config):
    extra = group_extra(direction.rank, config.lanes)
    granted = granted_cycles(extra, config.prj_budget, config.bh)
    direction.dropped = unserved(direction.rank, granted, config.lanes)
    counted = direction.inside & ~direction.dropped
    hits = hit_map(direction.tbx, direction.tby, counted, config.bw, config.bh)
    return hits, row_marks(direction.tby, direction.dropped, config.bh)


def check_degraded(forward, backward, config):
    extra = np.maximum(group_extra(forward.rank, config.lanes), group_extra(backward.rank, config.lanes))
    granted = granted_cycles(extra, config.chk_budget, config.bh)
    return unserved(forward.rank, granted, config.lanes) | unserved(backward.rank, granted, config.lanes)


def classify(forward, backward, hit_fwd, hit_bwd, config):
    own_fwd = np.repeat(np.repeat(hit_fwd, BLOCK, axis=0), BLOCK, axis=1)
    own_bwd = np.repeat(np.repeat(hit_bwd, BLOCK, axis=0), BLOCK, axis=1)
    covered = ~forward.ok & (own_bwd < config.hit_min)
    uncovered = ~backward.ok & (own_fwd < config.hit_min)
    pixel_class = np.full(forward.ok.shape, 3, dtype=np.uint8)
    pixel_class[uncovered & ~covered] = 2
    pixel_class[covered & ~uncovered] = 1
    pixel_class[forward.ok & backward.ok] = 0
    error = np.minimum(MAX_ERROR, np.maximum(forward.error, backward.error)).astype(np.uint8)
    return pixel_class, error


def pack_output(pixel_class, error):
    pixels = (pixel_class | (error << 2)).astype(np.uint8)
    return np.ascontiguousarray(pixels).reshape(-1).view("<u4").astype(np.uint32)


def run_fields(fwd_vx, fwd_vy, bwd_vx, bwd_vy, config):
    config.check()
    forward = project_pixels(fwd_vx, fwd_vy, config)
    backward = project_pixels(bwd_vx, bwd_vy, config)

    hit_fwd, marks_fwd = project(forward, config)
    hit_bwd, marks_bwd = project(backward, config)

    round_trip(forward, bwd_vx, bwd_vy, config.thr_fwd)
    round_trip(backward, fwd_vx, fwd_vy, config.thr_bwd)
    pixel_class, error = classify(forward, backward, hit_fwd, hit_bwd, config)

    marked_lines = np.repeat(marks_fwd | marks_bwd, BLOCK)
    degraded = check_degraded(forward, backward, config) | marked_lines[:, None]
    pixel_class[degraded] = 3
    error[degraded] = MAX_ERROR

    dropped_count = int(forward.dropped.sum() + backward.dropped.sum())
    return Result(pack_output(pixel_class, error), pixel_class, error, degraded, dropped_count,
                  hit_fwd, hit_bwd, marks_fwd, marks_bwd, forward, backward)


def run_beats(forward_beats, backward_beats, config):
    fwd_vx, fwd_vy = field_from_beats(forward_beats, config.bw, config.bh)
    bwd_vx, bwd_vy = field_from_beats(backward_beats, config.bw, config.bh)
    return run_fields(fwd_vx, fwd_vy, bwd_vx, bwd_vy, config)


# FILES

def read_hex(path):
    values = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from None
    return values


def write_hex(path, values, comment=None, digits=8):
    lines = [f"// {comment}"] if comment else []
    lines += [f"{int(value):0{digits}x}" for value in values]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


CFG_ORDER = ("bw", "bh", "thr_fwd", "thr_bwd", "hit_min", "chk_budget", "prj_budget")


def read_cfg(path):
    values = read_hex(path)
    if len(values) != len(CFG_ORDER) + 2:
        raise ValueError(f"{path}: {len(values)} values, {len(CFG_ORDER) + 2} expected")
    config = Config(**dict(zip(CFG_ORDER, values)))
    return config, values[-2], values[-1]


def write_cfg(path, config, result, comment=None):
    values = [getattr(config, name) for name in CFG_ORDER]
    write_hex(path, values + [result.degraded_count, result.dropped_count], comment)


def run_files(fields_path, config):
    beats = read_hex(fields_path)
    if len(beats) != 2 * config.field_beats:
        raise ValueError(f"{fields_path}: {len(beats)} beats, {2 * config.field_beats} expected "
                         f"for BW {config.bw} and BH {config.bh}")
    return run_beats(beats[:config.field_beats], beats[config.field_beats:], config)


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Frame-level reference model of the motion-occlusion classifier.")
    parser.add_argument("--fields", required=True, help="forward then backward field beats, one hex word a line")
    parser.add_argument("--out", help="output beats, one hex word a line")
    parser.add_argument("--cfg", help="register values as written by make_cases.py; options below override them")
    for item in fields(Config):
        parser.add_argument("--" + item.name.replace("_", "-"), type=lambda text: int(text, 0), dest=item.name)
    arguments = parser.parse_args(argv)

    config = read_cfg(arguments.cfg)[0] if arguments.cfg else Config()
    for item in fields(Config):
        value = getattr(arguments, item.name)
        if value is not None:
            setattr(config, item.name, value)

    try:
        result = run_files(arguments.fields, config)
    except (OSError, ValueError) as problem:
        print(f"occ_model: {problem}", file=sys.stderr)
        return 1

    if arguments.out:
        write_hex(arguments.out, result.beats)
    print(f"beats {result.beats.size} degraded {result.degraded_count} dropped {result.dropped_count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
