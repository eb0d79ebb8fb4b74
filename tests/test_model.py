import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import occ_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("object", "adversarial", "projector", "extreme")


def constant_field(bw, bh, vx, vy):
    return np.full((bh, bw), vx), np.full((bh, bw), vy)


def conflict_field():
    # Block column 1 moves by (64, 24) px, everything else stands still.
    vx, vy = constant_field(8, 8, 0, 0)
    vx[:, 1] = 128
    vy[:, 1] = 48
    return vx, vy


# PIXEL VECTORS

def test_weights_follow_the_table():
    near, far, weight = model.centre_weights(8)
    assert weight[:16].tolist() == [9, 11, 13, 15, 1, 3, 5, 7] * 2
    assert near[:8].tolist() == [0, 0, 0, 0, 0, 0, 0, 0]
    assert far[:8].tolist() == [0, 0, 0, 0, 1, 1, 1, 1]
    assert near[-4:].tolist() == [7, 7, 7, 7]
    assert far[-4:].tolist() == [7, 7, 7, 7]


def test_constant_field_gives_its_vector_everywhere():
    for vx, vy in ((-256, -64), (255, 63), (-37, 21)):
        field = constant_field(12, 9, vx, vy)
        assert (model.upconvert(field[0], 12, 9) == vx).all()
        assert (model.upconvert(field[1], 12, 9) == vy).all()


@pytest.mark.parametrize("right, expected", [(8, 1), (-8, 0), (24, 2), (-24, -1), (1, 0)])
def test_rounding_at_weight_one(right, expected):
    # Pixel x = 4 takes 1/16 of block column 1: 16 * right / 256 rounded half up.
    component = np.zeros((8, 8), dtype=np.int32)
    component[:, 1] = right
    assert model.upconvert(component, 8, 8)[0, 4] == expected


def test_rounding_either_side_of_a_block_edge():
    component = np.zeros((8, 8), dtype=np.int32)
    component[:, 1] = 1
    vectors = model.upconvert(component, 8, 8)
    assert vectors[0, 7] == 0
    assert vectors[0, 8] == 1


# FORMATS

def test_vector_and_beat_format():
    vx = np.array([[1, 0, -1, -256, 255, 0, 0, 0]])
    vy = np.array([[0, 1, -1, -64, 63, 0, 0, 0]])
    words = model.join_vectors(vx, vy)
    assert words[0, :5].tolist() == [0x0001, 0x0200, 0xFFFF, 0x8100, 0x7EFF]
    beats = model.beats_from_field(vx, vy)
    assert beats[:3].tolist() == [0x02000001, 0x8100FFFF, 0x00007EFF]
    back_x, back_y = model.split_vectors(words)
    assert (back_x == vx).all() and (back_y == vy).all()


def test_output_bytes_are_class_and_error_leftmost_first():
    pixel_class = np.array([[0, 1, 2, 3]], dtype=np.uint8)
    error = np.array([[0, 5, 63, 63]], dtype=np.uint8)
    assert model.pack_output(pixel_class, error).tolist() == [0xFFFE1500]


# FUNCTION

def test_shifted_background_classes_and_edges():
    # Forward 8 px right, backward 8 px left: the round trip is exact, the
    # left column has no forward hits and the right column no backward hits.
    config = model.Config(bw=8, bh=8)
    result = model.run_fields(*constant_field(8, 8, 16, 0), *constant_field(8, 8, -16, 0), config)
    assert result.hit_fwd[:, 0].tolist() == [0] * 8
    assert (result.hit_fwd[:, 1:] == 64).all()
    assert result.hit_bwd[:, -1].tolist() == [0] * 8
    assert (result.hit_bwd[:, :-1] == 64).all()

    assert (result.pixel_class[:, 8:56] == 0).all() and (result.error[:, 8:56] == 0).all()
    assert (result.pixel_class[:, :8] == 2).all() and (result.error[:, :8] == 63).all()
    assert (result.pixel_class[:, 56:] == 1).all() and (result.error[:, 56:] == 63).all()

    line = result.beats[:16]
    assert line[:2].tolist() == [0xFEFEFEFE, 0xFEFEFEFE]
    assert line[2:14].tolist() == [0] * 12
    assert line[14:].tolist() == [0xFDFDFDFD, 0xFDFDFDFD]
    assert result.degraded_count == 0 and result.dropped_count == 0


