"""Tests of the reference model and of the generated cases."""

import math
import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import tdec_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
MODEL = ROOT / "model" / "tdec_model.py"


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_regenerates(name, tmp_path):
    """The generator writes the committed files again, and each planted ID is decoded."""
    entries, words, found = gen_cases.generate(name)
    gen_cases.write_files(tmp_path, name, entries, words)
    for suffix in (".stim.hex", ".expect.hex"):
        committed = (CASES_DIR / (name + suffix)).read_text()
        assert (tmp_path / (name + suffix)).read_text() == committed, name + suffix
    planted = sum(len(window.expect) for window in gen_cases.CASES[name]().windows
                  if window.expect)
    assert len(found) == planted
    if name != "noise":
        assert planted > 0


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_expect_from_stimulus(name):
    """The model reproduces the committed expected words from the committed stimulus."""
    lanes = gen_cases.CASES[name]().lanes
    words, _ = model.run_entries(model.read_hex(CASES_DIR / (name + ".stim.hex")), lanes)
    assert model.compare_expect(words, CASES_DIR / (name + ".expect.hex")) == []


def test_command_line():
    result = subprocess.run([sys.executable, str(MODEL), str(CASES_DIR / "clean.stim.hex")],
                            capture_output=True, text=True, check=True)
    assert result.stdout == (CASES_DIR / "clean.expect.hex").read_text()


def test_corrupted_expect_fails(tmp_path):
    lines = (CASES_DIR / "clean.expect.hex").read_text().split()
    value = int(lines[2], 16) ^ (1 << 20)
    lines[2] = "%017X" % value
    corrupted = tmp_path / "clean.expect.hex"
    corrupted.write_text("\n".join(lines) + "\n")
    words, _ = model.run_entries(model.read_hex(CASES_DIR / "clean.stim.hex"))
    assert model.compare_expect(words, corrupted)
    result = subprocess.run([sys.executable, str(MODEL), str(CASES_DIR / "clean.stim.hex"),
                             "--check", str(corrupted)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "MISMATCH" in result.stdout


def test_rotation_loss(capsys):
    loss = model.rotation_loss_db(gen_cases.rotation_pulses())
    with capsys.disabled():
        print("\nrotation loss of the reset phasors: %.3f dB" % loss)
    assert loss < 0.2


def test_cancellation_depth(capsys):
    real, imag = gen_cases.clean_tag_window(lane=3, offset=0.1)
    settings = model.default_settings()
    depth, detection = model.cancellation_depth_db(real, imag, settings,
                                                   np.array(gen_cases.CODEBOOK))
    with capsys.disabled():
        print("\ncancellation depth, clean tag in lane 3: %.1f dB" % depth)
    assert detection.score.index == 211
    assert depth >= 15


def test_cordic():
    rng = np.random.default_rng(5)
    for _ in range(2000):
        size = 10 ** rng.uniform(3, 6.5)
        angle = rng.uniform(-math.pi, math.pi)
        x = int(round(size * math.cos(angle)))
        y = int(round(size * math.sin(angle)))
        turn, magnitude = model.cordic(x, y)
        error = (turn * 2 * math.pi / model.TURN - math.atan2(y, x) + math.pi) % (2 * math.pi)
        assert abs(error - math.pi) < 0.01, (x, y, turn)
        assert abs(magnitude / math.hypot(x, y) - 1.6468) < 0.01, (x, y, magnitude)


def test_reset_values():
    phasors = model.reset_phasors()
    assert phasors[3].tolist() == [[15, 3], [13, 8], [8, 12], [3, 15]]
    state = model.TdecModel()
    assert state.read_register(model.ID) == 0x7D08
    assert model.TdecModel(lanes=6).read_register(model.ID) == 0x7D06
    assert state.read_register(model.THRESH_LO) == 0x4000
    assert state.read_register(model.DPHI) == 512


def test_search_after_memory_test_needs_codebook():
    case = gen_cases.Case("unloaded", 1, 3.0)
    case.load(0x4000)
    case.idle(1800)
    case.beats([model.ENTRY_MBIST])
    case.window(decoded=False)
    case.window([gen_cases.Tag(20, 40, 3, 0.0, 5)])
    with pytest.raises(model.ModelError):
        model.run_entries(case.entries())


def test_read_back_during_decode_is_refused():
    case = gen_cases.Case("late", 1, 3.0)
    case.load(0x4000)
    case.window()
    case.window(inserts={800: gen_cases.read(model.DPHI)})
    with pytest.raises(model.ModelError):
        model.run_entries(case.entries())
    words, _ = model.run_entries(case.entries(), strict=False)
    assert len(words) == 3


def test_codebook_write_during_search_is_checked():
    case = gen_cases.Case("rewrite", 1, 3.0)
    case.load(0x4000)
    case.window([gen_cases.Tag(20, 40, 3, 0.0, 5)])
    case.window(inserts={600: gen_cases.codebook_write(5, [gen_cases.CODEBOOK[5] ^ 0x00F0])})
    with pytest.raises(model.ModelError):
        model.run_entries(case.entries())


@pytest.mark.parametrize("half_turn", [0, 1])
@pytest.mark.parametrize("mask", [0xAAAA, 0x5555])
@pytest.mark.parametrize("twin", [100, 299, 301, 900])
def test_score_twin_order(half_turn, mask, twin):
    """A codeword before its twin c ^ 0xAAAA or c ^ 0x5555, below or above it:
    equal values, and the preferred half turn decides (specification, Score)."""
    rng = np.random.default_rng(3)
    codebook = np.array(gen_cases.CODEBOOK)
    code = int(codebook[300])
    codebook[twin] = code ^ mask
    signs = np.array([1 if (code >> k) & 1 else -1 for k in range(model.PULSES)])
    if half_turn:
        signs[1::2] *= -1
    soft = signs * rng.integers(20, 120, model.PULSES)
    result = model.score(soft, half_turn, codebook, np.ones(len(codebook), dtype=bool))
    assert (result.index, result.half_turn, result.sign) == (300, half_turn, 0)
    assert (result.second_index, result.second_value) == (twin, result.value)
