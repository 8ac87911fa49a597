import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "pair_model" / "vectors.py"


def load_generator():
    spec = importlib.util.spec_from_file_location("pair_vectors", GENERATOR)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_vectors_follow_the_model():
    vectors = load_generator()
    text, count, symbols, _ = vectors.render()
    assert symbols > 5000
    assert vectors.OUTPUT.read_text() == text, "run tests/pair_model/vectors.py and commit its output"


def test_vectors_hold_both_settings():
    vectors = load_generator()
    names = [name for name, _ in vectors.LAYOUT]
    lines = [line.split("_") for line in vectors.OUTPUT.read_text().splitlines()
             if not line.startswith("//")]
    flags = [int(fields[names.index("flags")], 16) for fields in lines[:-1]
             if int(fields[names.index("kind")], 16) != vectors.IDLE]
    assert 1000 < sum(1 for value in flags if value & 8) < len(flags) - 1000


def test_every_line_has_every_field():
    vectors = load_generator()
    digits = sum(width for _, width in vectors.LAYOUT)
    lines = [line for line in vectors.OUTPUT.read_text().splitlines() if not line.startswith("//")]
    assert all(len(line.replace("_", "")) == digits for line in lines)
    assert lines[-1].startswith("f_")