def test_round_trip_error_and_threshold():
    # Forward (3, -2) half pixels against backward (-1, 4): error |2| + |2| = 4.
    forward = constant_field(8, 8, 3, -2)
    backward = constant_field(8, 8, -1, 4)
    for threshold, expected in ((4, 0), (3, 1)):
        config = model.Config(bw=8, bh=8, thr_fwd=threshold, thr_bwd=63, hit_min=0)
        result = model.run_fields(*forward, *backward, config)
        assert result.forward.error[20, 20] == 4
        assert result.pixel_class[20, 20] == (0 if expected == 0 else 3)
        assert result.error[20, 20] == 4


@pytest.mark.parametrize("okf, okb, hf, hb, expected", [
    (True, True, 0, 0, 0),
    (False, True, 9, 0, 1),
    (True, False, 0, 9, 2),
    (False, False, 0, 0, 3),
    (False, False, 9, 0, 1),
    (False, False, 0, 9, 2),
    (False, True, 9, 9, 3),
])
def test_class_table(okf, okb, hf, hb, expected):
    shape = (8, 8)
    forward = model.Direction(*[None] * 6, error=np.full(shape, 70), ok=np.full(shape, okf))
    backward = model.Direction(*[None] * 6, error=np.full(shape, 12), ok=np.full(shape, okb))
    pixel_class, error = model.classify(forward, backward, np.array([[hf]]), np.array([[hb]]),
                                        model.Config(bw=8, bh=8, hit_min=9))
    assert (pixel_class == expected).all()
    assert (error == 63).all()


def test_hit_counts_saturate():
    tbx = np.zeros((1, 300), dtype=np.int32)
    tby = np.zeros((1, 300), dtype=np.int32)
    tbx[0, :10] = 1
    hits = model.hit_map(tbx, tby, np.ones((1, 300), dtype=bool), 8, 8)
    assert hits[0, 0] == 255 and hits[0, 1] == 10 and hits.sum() == 265


def test_targets_outside_the_frame():
    vx = np.array([[-2, 0, 0, 0], [0, 0, 0, 255]])
    vy = np.array([[0, -2, 0, 0], [0, 0, 0, 0]])
    tbx, tby, inside = model.targets(vx, vy, 8, 8)
    assert tbx[0, 0] == -1 and tby[0, 1] == -1 and tbx[1, 3] == 16
    assert inside.tolist() == [[False, False, True, True], [True, True, True, False]]


# CONFLICTS AND BUDGETS

@pytest.mark.parametrize("lane1, rank", [
    ((4, 1, True), 1),   # column group 1, row 1: bank 0 like lane 0, other word
    ((3, 2, True), 1),   # column group 0, row 2: bank 0, other word
    ((4, 0, True), 0),   # column group 1, row 0: bank 1
    ((1, 0, True), 0),   # same word as lane 0
    ((4, 1, False), 0),  # outside the frame, no read
])
def test_two_lane_conflict(lane1, rank):
    tbx = np.array([[0, lane1[0]]])
    tby = np.array([[0, lane1[1]]])
    inside = np.array([[True, lane1[2]]])
    assert model.lane_ranks(tbx, tby, inside, 2).tolist() == [[0, rank]]


def test_four_lanes_served_in_lane_order():
    # Bank 0 words A, B, A, C: lane 2 shares the first read, lane 3 waits two cycles.
    tbx = np.array([[0, 4, 0, 0]])
    tby = np.array([[0, 1, 0, 2]])
    inside = np.ones((1, 4), dtype=bool)
    assert model.lane_ranks(tbx, tby, inside, 4).tolist() == [[0, 1, 0, 2]]


def test_budget_units_in_raster_order():
    extra = np.zeros((8, 4), dtype=np.int32)
    extra[0] = [0, 1, 1, 0]
    extra[1] = [1, 1, 0, 0]
    granted = model.granted_cycles(extra, 3, 1)
    assert granted[0].tolist() == [0, 1, 1, 0]
    assert granted[1].tolist() == [1, 0, 0, 0]
    assert model.granted_cycles(np.array([[2, 1, 2]] * 8), 3, 1)[0].tolist() == [2, 1, 0]


