import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from model import cases, solver
from model.accumulator import Bank
from model.rumilly_eq_model import WindowProcessor

ROOT = Path(__file__).resolve().parents[2]
NAMES = ["flat", "channel", "offset", "workload", "weak"]


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    output = tmp_path_factory.mktemp("cases")
    command = [sys.executable, "-m", "model.cases", "--output", str(output)]
    subprocess.run(command, cwd=ROOT, check=True, capture_output=True)
    return output


def data_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


@pytest.mark.parametrize("name", NAMES)
def test_case_files_have_the_fixed_format(generated, name):
    for suffix in ("samples.hex", "taps.hex", "tolerance"):
        path = generated / f"{name}.{suffix}"
        assert path.read_text().splitlines()[0] == cases.HEADER
        assert path.stat().st_size < 300_000
    samples = data_lines(generated / f"{name}.samples.hex")
    assert all(len(line) == 7 and int(line, 16) < (1 << 25) for line in samples)
    valid = [line for line in samples if int(line, 16) >> 24]
    sym = [int(line, 16) >> 23 & 1 for line in valid]
    assert sym[0::2] == [1] * len(sym[0::2]) and not any(sym[1::2])
    taps = data_lines(generated / f"{name}.taps.hex")
    assert len(taps) == cases.NUM_TAPS and all(len(line) == 8 for line in taps)
    assert int(data_lines(generated / f"{name}.tolerance")[0]) > 0


def test_flat_case_is_a_scaled_unit_impulse(generated):
    taps = [int(line, 16) for line in data_lines(generated / "flat.taps.hex")]
    real = [(word & 0xFFFF) - ((word & 0x8000) << 1) for word in taps]
    centre = cases.NUM_TAPS // 2
    assert abs(real[centre] - 8111) <= 8
    assert max(abs(value) for value in real[:centre] + real[centre + 1:]) <= 8


def test_weak_case_lambda_outweighs_the_response():
    case = next(case for case in cases.build_cases() if case.name == "weak")
    samples, _ = case.stream.valid_only()
    bank = Bank()
    for _ in range(case.configuration.epoch_length):
        bank.add(*WindowProcessor(samples).products(0))
    power = np.asarray(bank.power, dtype=float)
    divided = solver.DIVIDED & (power > 0)
    cross = np.asarray(bank.cross_re, dtype=float) + 1j * np.asarray(bank.cross_im, dtype=float)
    response = cross[divided] * (solver.WEIGHT[divided] / solver.WEIGHT_ONE) / power[divided]
    assert np.count_nonzero(divided) > 100
    assert np.max(np.abs(response) ** 2) < 0.1 * case.configuration.lambda_code / solver.LAMBDA_ONE


@pytest.mark.parametrize("name", NAMES)
def test_committed_cases_are_current(generated, name):
    for suffix in ("samples.hex", "taps.hex", "tolerance"):
        committed = ROOT / cases.OUTPUT / f"{name}.{suffix}"
        assert committed.read_text() == (generated / f"{name}.{suffix}").read_text(), f"rerun {cases.COMMAND}"
