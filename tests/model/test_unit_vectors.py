import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATORS = {
    "chest_lane_covariance": "gen_unit_covariance.py",
    "chest_lane_intake": "gen_unit_intake.py",
    "chest_phase_fit": "gen_unit_phase_fit.py",
    "chest_solver": "gen_unit_solver.py",
}


@pytest.mark.parametrize("unit", sorted(GENERATORS))
def test_vectors_match_the_model(unit, tmp_path):
    script = ROOT / "model" / GENERATORS[unit]
    subprocess.run([sys.executable, str(script), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    committed = ROOT / "tests" / "cases" / "unit" / unit
    names = sorted(str(p.relative_to(tmp_path)) for p in tmp_path.rglob("*") if p.is_file())
    assert names
    assert names == sorted(str(p.relative_to(committed)) for p in committed.rglob("*") if p.is_file())
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