def test_checker_budget_is_shared_by_both_directions():
    # Groups 0 and 1 conflict forward, groups 1 and 2 backward: three units needed.
    shape = (64, 64)
    forward_rank = np.zeros(shape, dtype=np.int32)
    backward_rank = np.zeros(shape, dtype=np.int32)
    forward_rank[0, [1, 3]] = 1
    backward_rank[0, [3, 5]] = 1
    forward = model.Direction(*[None] * 5, rank=forward_rank)
    backward = model.Direction(*[None] * 5, rank=backward_rank)
    for budget, degraded in ((3, []), (2, [5]), (1, [3, 5]), (0, [1, 3, 5])):
        config = model.Config(bw=8, bh=8, chk_budget=budget)
        result = model.check_degraded(forward, backward, config)
        assert np.flatnonzero(result[0]).tolist() == degraded
        assert not result[1:].any()


def test_conflicting_pixel_pair_by_hand():
    # Pixels (6, 6) and (7, 6) take 5/16 and 7/16 of block column 1:
    # vectors (40, 15) and (56, 21), targets (3, 1) and (4, 2), both in bank 1.
    forward = conflict_field()
    backward = constant_field(8, 8, 0, 0)
    result = model.run_fields(*forward, *backward, model.Config(bw=8, bh=8))
    lanes = result.forward
    assert lanes.vx[6, 6:8].tolist() == [40, 56] and lanes.vy[6, 6:8].tolist() == [15, 21]
    assert lanes.tbx[6, 6:8].tolist() == [3, 4] and lanes.tby[6, 6:8].tolist() == [1, 2]
    assert lanes.rank[6, 6:8].tolist() == [0, 1]

    served = model.run_fields(*forward, *backward, model.Config(bw=8, bh=8, chk_budget=65535))
    starved = model.run_fields(*forward, *backward, model.Config(bw=8, bh=8, chk_budget=0))
    assert not served.degraded[6, 7] and not starved.degraded[6, 6]
    assert starved.degraded[6, 7]
    assert starved.pixel_class[6, 7] == 3 and starved.error[6, 7] == 63


def test_dropped_hit_marks_its_target_row():
    forward = conflict_field()
    backward = constant_field(8, 8, 0, 0)
    result = model.run_fields(*forward, *backward, model.Config(bw=8, bh=8, prj_budget=0))
    assert result.forward.dropped[6, 7] and not result.forward.dropped[6, 6]
    assert result.marks_fwd[2]
    assert result.dropped_count == int(result.forward.dropped.sum())
    assert (result.pixel_class[16:24] == 3).all() and (result.error[16:24] == 63).all()
    assert result.degraded_count >= 8 * 64


# COMMITTED CASES

@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_model(name):
    config, degraded, dropped = model.read_cfg(CASES / f"{name}.cfg")
    result = model.run_files(CASES / f"{name}.fields.hex", config)
    expected = model.read_hex(CASES / f"{name}.expected.hex")
    assert len(expected) == config.width * config.height // 4
    assert result.beats.tolist() == expected
    assert (result.degraded_count, result.dropped_count) == (degraded, dropped)


def test_cases_cover_degraded_and_dropped():
    counts = {name: model.read_cfg(CASES / f"{name}.cfg")[1:] for name in CASE_NAMES}
    assert counts["adversarial"][0] > 0 and counts["adversarial"][1] == 0
    assert counts["projector"][1] > 0


def test_command_line(tmp_path):
    out = tmp_path / "out.hex"
    command = [sys.executable, str(ROOT / "model" / "occ_model.py"), "--fields", str(CASES / "adversarial.fields.hex"),
               "--cfg", str(CASES / "adversarial.cfg"), "--out", str(out)]
    finished = subprocess.run(command, capture_output=True, text=True, check=True)
    config, degraded, dropped = model.read_cfg(CASES / "adversarial.cfg")
    assert finished.stdout.split() == ["beats", str(config.width * config.height // 4),
                                       "degraded", str(degraded), "dropped", str(dropped)]
    assert model.read_hex(out) == model.read_hex(CASES / "adversarial.expected.hex")

    wrong_size = subprocess.run(command + ["--bw", "16"], capture_output=True, text=True)
    assert wrong_size.returncode == 1 and "beats" in wrong_size.stderr
